#!/usr/bin/env python3
"""Planted bugs that every unit testbench must catch"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# bench, file, text to replace, replacement, what the bug breaks
BUGS = [
    ("output", "rtl/output/log_compress.sv",
     "17'(larger) + 17'(smaller >> 2) + 17'(smaller >> 3)",
     "17'(larger) + 17'(smaller >> 2)",
     "magnitude estimate without its mn/8 term"),
    ("safety", "rtl/safety/safety.sv",
     "always_ff @(posedge clk or posedge lock_lost_now) begin",
     "always_ff @(posedge clk) begin",
     "lock latch set only on a clock edge"),
    ("engine", "rtl/engine/lane_interpolate.sv",
     "rounded <= (!halved[17] && halved[16]) ? 17'sd65535 : halved[16:0];",
     "rounded <= halved[16:0];",
     "17-bit rounding wraps at +65,536"),
    ("cine_copy", "rtl/engine/cine_copy.sv",
     "+ 19'd2) >> 2", "+ 19'd1) >> 2",
     "component rounded with +1 instead of +2"),
    ("conditioning", "rtl/conditioning/conditioning_slice.sv",
     "(decimated_5[0] + 32'sd8192) >>> 14",
     "(decimated_5[0] + 32'sd4096) >>> 14",
     "I rounded with 2^12 instead of 2^13"),
    ("memory", "rtl/memory/accumulator.sv",
     "take_descriptor = writes_clear;",
     "take_descriptor = 1'b1;",
     "event boundary without waiting for the writes"),
    ("capture", "rtl/capture/capture_control.sv",
     "next_own_delay[f] <= next_delay - 8'(distance[f]);",
     "next_own_delay[f] <= next_delay - 8'(distance[f]) - 8'd1;",
     "each front end's words taken one slot early"),
    ("transmit", "rtl/transmit/transmit.sv",
     "launch <= state == ARMED && fire_real && pattern_count == 4'd10 &&",
     "launch <= state == ARMED && fire_real && pattern_count == 4'd9 &&",
     "pulser launch registered from pattern count 9"),
]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def plant(bug, build, vectors):
    bench, path, old, new, what = bug
    folder = os.path.join(build, "unit", "planted", bench)
    os.makedirs(folder, exist_ok=True)

    # write the changed copy of the source
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return bench, what, f"FAIL: the text to replace occurs {text.count(old)} times in {path}"
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))

    # swap the copy into the bench's sources and run it
    sources = subprocess.run(["make", "--no-print-directory", "-s", f"unit-sources-{bench}"],
                             capture_output=True, text=True, check=True).stdout.split()
    if path not in sources:
        return bench, what, f"FAIL: {path} is not a source of the bench"
    sources = [copy if source == path else source for source in sources]
    status = run(["make", "--no-print-directory", f"unit-{bench}", f"BUILD={build}",
                  f"UNIT_DIR={folder}", f"UNIT_VECTORS={vectors}",
                  f"UNIT_SOURCES_{bench}={' '.join(sources)}"],
                 os.path.join(folder, "make.log"))
    log = os.path.join(folder, f"{bench}.log")
    closing = ""
    if os.path.exists(log):
        with open(log) as handle:
            lines = handle.read().splitlines()
        closing = lines[-1] if lines else ""
        failed = [line for line in lines if " FAIL " in line]
    else:
        failed = []
    if status == 0:
        return bench, what, f"FAIL: not caught ({closing})"
    if not failed:
        return bench, what, f"FAIL: the bench failed without a failed check, see {folder}/make.log"
    return bench, what, f"caught by {len(failed)} checks ({closing}), first: {failed[0].split('FAIL ', 1)[1]}"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="plant_bugs.py")
    parser.add_argument("--build", default="build")
    parser.add_argument("--bench", action="append", help="plant only the bug of this bench (repeatable)")
    parser.add_argument("--jobs", type=int, default=0, help="benches run side by side (default all)")
    args = parser.parse_args(argv)
    vectors = os.path.join(args.build, "unit", "vectors")
    bugs = [bug for bug in BUGS if not args.bench or bug[0] in args.bench]
    if not bugs:
        print(f"planted: no bug for {', '.join(args.bench)}")
        return 1
    print(f"planted: {len(bugs)} bugs, one per bench, run in parallel")
    with ThreadPoolExecutor(max_workers=args.jobs or len(bugs)) as pool:
        results = list(pool.map(lambda bug: plant(bug, args.build, vectors), bugs))
    caught = 0
    for bench, what, result in results:
        print(f"planted: {bench}: {what}: {result}")
        caught += not result.startswith("FAIL")
    print(f"{caught} passed, {len(bugs) - caught} failed")
    return 0 if caught == len(bugs) else 1


if __name__ == "__main__":
    sys.exit(main())
