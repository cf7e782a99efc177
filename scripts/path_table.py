#!/usr/bin/env python3
"""Tabulate the failing paths of routed seeds by unit, distance and delay split."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_NAMES = {
    "$glbnet$cond_clk": "conditioning",
    "$glbnet$domain_clk[1]": "transmit",
    "$glbnet$domain_clk[2]": "engine",
    "$glbnet$domain_clk[3]": "memory",
    "$glbnet$bridge_clk$TRELLIS_IO_IN": "bridge",
}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4"}
INDEXED = re.compile(r"\[\d+\]")


def unit_of(cell):
    """Name the unit of a cell by its first two instance levels."""
    parts = cell.split(".")
    if len(parts) < 2 or "$" in parts[0]:
        return "top"
    unit = parts[0]
    second = parts[1]
    if "_TRELLIS" in second or "_LUT4" in second or "_CCU2C" in second:
        return unit
    if unit == "receive_frontend" and second == "capture" and len(parts) > 2:
        return f"{unit}.{parts[2]}"
    if unit == "beamformer_engine" and second.startswith("channel[") and len(parts) > 2:
        return f"{unit}.{second}.{parts[2]}"
    return f"{unit}.{second}"


def location(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def distance(a, b):
    if a is None or b is None:
        return None
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def critical_rows(report, seed):
    """One row per failing clock: the critical path of the seed."""
    rows = []
    for path in report["critical_paths"]:
        clock = path["from"].split(" ", 1)[-1]
        if clock not in CLOCK_NAMES or path["to"].split(" ", 1)[-1] != clock:
            continue
        steps = path["path"]
        if not steps:
            continue
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        source = steps[0]["from"]
        sink = steps[-1]["to"]
        longest = max((step for step in steps if step["type"] == "routing"), key=lambda step: step["delay"])
        rows.append({
            "seed": seed,
            "clock": CLOCK_NAMES[clock],
            "source": unit_of(source["cell"]),
            "sink": unit_of(sink["cell"]),
            "tiles": distance(tuple(source["loc"]), tuple(sink["loc"])),
            "longest_tiles": distance(tuple(longest["from"]["loc"]), tuple(longest["to"]["loc"])),
            "logic": logic,
            "routing": routing,
            "nets": sum(1 for step in steps if step["type"] == "routing"),
            "net": longest.get("net", "?"),
        })
    return rows


def long_arcs(design, threshold_ps):
    """Register-driven net arcs slower than the threshold, by clock and unit pair."""
    cells = design["cells"]
    clock_of = {}
    for name, cell in cells.items():
        if cell["type"] not in SEQUENTIAL:
            continue
        for port, (direction, net) in cell["ports"].items():
            if direction == "in" and port.startswith("CLK") and net in CLOCK_NAMES:
                clock_of[name] = CLOCK_NAMES[net]
                break
    groups = collections.defaultdict(lambda: {"arcs": 0, "worst": 0.0, "tiles": 0, "net": ""})
    for name, net in design["nets"].items():
        driver = net.get("driver")
        if not driver or driver[0] not in clock_of or name in CLOCK_NAMES:
            continue
        source = driver[0]
        source_location = location(cells[source].get("bel"))
        for user, port, delay in net.get("users", []):
            if delay < threshold_ps or port.startswith("CLK") or user not in cells:
                continue
            key = (clock_of[source], unit_of(source), unit_of(user), "LSR" if port == "LSR" else "data")
            group = groups[key]
            group["arcs"] += 1
            if delay > group["worst"]:
                group["worst"] = delay
                group["tiles"] = distance(source_location, location(cells[user].get("bel"))) or 0
                group["net"] = name
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="seed folders holding report.json and routed_design.json")
    parser.add_argument("--threshold", type=float, default=5.0, help="arc delay in ns counted as long")
    parser.add_argument("--top", type=int, default=12, help="unit pairs listed per clock")
    args = parser.parse_args()

    rows = []
    designs = {}
    for folder in args.runs:
        folder = Path(folder)
        seed = folder.name
        report_path = folder / "report.json"
        design_path = folder / "routed_design.json"
        for path in (report_path, design_path):
            if not path.is_file():
                print(f"path table: missing {path}", file=sys.stderr)
                return 1
        print(f"path table: reading {folder}", file=sys.stderr)
        report = json.loads(report_path.read_text())
        if "critical_paths" not in report:
            print(f"path table: no critical_paths in {report_path}", file=sys.stderr)
            return 1
        rows.extend(critical_rows(report, seed))
        designs[seed] = json.loads(design_path.read_text())
        if "cells" not in designs[seed] or "nets" not in designs[seed]:
            print(f"path table: no cells or nets in {design_path}", file=sys.stderr)
            return 1
    if not rows:
        print("path table: no critical path of a named clock found", file=sys.stderr)
        return 1

    print("## Critical path of each clock\n")
    print("| Clock | Seed | Source unit | Sink unit | Tiles | Nets | Logic ns | Routing ns | Routing | Longest net, tiles |")
    print("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for row in sorted(rows, key=lambda row: (row["clock"], row["seed"])):
        share = row["routing"] / (row["logic"] + row["routing"])
        print(f"| {row['clock']} | {row['seed']} | {row['source']} | {row['sink']} | {row['tiles']} | {row['nets']} "
              f"| {row['logic']:.2f} | {row['routing']:.2f} | {share:.0%} | {row['longest_tiles']} |")

    threshold_ps = args.threshold * 1000
    for seed, design in designs.items():
        groups = long_arcs(design, threshold_ps)
        print(f"\n## Register-driven arcs over {args.threshold:.1f} ns, {seed}\n")
        print("| Clock | Source unit | Sink unit | Pin | Arcs | Worst ns | Tiles |")
        print("| --- | --- | --- | --- | --- | --- | --- |")
        by_clock = collections.defaultdict(list)
        for key, group in groups.items():
            by_clock[key[0]].append((key, group))
        for clock in sorted(by_clock):
            ranked = sorted(by_clock[clock], key=lambda item: -item[1]["worst"])[:args.top]
            for (clock_name, source, sink, pin), group in ranked:
                print(f"| {clock_name} | {source} | {sink} | {pin} | {group['arcs']} "
                      f"| {group['worst'] / 1000:.2f} | {group['tiles']} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
