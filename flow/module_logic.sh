#!/bin/bash
# Delay generation logic per module
# usage: module_logic.sh OUT_DIR "RTL FILES" MODULE[:INSTANCES]...
set -euo pipefail
out=$1
rtl=$(echo $2)
shift 2
mkdir -p "$out"
blackboxes="$(yosys-config --datdir)/ecp5/cells_bb.v"

# synthesize each module alone, as make synth maps the whole design
for entry in "$@"; do
    module=${entry%%:*}
    echo "module_logic: synthesizing $module"
    yosys -q -l "$out/$module.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
        read_slang --empty-blackboxes $blackboxes $rtl --top $module; \
        synth_ecp5 -top $module -nowidelut; \
        tee -o $out/$module.stat stat"
done

python3 - "$out" "$@" <<'EOF'
import re
import sys

out = sys.argv[1]
rows = []
total = {"positions": 0, "ram": 0, "ff": 0}
for entry in sys.argv[2:]:
    module, _, count = entry.partition(":")
    count = int(count or 1)
    try:
        text = open(f"{out}/{module}.stat").read()
    except OSError as error:
        sys.exit(f"module_logic: no statistics for {module}: {error}")
    section = text.split(f"=== {module} ===")
    if len(section) < 2:
        sys.exit(f"module_logic: no statistics section for {module}")
    cells = {name: int(value) for value, name in
             re.findall(r"^\s+(\d+)\s+([A-Za-z_$][\w$]*)\s*$", section[-1], re.M)}
    if "LUT4" not in cells and "CCU2C" not in cells:
        sys.exit(f"module_logic: {module} has neither LUT4 nor CCU2C in its statistics")
    lut = cells.get("LUT4", 0)
    carry = cells.get("CCU2C", 0)
    dram = cells.get("TRELLIS_DPR16X4", 0)
    ff = sum(v for k, v in cells.items() if k.startswith("TRELLIS_FF"))
    positions = lut + 2 * carry
    # A 16 x 4 distributed RAM takes two slices of RAM and one write slice.
    ram = positions + 6 * dram
    rows.append((module, count, lut, carry, dram, ff, positions, ram))
    total["positions"] += count * positions
    total["ram"] += count * ram
    total["ff"] += count * ff

with open(f"{out}/modules.txt", "w") as report:
    header = (f"{'module':22s} {'count':>5s} {'LUT4':>6s} {'CCU2C':>6s} {'DPR16X4':>7s} "
              f"{'FF':>6s} {'positions':>9s} {'with RAM':>8s}")
    print(header, file=report)
    for module, count, lut, carry, dram, ff, positions, ram in rows:
        print(f"{module:22s} {count:5d} {lut:6d} {carry:6d} {dram:7d} {ff:6d} {positions:9d} {ram:8d}",
              file=report)
    print(f"{'total, times count':22s} {'':5s} {'':6s} {'':6s} {'':7s} {total['ff']:6d} "
          f"{total['positions']:9d} {total['ram']:8d}", file=report)
print(open(f"{out}/modules.txt").read(), end="")
EOF
