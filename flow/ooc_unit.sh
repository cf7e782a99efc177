#!/bin/bash
# Out-of-context timing of one unit
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
    echo "usage: flow/ooc_unit.sh UNIT FREQ_MHZ [SEEDS]" >&2
    exit 2
fi
unit=$1
freq=$2
seeds=${3:-"1 2 3 4"}
out=${BUILD:-build}/ooc/$unit
mkdir -p "$out"

sources="rtl/generated/bf_tables.sv $(ls rtl/*/*.sv | grep -v '^rtl/generated/' | sort | tr '\n' ' ')"
blackboxes=$(yosys-config --datdir)/ecp5/cells_bb.v

# synthesize the unit alone; I/O registers become fabric flops, since out of
# context there are no pads to pack them into
echo "ooc: synthesizing $unit"
yosys -q -l "$out/yosys.log" \
    -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang --empty-blackboxes $blackboxes $sources --top $unit; attrmap -remove syn_useioff; synth_ecp5 -top $unit -nowidelut -json $out/$unit.json; tee -q -o $out/stat.txt stat"

# place and route every seed side by side
pids=()
for seed in $seeds; do
    echo "ooc: nextpnr $unit seed $seed at $freq MHz"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
        --freq "$freq" --seed "$seed" --json "$out/$unit.json" \
        --report "$out/seed$seed.report.json" \
        -l "$out/seed$seed.log" >/dev/null 2>&1 &
    pids+=($!)
done

failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

# cells, then the Fmax of every clock of every seed
grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD)$' "$out/stat.txt" || true
for seed in $seeds; do
    log="$out/seed$seed.log"
    lines=$(grep "Max frequency for clock" "$log" | tail -n 20 || true)
    if [ -z "$lines" ]; then
        echo "ooc: $unit seed $seed gave no Fmax" >&2
        failed=1
        continue
    fi
    clocks=$(grep "Max frequency for clock" "$log" | awk '{ print $6 }' | sort -u | wc -l)
    grep "Max frequency for clock" "$log" | tail -n "$clocks" | while read -r line; do
        echo "ooc: $unit seed $seed $line"
    done
    if grep "Max frequency for clock" "$log" | tail -n "$clocks" | grep -q "FAIL"; then
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "ooc: FAILED ($unit: a run failed or a clock missed $freq MHz)" >&2
    exit 1
fi
echo "ooc: $unit met $freq MHz on seeds $seeds"
