#!/bin/bash
# Place and route one small case with the post-route dump
# usage: run_case.sh DESIGN LPF OUTDIR [YOSYS_DEFINE...]
set -u
design=$1
lpf=$2
out=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
top=$(basename "$design" .v)
mkdir -p "$out"

# Synthesize
defines=""
for name in "$@"; do
    defines="$defines -D$name"
done
echo "case: synthesizing $top $*"
yosys -q -l "$out/yosys.log" -p "read_verilog $defines $here/$design; synth_ecp5 -top $top -json $out/design.json" || exit 1

# Place and route, keeping the status of nextpnr for the caller
echo "case: placing and routing $top with $lpf"
ROUTED_DESIGN="$out/routed_design.json" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$out/design.json" --lpf "$here/$lpf" --seed 1 \
    --post-route "$root/scripts/nextpnr_net_delays.py" \
    --sdf "$out/routed.sdf" --report "$out/report.json" -l "$out/nextpnr.log" > "$out/stdout.txt" 2>&1
status=$?
echo "case: nextpnr exited with $status"
echo "$status" > "$out/nextpnr.status"
exit 0
