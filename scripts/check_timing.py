#!/usr/bin/env python3
"""Routed timing and hold check of a nextpnr-ecp5 log."""

import argparse
import json
import re
import sys

CONSTRAINT = re.compile(r"^Info: constraining clock net '(?P<net>[^']+)' to (?P<mhz>[0-9.]+) MHz$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of (?P<mhz>[0-9.]+) MHz for net (?P<net>\S+)$")
FMAX = re.compile(r"^(?P<level>Info|ERROR|Warning): Max frequency for clock +'(?P<clock>[^']+)': "
                  r"(?P<achieved>[0-9.]+) MHz \((?P<result>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning|Info): Hold/min time violation for path '(?P<launch>[^']+)' -> '(?P<capture>[^']+)':$")
PATH_STEP = re.compile(r"^Info:\s+(?P<type>[a-z-]+)\s+(?P<current>-?[0-9.]+)\s+(?P<total>-?[0-9.]+)\s")
ROUTED = re.compile(r"^Info: (Routing complete\.|Router[12] time)")
FINISHED = "Info: Program finished normally."
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")

# Register clock pins of the routed dump, used to tell clocking nets from edge-clock and buffer nets.
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "TRELLIS_RAMW": ("WCK",),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
}


def base_name(net):
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    for suffix in ("$TRELLIS_IO_IN",):
        if net.endswith(suffix):
            net = net[: -len(suffix)]
    return net


def parse_log(text):
    lines = text.splitlines()
    found = {"constraints": {}, "tables": [], "hold_counts": [], "hold_paths": [], "unparsed": [],
             "routed_line": None, "finished": False}

    # Find the last routing marker; the final table follows it.
    for number, line in enumerate(lines):
        if ROUTED.match(line):
            found["routed_line"] = number
        if line.strip() == FINISHED:
            found["finished"] = True

    for number, line in enumerate(lines):
        if "constraining clock net" in line or "Derived frequency constraint" in line:
            match = CONSTRAINT.match(line) or DERIVED.match(line)
            if match is None:
                found["unparsed"].append((number + 1, line))
                continue
            found["constraints"][match.group("net")] = float(match.group("mhz"))
            continue

        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if match is None:
                found["unparsed"].append((number + 1, line))
                continue
            final = found["routed_line"] is not None and number > found["routed_line"]
            found["tables"].append((final, match.groupdict()))
            continue

        if "Hold/min" in line:
            count = HOLD_COUNT.match(line)
            path = HOLD_PATH.match(line)
            if count:
                found["hold_counts"].append(int(count.group("count")))
            elif path:
                total = None
                for step in lines[number + 1:]:
                    if not step.startswith("Info:") or step.strip() == "Info:":
                        break
                    step_match = PATH_STEP.match(step)
                    if step_match:
                        total = float(step_match.group("total"))
                found["hold_paths"].append((path.group("launch"), path.group("capture"), total))
            else:
                found["unparsed"].append((number + 1, line))
    return found


def register_clock_nets(design_path):
    with open(design_path) as handle:
        design = json.load(handle)
    if "error" in design or "cells" not in design:
        raise ValueError(f"routed dump has no design: {design.get('error', 'no cells')}")
    nets = set()
    for cell in design["cells"].values():
        clocks = [port for port in CLOCK_PINS.get(cell["type"], ()) if port in cell["ports"]]
        if not clocks:
            continue

        # A register fed only by constants (an ODDR driving a clock pin) has no timing path
        inputs = [net for port, (direction, net) in cell["ports"].items()
                  if direction == "in" and port not in clocks and port != "ECLK" and net not in CONSTANT_NETS]
        if inputs:
            nets.update(base_name(cell["ports"][port][1]) for port in clocks)
    return nets, design.get("aliases", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log (-l)")
    parser.add_argument("--report", help="nextpnr --report JSON, compared with the log")
    parser.add_argument("--design", help="routed dump of scripts/nextpnr_net_delays.py, tells which "
                        "constrained nets clock registers")
    args = parser.parse_args()

    # Read the inputs
    try:
        with open(args.log, errors="replace") as handle:
            found = parse_log(handle.read())
    except OSError as error:
        print(f"timing: cannot read {args.log}: {error}")
        return 2
    problems = []
    if found["routed_line"] is None:
        problems.append("no routing marker, the log has no routed timing section")
    if not found["finished"]:
        problems.append("log is cut off, no 'Program finished normally' line")
    for number, line in found["unparsed"]:
        problems.append(f"line {number} not parsed: {line.strip()}")
    if not found["constraints"]:
        problems.append("no clock constraint found in the log")

    # Take the final table, the last entry of each clock after routing
    final = {}
    for is_final, row in found["tables"]:
        if is_final:
            final[row["clock"]] = row
    if found["routed_line"] is not None and not final:
        problems.append("no Max frequency line after routing")

    # Work out which constrained clocks must be in the table
    aliases = {}
    if args.design:
        try:
            clocking, aliases = register_clock_nets(args.design)
        except (OSError, ValueError, KeyError) as error:
            print(f"timing: cannot read {args.design}: {error}")
            return 2
        expected = {net for net in found["constraints"] if base_name(aliases.get(net, net)) in clocking}
        print(f"timing: {len(found['constraints'])} constrained nets, {len(expected)} clock registers "
              f"(from {args.design})")
    else:
        expected = set(found["constraints"])
        print(f"timing: {len(expected)} constrained nets, each must be in the final table (no --design given)")
    table_names = {base_name(clock): clock for clock in final}
    missing = sorted(net for net in expected if base_name(aliases.get(net, net)) not in table_names)
    constrained = {base_name(aliases.get(net, net)) for net in found["constraints"]}

    # Print the clock table
    print(f"{'clock':58s} {'target MHz':>10s} {'Fmax MHz':>9s} {'slack ns':>9s}  result")
    failed_clocks = 0
    for clock in sorted(final):
        row = final[clock]
        target = float(row["target"])
        achieved = float(row["achieved"])
        slack = 1000.0 / target - 1000.0 / achieved if achieved > 0 else float("-inf")
        result = "pass" if row["result"] == "PASS" and achieved >= target else "FAIL"
        if base_name(clock) not in constrained:
            result = "FAIL (unconstrained)"
        failed_clocks += result != "pass"
        print(f"{clock:58s} {target:10.2f} {achieved:9.2f} {slack:9.3f}  {result}")
    for net in missing:
        print(f"{net:58s} {found['constraints'][net]:10.2f} {'-':>9s} {'-':>9s}  FAIL (not in final table)")

    # Compare with the JSON report when given
    if args.report:
        try:
            with open(args.report) as handle:
                report_fmax = json.load(handle)["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"timing: cannot read {args.report}: {error}")
            return 2
        for clock, row in final.items():
            entry = report_fmax.get(clock)
            if entry is None:
                problems.append(f"clock {clock} of the log is not in {args.report}")
            elif abs(entry["achieved"] - float(row["achieved"])) > 0.01:
                problems.append(f"clock {clock}: log {row['achieved']} MHz, report {entry['achieved']:.2f} MHz")
        for clock in report_fmax:
            if clock not in final:
                problems.append(f"clock {clock} of {args.report} is not in the final table of the log")

    # Report hold
    hold_violations = sum(found["hold_counts"]) + (0 if found["hold_counts"] else len(found["hold_paths"]))
    if found["hold_counts"] or found["hold_paths"]:
        totals = [total for _, _, total in found["hold_paths"] if total is not None]
        worst = f"{min(totals):.2f} ns" if totals else "not printed"
        print(f"hold: FAIL, nextpnr printed {hold_violations} Hold/min time violations, worst slack {worst}")
        for launch, capture, total in found["hold_paths"][:10]:
            print(f"hold:   {launch} -> {capture}: {total} ns")
    elif found["routed_line"] is not None and found["finished"]:
        print("hold: no Hold/min line in a complete log. nextpnr-ecp5 prints that line only when it "
              "finds a violation, so hold is shown by its absence. nextpnr prints no hold slack, so the "
              "worst hold slack is not known")
    else:
        print("hold: not shown, the log is incomplete")

    for problem in problems:
        print(f"timing: FAIL, {problem}")
    failures = failed_clocks + len(missing) + len(problems) + (1 if hold_violations else 0)
    checks = len(final) + len(missing) + 1
    print(f"timing: {max(checks - failures, 0)} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
