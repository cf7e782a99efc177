#!/usr/bin/env python3
"""Check that the synthesized design keeps the full width of every unit."""

import re
import sys

# cells whose count is fixed by the architecture
EXACT = {
    # 96 lane, 16 conditioning and 2 start-unit multipliers
    "MULT18X18D": 114,
    "IDDRX2F": 32,
    "EHXPLLL": 3,
    "CLKDIVF": 4,
    "OSCG": 1,
}
# block RAMs: 128 line-store RAMs at least, and no more than the device has
BRAM_MIN = 128
BRAM_MAX = 208
LUT_DEVICE = 83640


def main():
    if len(sys.argv) != 2:
        print("usage: check_utilization.py STAT_FILE", file=sys.stderr)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"utilization: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 2

    section = text.split("=== beamformer_top ===")
    if len(section) < 2:
        print("utilization: no statistics section for beamformer_top", file=sys.stderr)
        return 2
    counts = {}
    for name, value in ((m.group(2), int(m.group(1)))
                        for m in re.finditer(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", section[-1], re.M)):
        counts[name] = value
    if "LUT4" not in counts:
        print("utilization: no LUT4 count in the statistics", file=sys.stderr)
        return 2

    failures = 0
    for name, wanted in EXACT.items():
        got = counts.get(name, 0)
        state = "ok" if got == wanted else "FAIL"
        failures += got != wanted
        print(f"utilization: {name:12s} {got:7d} (architecture {wanted}) {state}")

    brams = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
    state = "ok" if BRAM_MIN <= brams <= BRAM_MAX else "FAIL"
    failures += state != "ok"
    print(f"utilization: block RAM    {brams:7d} (at least {BRAM_MIN}, device {BRAM_MAX}) {state}")

    luts = counts["LUT4"] + 2 * counts.get("CCU2C", 0)
    state = "ok" if luts <= LUT_DEVICE else "FAIL"
    failures += state != "ok"
    print(f"utilization: LUT4 + 2 x CCU2C {luts:7d} of {LUT_DEVICE} ({100.0 * luts / LUT_DEVICE:.0f}%) {state}")
    print(f"utilization: flip-flops    {counts.get('TRELLIS_FF', 0):7d} of {LUT_DEVICE}")
    print(f"utilization: {len(EXACT) + 2 - failures} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
