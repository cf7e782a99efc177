#!/bin/bash
# Out-of-context timing of one unit
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: flow/ooc_unit.sh UNIT [SEEDS]" >&2
    echo "       flow/ooc_unit.sh --synth UNIT" >&2
    echo "       flow/ooc_unit.sh --seed SEED UNIT" >&2
    exit 2
}

step=all
seed=""
case ${1:-} in
    --synth) step=synth; shift ;;
    --seed)  step=seed; seed=${2:-}; shift 2 || usage ;;
esac
[ $# -ge 1 ] || usage
unit=$1
seeds=${2:-"1 2 3 4"}

# The earlier form took a frequency here, which would now run as a seed.
if [ "$step" = all ] && [ $# -gt 2 -o "${seeds%% *}" -ge 50 ]; then
    echo "ooc: targets come from flow/ooc/units.txt, give only UNIT [SEEDS]" >&2
    exit 2
fi

# look up the unit
list=${OOC_LIST:-flow/ooc/units.txt}
line=$(awk -v unit="$unit" '$1 == unit' "$list")
if [ -z "$line" ]; then
    echo "ooc: $unit is not in $list" >&2
    exit 2
fi
read -r _ top fields <<< "$line"

clocks=""
replaced=""
added=""
overrides=""
placer=""
router=""
bind=""
for field in $fields; do
    case $field in
        replace=*) replaced="$replaced ${field#replace=}" ;;
        add=*)     added="$added flow/ooc/${field#add=}.sv" ;;
        set=*)     overrides="$overrides -G ${field#set=}" ;;
        placer=*)  placer="--placer ${field#placer=}" ;;
        router=*)  router="--router ${field#router=}" ;;
        bind=*)    bind=${field#bind=} ;;
        *=*)       clocks="$clocks $field" ;;
        *)         echo "ooc: $unit has an unknown field $field" >&2; exit 2 ;;
    esac
done
if [ -z "$clocks" ]; then
    echo "ooc: $unit names no clock" >&2
    exit 2
fi

out=${BUILD:-build}/ooc/$unit
mkdir -p "$out"

synthesize() {
    # swap the stand-ins in for the modules they replace
    local sources module
    sources="rtl/generated/bf_tables.sv $(ls rtl/*/*.sv | grep -v '^rtl/generated/' | sort | tr '\n' ' ')"
    for module in $replaced; do
        sources=$(echo "$sources" | tr ' ' '\n' | grep -v "/$module\.sv$" | tr '\n' ' ')
        sources="$sources flow/ooc/$module.sv"
    done
    sources="$sources$added"

    # I/O registers become fabric flops, since there are no pads to pack them into
    echo "ooc: synthesizing $unit (top $top${replaced:+, stand-in$replaced})"
    nice -n "${OOC_NICE:-10}" yosys -q -l "$out/yosys.log" \
        -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v $sources --top $top $overrides; attrmap -remove syn_useioff; synth_ecp5 -top $top -nowidelut -json $out/$unit.json; tee -q -o $out/stat.txt stat"
    grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|MULT18X18D|DP16KD|PDPW16KD)$' "$out/stat.txt" \
        | sed "s/^ */ooc: $unit /" || true
}

place_and_route() {
    local seed=$1 first status
    first=$(echo $clocks | awk '{ sub(/.*=/, "", $1); print $1 }')

    # Every clock gets its own constraint from the pre-pack script. --freq
    # covers any clock the list misses, and the table then fails on it.
    echo "ooc: nextpnr $unit seed $seed,$clocks${bind:+, bound as $bind}"
    rm -f "$out/seed$seed.status" "$out/seed$seed.report.json"
    status=0
    OOC_CLOCKS="$clocks" OOC_BIND="$bind" timeout "${OOC_TIMEOUT:-7200}" nice -n "${OOC_NICE:-10}" \
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context $placer $router \
        --freq "$first" --seed "$seed" --json "$out/$unit.json" --pre-pack flow/ooc/clocks.py \
        ${bind:+--pre-place flow/ooc/bind.py} \
        --report "$out/seed$seed.report.json" -l "$out/seed$seed.log" \
        > "$out/seed$seed.out" 2>&1 || status=$?
    echo "$status" > "$out/seed$seed.status"
    echo "ooc: nextpnr $unit seed $seed exit $status"
}

case $step in
    synth)
        synthesize
        ;;
    seed)
        place_and_route "$seed"
        ;;
    all)
        synthesize
        pids=()
        for seed in $seeds; do
            place_and_route "$seed" &
            pids+=($!)
        done
        for pid in "${pids[@]}"; do
            wait "$pid"
        done
        python3 flow/ooc/table.py --list "$list" --build "${BUILD:-build}/ooc" --seeds "$seeds" "$unit"
        ;;
esac
