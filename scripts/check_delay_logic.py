#!/usr/bin/env python3
"""Check the delay generation logic against a tenth above release 1.1."""

import argparse
import sys

# modules of the delay generation logic; the transmit generator is listed apart
BAR_MODULES = ("delay_generator", "start_unit", "engine_control", "engine_registers")
GROWTH = 1.10


def read_baseline(path):
    totals = [0, 0]
    for line in open(path):
        if not line.strip() or line.startswith("#") or line.startswith("module"):
            continue
        name, count, positions, with_ram = line.split()
        totals[0] += int(count) * int(positions)
        totals[1] += int(count) * int(with_ram)
    if totals[0] == 0:
        raise ValueError(f"{path} holds no module")
    return totals


def read_report(path):
    rows = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("module", "total,"):
            continue
        if len(fields) != 8:
            raise ValueError(f"{path}: cannot parse '{line.rstrip()}'")
        rows[fields[0]] = (int(fields[1]), int(fields[6]), int(fields[7]))
    missing = [name for name in BAR_MODULES if name not in rows]
    if missing:
        raise ValueError(f"{path} has no row for {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("baseline")
    args = parser.parse_args()
    try:
        before = read_baseline(args.baseline)
        rows = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"delay logic: {error}", file=sys.stderr)
        return 2

    after = [sum(rows[name][0] * rows[name][1] for name in BAR_MODULES),
             sum(rows[name][0] * rows[name][2] for name in BAR_MODULES)]
    failed = 0
    for label, old, new in (("positions", before[0], after[0]), ("with RAM", before[1], after[1])):
        limit = old * GROWTH
        state = "ok" if new < limit else "FAIL"
        failed += new >= limit
        print(f"delay logic: {label:9s} {new:6d} against {old} at release 1.1 "
              f"({100 * (new - old) / old:+.1f}%, limit {limit:.0f}) {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
