#!/bin/bash
# Out-of-context synthesis and timing of the engine units
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/engine/ooc
seeds=${SEEDS:-"1 2 3 4"}
freq=${FREQ:-120}
units=${UNITS:-"delay_generator lane adder_tree transmit_distance"}
engine_seeds=${ENGINE_SEEDS-"1 2"}
engine_freq=${ENGINE_FREQ:-90}
mkdir -p "$out"

sources="rtl/generated/bf_tables.sv rtl/common/reset_copy.sv rtl/common/sync_bits.sv $(echo rtl/engine/*.sv)"
blackboxes=$(yosys-config --datdir)/ecp5/cells_bb.v
device="--85k --package CABGA756 --speed 8 --out-of-context"

# synthesize each unit and the whole engine alone, flop resets kept in the flops
whole=""
if [ -n "$engine_seeds" ]; then
    whole=engine
fi
for unit in $units $whole; do
    echo "ooc: synthesizing $unit"
    yosys -q -l "$out/$unit.yosys.log" \
        -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang --empty-blackboxes $blackboxes $sources --top $unit; synth_ecp5 -top $unit -nowidelut -json $out/$unit.json; tee -q -o $out/$unit.stat.txt stat"
    python3 scripts/control_sets.py "$out/$unit.json" > "$out/$unit.control_sets.txt"
    tail -n 1 "$out/$unit.control_sets.txt"
done

# place and route every unit on every seed, and the engine with the static
# placer, side by side
pids=()
for unit in $units; do
    for seed in $seeds; do
        echo "ooc: nextpnr $unit seed $seed at $freq MHz"
        nextpnr-ecp5 $device --freq "$freq" --seed "$seed" --json "$out/$unit.json" \
            --report "$out/$unit.seed$seed.report.json" \
            -l "$out/$unit.seed$seed.log" >/dev/null 2>&1 &
        pids+=($!)
    done
done
for seed in $engine_seeds; do
    echo "ooc: nextpnr engine seed $seed at $engine_freq MHz"
    nextpnr-ecp5 $device --freq "$engine_freq" --seed "$seed" --placer static --json "$out/engine.json" \
        --report "$out/engine.seed$seed.report.json" \
        -l "$out/engine.seed$seed.log" >/dev/null 2>&1 &
    pids+=($!)
done

failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

# cells and the final Fmax of each run
check_fmax() {
    local unit=$1 seed=$2 target=$3 log fmax
    log="$out/$unit.seed$seed.log"
    fmax=$(grep "Max frequency for clock" "$log" 2>/dev/null | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/' || true)
    if [ -z "$fmax" ]; then
        echo "ooc: $unit seed $seed gave no Fmax" >&2
        failed=1
        return
    fi
    echo "ooc: $unit seed $seed Fmax $fmax MHz (target $target MHz)"
    if awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f < t) }'; then
        echo "ooc: $unit seed $seed misses $target MHz" >&2
        failed=1
    fi
}

for unit in $units $whole; do
    echo "ooc: $unit cells"
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD|PDPW16KD)$' "$out/$unit.stat.txt" || true
done
for unit in $units; do
    for seed in $seeds; do
        check_fmax "$unit" "$seed" "$freq"
    done
done
for seed in $engine_seeds; do
    check_fmax engine "$seed" "$engine_freq"
done

if [ "$failed" -ne 0 ]; then
    echo "ooc: FAILED (a run failed or missed its frequency)" >&2
    exit 1
fi
echo "ooc: every unit met $freq MHz on seeds $seeds${whole:+, the engine $engine_freq MHz on seeds $engine_seeds}"
