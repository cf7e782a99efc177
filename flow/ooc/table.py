#!/usr/bin/env python3
# Out-of-context timing table

import argparse
import json
import re
import sys
from pathlib import Path

FMAX_LINE = re.compile(r"Max frequency for clock +'(.+?)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def read_list(path):
    units = {}
    sources = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        clocks = {}
        sources[fields[0]] = []
        for field in fields[2:]:
            option, _, module = field.partition("=")
            clock, _, mhz = field.rpartition("=")
            if option in ("replace", "add"):
                sources[fields[0]].append(f"flow/ooc/{module}.sv")
            elif option not in ("set", "placer", "router", "bind"):
                clocks[clock] = float(mhz)
        units[fields[0]] = clocks
    return units, sources


def read_seed(folder, seed):
    """Return (problem, {clock: (achieved, constraint)}) of one run."""
    status_file = folder / f"seed{seed}.status"
    report_file = folder / f"seed{seed}.report.json"
    log_file = folder / f"seed{seed}.log"
    netlist = folder / f"{folder.name}.json"
    if not status_file.exists():
        return "not run", {}

    # a run older than the netlist is of an earlier synthesis
    if not netlist.exists() or status_file.stat().st_mtime < netlist.stat().st_mtime:
        return "not run", {}
    status = status_file.read_text().strip()
    if not report_file.exists() or not log_file.exists():
        return f"no report (exit {status})", {}

    # nextpnr exits 1 on a missed clock, anything else is a failed run
    log = log_file.read_text(errors="replace")
    errors = [line for line in log.splitlines()
              if line.startswith("ERROR:") and not FMAX_LINE.search(line)]
    if errors or status not in ("0", "1"):
        return f"run failed (exit {status})", {}

    logged = {match.group(1) for match in FMAX_LINE.finditer(log)}
    fmax = json.loads(report_file.read_text()).get("fmax", {})
    clocks = {name: (entry["achieved"], entry["constraint"])
              for name, entry in fmax.items() if name in logged}
    if status == "1" and all(achieved >= constraint for achieved, constraint in clocks.values()):
        return "run failed (exit 1, no clock failed)", clocks
    return None, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="flow/ooc/units.txt")
    parser.add_argument("--build", default="build/ooc")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--markdown", help="also write the table here")
    parser.add_argument("--names", action="store_true", help="print the unit names and stop")
    parser.add_argument("--sources", action="store_true", help="print the stand-ins of the units and stop")
    parser.add_argument("units", nargs="*")
    args = parser.parse_args()

    units, sources = read_list(args.list)
    if args.names:
        print(" ".join(units))
        return 0
    if args.sources:
        print(" ".join(path for name in args.units for path in sources.get(name, [])))
        return 0
    names = args.units or list(units)
    seeds = args.seeds.split()
    rows = []
    faults = []

    for name in names:
        if name not in units:
            faults.append(f"{name}: not in {args.list}")
            continue
        folder = Path(args.build) / name
        runs = {seed: read_seed(folder, seed) for seed in seeds}
        for seed, (problem, clocks) in runs.items():
            if problem:
                faults.append(f"{name} seed {seed}: {problem}")
            for clock in clocks:
                if clock not in units[name]:
                    faults.append(f"{name} seed {seed}: clock {clock} is not in the list")

        # judge every listed clock on every seed
        for clock, target in units[name].items():
            cells = []
            passed = True
            for seed in seeds:
                problem, clocks = runs[seed]
                if problem:
                    cells.append("not run" if problem == "not run" else "failed")
                    passed = False
                elif clock not in clocks:
                    cells.append("missing")
                    faults.append(f"{name} seed {seed}: clock {clock} missing from the log")
                    passed = False
                else:
                    achieved, constraint = clocks[clock]
                    cells.append(f"{achieved:.2f}")
                    if abs(constraint - target) > 0.5:
                        faults.append(f"{name} seed {seed}: {clock} constrained at {constraint:.2f}, not {target:g} MHz")
                        passed = False
                    if achieved < target:
                        faults.append(f"{name} seed {seed}: {clock} {achieved:.2f} misses {target:g} MHz")
                        passed = False
            rows.append([name, f"`{clock}`", f"{target:g}"] + cells + ["pass" if passed else "fail"])

    header = ["Unit", "Clock", "Target"] + [f"Seed {seed}" for seed in seeds] + ["Result"]
    lines = ["| " + " | ".join(header) + " |", "|" + " --- |" * len(header)]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.markdown:
        Path(args.markdown).write_text(text)

    for fault in faults:
        print(f"ooc: FAILED {fault}", file=sys.stderr)
    if faults:
        print(f"ooc: {len(faults)} faults in {len(names)} units", file=sys.stderr)
        return 1
    print(f"ooc: every clock met its target on seeds {args.seeds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
