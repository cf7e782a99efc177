#!/usr/bin/env python3
"""Line coverage per RTL file."""

import argparse
import glob
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"


class CoverageError(Exception):
    pass


def check_run_file(path):
    """Return the number of coverage points of one run's data file."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: coverage file missing")
    try:
        with open(path, encoding="latin-1") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CoverageError(f"{path}: cannot read ({error})")
    if not lines or lines[0].strip() != HEADER:
        raise CoverageError(f"{path}: not a Verilator coverage file")
    points = 0
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        if not line.startswith("C '") or "' " not in line:
            raise CoverageError(f"{path} line {number}: cannot parse")
        count = line.rsplit("' ", 1)[1].strip()
        if not count.isdigit():
            raise CoverageError(f"{path} line {number}: count {count!r} is not a number")
        points += 1
    if points == 0:
        raise CoverageError(f"{path}: no coverage points")
    return points


def read_info(path):
    """Line counts per source file from an lcov file of verilator_coverage."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path}: merged coverage file missing")
    files = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.normpath(line[3:]), {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{path} line {number}: cannot parse {line!r}")
                row = int(fields[0])
                current[row] = max(current.get(row, 0), int(fields[1]))
            elif line == "end_of_record":
                current = None
    if not files:
        raise CoverageError(f"{path}: no source file records")
    return files


def procedural(path):
    """True if a source file holds an always or initial block."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.search(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b", text) is not None


def ranges(rows):
    """Compress sorted line numbers into 'a-b' ranges."""
    text = []
    start = previous = None
    for row in rows:
        if start is None:
            start = previous = row
        elif row == previous + 1:
            previous = row
        else:
            text.append(f"{start}-{previous}" if previous > start else f"{start}")
            start = previous = row
    if start is not None:
        text.append(f"{start}-{previous}" if previous > start else f"{start}")
    return ", ".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--info", required=True, help="merged coverage in lcov form")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage in percent")
    parser.add_argument("--markdown", help="write the table as Markdown to this file")
    parser.add_argument("--uncovered", action="store_true", help="list the uncovered lines of every file")
    parser.add_argument("runs", nargs="+", help="coverage data file of every run")
    args = parser.parse_args()

    try:
        # every run must have left its data
        print(f"coverage: checking {len(args.runs)} run files")
        for path in args.runs:
            points = check_run_file(path)
            print(f"coverage: {path}: {points} points")

        # RTL files without the generated tables and the ECP5 models
        info = read_info(args.info)
        sources = sorted(path for path in glob.glob("rtl/*/*.sv") if not path.startswith("rtl/generated/"))
        if not sources:
            raise CoverageError("no RTL files under rtl/*/*.sv")
    except CoverageError as error:
        print(f"coverage: ERROR {error}")
        return 2

    # A file without points has no procedural code, or no run instantiates it.
    structural = [path for path in sources if path not in info and not procedural(path)]
    unused = [path for path in sources if path not in info and procedural(path)]

    table = []
    total_lines = total_covered = 0
    for path in sources:
        if path not in info:
            continue
        counts = info[path]
        covered = sum(1 for count in counts.values() if count > 0)
        table.append((path, len(counts), covered, [row for row in sorted(counts) if counts[row] == 0]))
        total_lines += len(counts)
        total_covered += covered

    def percent(covered, lines):
        return 100.0 * covered / lines if lines else 100.0

    width = max(len(row[0]) for row in table)
    print(f"{'file':<{width}}  {'lines':>6}  {'covered':>7}  {'percent':>7}")
    for path, lines, covered, _ in table:
        print(f"{path:<{width}}  {lines:>6}  {covered:>7}  {percent(covered, lines):>6.1f}%")
    for path in structural:
        print(f"{path:<{width}}  {'-':>6}  {'-':>7}  {'-':>7}  no procedural code")
    for path in unused:
        print(f"{path:<{width}}  {'-':>6}  {'-':>7}  {'-':>7}  not instantiated in any run")
    total = percent(total_covered, total_lines)
    print(f"{'total':<{width}}  {total_lines:>6}  {total_covered:>7}  {total:>6.1f}%")

    if args.uncovered:
        for path, _, _, rows in table:
            if rows:
                print(f"uncovered {path}: {ranges(rows)}")

    if args.markdown:
        with open(args.markdown, "w", encoding="utf-8") as handle:
            handle.write("| File | Lines | Covered | Percent |\n| --- | ---: | ---: | ---: |\n")
            for path, lines, covered, _ in table:
                handle.write(f"| `{path}` | {lines} | {covered} | {percent(covered, lines):.1f} % |\n")
            for path in structural:
                handle.write(f"| `{path}` | - | - | no procedural code |\n")
            for path in unused:
                handle.write(f"| `{path}` | - | - | not instantiated in any run |\n")
            handle.write(f"| Total | {total_lines} | {total_covered} | {total:.1f} % |\n")

    if unused:
        print("coverage: ERROR procedural code that no run instantiates: " + ", ".join(unused))
        return 2
    if total < args.minimum:
        print(f"coverage: FAIL total {total:.1f}% is under {args.minimum:.1f}%")
        return 1
    print(f"coverage: total {total:.1f}%, at least {args.minimum:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
