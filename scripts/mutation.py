#!/usr/bin/env python3
"""Planted faults: draw rows for the fault table, and run them."""

import argparse
import concurrent.futures
import csv
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.csv")
FIELDS = ["id", "file", "occurrence", "line", "operator", "check"]

RTL_CHECK = "make mutation-check-rtl"
PIN_CHECK = "make mutation-check-pins"

# A copy of the tree starts from the outputs of the main build. Verilator
# leaves a generated file untouched when its text is unchanged, and make goes
# by the file times that the copy keeps, so a copy rebuilds only what its
# fault changes. The vectors are not taken, because in CI the cases beside
# the copies may still be writing them, and a copy makes its own in seconds.
SEED_PARTS = ["sim/obj", "unit/*/obj"]
SEED_TARGETS = ["unit-build", "sim-build"]

# make's own error lines and the cases stopped by another's failure, left out
# of the lines that show why a check failed
MAKE_NOISE = re.compile(r"make(\[\d+\])?: (\*\*\*|Leaving|Entering)|sim: case \w+ stopped")


def swap_first(text, old, new):
    index = text.find(old)
    if index < 0:
        return None
    return text[:index] + new + text[index + len(old):]


def op_eq_ne(line):
    if " == " in line:
        return swap_first(line, " == ", " != ")
    return swap_first(line, " != ", " == ")


def op_plus_minus(line):
    if " + " in line:
        return swap_first(line, " + ", " - ")
    return swap_first(line, " - ", " + ")


def op_and_or(line):
    if " && " in line:
        return swap_first(line, " && ", " || ")
    return swap_first(line, " || ", " && ")


LITERAL = re.compile(r"(?<![\w'.])(\d+)(?![\w.'])|('d)(\d+)")


def op_const_inc(line):
    code = line.split("//")[0]
    match = LITERAL.search(code)
    if not match:
        return None
    if match.group(1) is not None:
        start, end = match.span(1)
        value = int(match.group(1))
    else:
        start, end = match.span(3)
        value = int(match.group(3))
    return line[:start] + str(value + 1) + line[end:]


IF_COND = re.compile(r"\bif \((.*)\)(\s*(begin)?\s*)$")


def op_invert_if(line):
    match = IF_COND.search(line.rstrip("\n"))
    if not match:
        return None
    start, end = match.span(1)
    return line[:start] + "!(" + match.group(1) + ")" + line[end:]


STANDARD_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def op_io_standard(line):
    cells = line.rstrip("\n").split(",")
    for i, cell in enumerate(cells):
        if cell in STANDARD_SWAP:
            cells[i] = STANDARD_SWAP[cell]
            return ",".join(cells) + "\n"
    return None


OPERATORS = {
    "eq-ne": op_eq_ne,
    "plus-minus": op_plus_minus,
    "and-or": op_and_or,
    "const-inc": op_const_inc,
    "invert-if": op_invert_if,
    "io-standard": op_io_standard,
}

RTL_OPERATORS = ["eq-ne", "plus-minus", "and-or", "const-inc", "invert-if"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    return read_rows_skipping_comment(TABLE)


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/mutation.py draw; rows are only added\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def read_rows_skipping_comment(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines))


def eligible_rtl_lines(path):
    result = []
    with open(path) as handle:
        for number, line in enumerate(handle):
            code = line.split("//")[0].strip()
            if not code or code.startswith("`") or code.startswith("/*"):
                continue
            if "$display" in code or "$error" in code or "assert" in code:
                continue
            for name in RTL_OPERATORS:
                mutated = OPERATORS[name](line)
                if mutated is not None and mutated != line:
                    result.append((number, line, name))
    return result


def occurrence_of(lines, number):
    text = lines[number]
    return sum(1 for line in lines[:number] if line == text)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    rtl_files = []
    for directory, _, names in os.walk(os.path.join(ROOT, "rtl")):
        if os.path.basename(directory) in ("generated",):
            continue
        for name in sorted(names):
            if name.endswith(".sv"):
                rtl_files.append(os.path.relpath(os.path.join(directory, name), ROOT))
    rtl_files.sort()
    if args.files:
        rtl_files = [path for path in rtl_files if path in args.files]
        missing = sorted(set(args.files) - set(rtl_files))
        if missing:
            print(f"draw: not design files: {', '.join(missing)}", file=sys.stderr)
            sys.exit(2)
    next_id = len(rows) + 1

    # design faults
    for _ in range(args.rtl):
        path = rng.choice(rtl_files)
        candidates = eligible_rtl_lines(os.path.join(ROOT, path))
        if not candidates:
            continue
        number, line, name = rng.choice(candidates)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.readlines()
        rows.append({"id": str(next_id), "file": path,
                     "occurrence": str(occurrence_of(lines, number)),
                     "line": line.rstrip("\n"), "operator": name, "check": RTL_CHECK})
        next_id += 1

    # constraint faults
    pin_path = "constraints/pins.csv"
    with open(os.path.join(ROOT, pin_path)) as handle:
        lines = handle.readlines()
    for _ in range(args.constraints):
        candidates = [i for i, line in enumerate(lines) if op_io_standard(line)]
        number = rng.choice(candidates)
        rows.append({"id": str(next_id), "file": pin_path,
                     "occurrence": str(occurrence_of(lines, number)),
                     "line": lines[number].rstrip("\n"), "operator": "io-standard",
                     "check": PIN_CHECK})
        next_id += 1

    write_table(rows)
    print(f"draw: table has {len(rows)} rows")


def apply_row(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        raise RuntimeError(f"row {row['id']}: file {row['file']} is missing")
    with open(path) as handle:
        lines = handle.readlines()
    wanted = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line.rstrip("\n") == row["line"]:
            if seen == wanted:
                mutated = OPERATORS[row["operator"]](line)
                if mutated is None or mutated == line:
                    raise RuntimeError(f"row {row['id']}: operator does not apply")
                lines[index] = mutated
                with open(path, "w") as handle:
                    handle.writelines(lines)
                return line.rstrip("\n"), mutated.rstrip("\n")
            seen += 1
    raise RuntimeError(f"row {row['id']}: line not found in {row['file']}, update the table")


def copy_tree(destination):
    listing = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                             check=True, capture_output=True, text=True).stdout.split("\n")
    for name in listing:
        if not name or not os.path.isfile(os.path.join(ROOT, name)):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, name), target)


def seed_directory():
    build = os.environ.get("BUILD", "build")
    return build if os.path.isabs(build) else os.path.join(ROOT, build)


def make_side_by_side(tree, build, timeout):
    """Run one make for each seed target at once; return the failed targets."""
    started = time.time()
    runs = [(target, subprocess.Popen(["make", "--no-print-directory", target, f"BUILD={build}"],
                                      cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                      text=True))
            for target in SEED_TARGETS]
    failed = []
    for target, process in runs:
        try:
            output, _ = process.communicate(timeout=max(timeout - (time.time() - started), 1))
        except subprocess.TimeoutExpired:
            process.kill()
            output, _ = process.communicate()
            output += "\ntime-out"
        if process.returncode != 0:
            failed.append((target, output.strip().split("\n")[-5:]))
    return failed


def build_seed(seed, timeout):
    print(f"seed: building {' and '.join(SEED_TARGETS)} in {seed}", flush=True)
    started = time.time()
    failed = make_side_by_side(ROOT, seed, timeout)
    for target, tail in failed:
        print(f"seed: {target} FAILED, every copy builds from scratch", flush=True)
        for line in tail:
            print(f"    {line}")
    if failed:
        return False
    print(f"seed: ready in {time.time() - started:.0f} s", flush=True)
    return True


def copy_seed(seed, tree):
    for part in SEED_PARTS:
        for source in sorted(glob.glob(os.path.join(seed, part))):
            target = os.path.join(tree, "build", os.path.relpath(source, seed))
            shutil.copytree(source, target, symlinks=True)

    # The DPI objects name their source by a path relative to the build, which
    # points elsewhere when the seed lies outside the tree, so such an object
    # is dropped and compiled again.
    for depend in glob.glob(os.path.join(tree, "build", "**", "*.d"), recursive=True):
        directory = os.path.dirname(depend)
        with open(depend) as handle:
            target, _, sources = handle.read().replace("\\\n", " ").partition(":")
        target = target.strip()
        if "/" in target or not target:
            continue
        if all(os.path.exists(os.path.join(directory, name)) for name in sources.split()):
            continue
        for name in (os.path.join(directory, target), depend):
            if os.path.exists(name):
                os.remove(name)


def prebuild(name, tree, timeout):
    """Build a copy before its check; return the time taken, or None if it failed."""
    started = time.time()
    failed = make_side_by_side(tree, os.path.join(tree, "build"), timeout)
    elapsed = time.time() - started
    for target, tail in failed:
        print(f"{name}: {target} FAILED after {elapsed:.0f} s", flush=True)
        for line in tail:
            print(f"    {line}")
    if failed:
        return None
    print(f"{name}: built in {elapsed:.0f} s", flush=True)
    return elapsed


def run_baseline(check, timeout, seed):
    """Run a check on an unchanged copy; a mutant counts only if this passes."""
    tree = tempfile.mkdtemp(prefix="baseline-", dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        copy_tree(tree)
        if check == RTL_CHECK:
            if seed:
                copy_seed(seed, tree)
            elapsed = prebuild("baseline", tree, timeout)
            if elapsed is None:
                return False
            timeout -= elapsed
        print(f"baseline: running '{check}' on the unchanged tree", flush=True)
        try:
            result = subprocess.run(check.split() + [f"BUILD={tree}/build"], cwd=tree,
                                    capture_output=True, text=True, timeout=max(timeout, 1))
        except subprocess.TimeoutExpired:
            print(f"baseline: '{check}' timed out", flush=True)
            return False
        if result.returncode != 0:
            print(f"baseline: '{check}' FAILED on the unchanged tree, its mutants cannot be judged",
                  flush=True)
            for line in (result.stdout + result.stderr).strip().split("\n")[-5:]:
                print(f"    {line}")
            return False
        print(f"baseline: '{check}' passed", flush=True)
        return True
    finally:
        shutil.rmtree(tree, ignore_errors=True)


def run_one(row, timeout, keep, seed):
    tree = tempfile.mkdtemp(prefix=f"mutant{row['id']}-", dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        copy_tree(tree)
        if row["check"] == RTL_CHECK and seed:
            copy_seed(seed, tree)

        # the fault goes in after the seed, so its file is newer than every output
        before, after = apply_row(tree, row)
        print(f"mutant {row['id']}: {row['file']}: {row['operator']}", flush=True)
        print(f"  - {before.strip()}", flush=True)
        print(f"  + {after.strip()}", flush=True)
        # A copy that does not build has no fault to catch, so it counts as missed.
        if row["check"] == RTL_CHECK:
            elapsed = prebuild(f"mutant {row['id']}", tree, timeout)
            if elapsed is None:
                print(f"mutant {row['id']}: does not build, not caught", flush=True)
                return False
            timeout -= elapsed
        env = dict(os.environ, BUILD=os.path.join(tree, "build"))
        started = time.time()
        try:
            result = subprocess.run(row["check"].split() + [f"BUILD={tree}/build"], cwd=tree,
                                    env=env, capture_output=True, text=True,
                                    timeout=max(timeout, 1))
            code = result.returncode
            lines = (result.stdout + result.stderr).strip().split("\n")
            tail = [line for line in lines if not MAKE_NOISE.match(line)][-3:] or lines[-3:]
        except subprocess.TimeoutExpired:
            code = None
            tail = ["time-out"]
        elapsed = time.time() - started
        if code is None:
            print(f"mutant {row['id']}: check timed out after {elapsed:.0f} s, not caught", flush=True)
            return False
        if code != 0:
            print(f"mutant {row['id']}: caught by '{row['check']}' in {elapsed:.0f} s", flush=True)
            for line in tail:
                print(f"    {line}")
            return True
        print(f"mutant {row['id']}: MISSED, '{row['check']}' passed in {elapsed:.0f} s", flush=True)
        return False
    finally:
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)


def run(args):
    rows = read_rows_skipping_comment(TABLE)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print("run: no rows in the fault table", file=sys.stderr)
        return 1
    checks = sorted(set(row["check"] for row in rows))
    seed = None
    if RTL_CHECK in checks and build_seed(seed_directory(), args.timeout):
        seed = seed_directory()

    def attempt(row):
        try:
            return run_one(row, args.timeout, args.keep, seed)
        except RuntimeError as error:
            print(f"mutant {row['id']}: cannot run: {error}", flush=True)
            return False

    # mutants and the baselines of their checks run side by side
    jobs = args.jobs or len(rows)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs + len(checks)) as pool:
        baselines = {check: pool.submit(run_baseline, check, args.timeout, seed) for check in checks}
        results = list(pool.map(attempt, rows))
        baseline_ok = {check: future.result() for check, future in baselines.items()}
    caught = 0
    missed = 0
    for row, ok in zip(rows, results):
        if ok and baseline_ok[row["check"]]:
            caught += 1
        else:
            missed += 1
            if ok:
                print(f"mutant {row['id']}: not counted, its check fails without the fault", flush=True)
    print(f"mutants: {caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--files", nargs="*", help="draw design faults only from these files")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--keep", action="store_true")
    run_parser.add_argument("--jobs", type=int, default=0, help="mutants at a time, 0 for all")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
