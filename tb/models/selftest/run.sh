#!/bin/bash
# Model self-test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
models=$root/tb/models
build=${BUILD:-$root/build/tbmodels/selftest}
sims=${SIM:-verilator icarus}
limit=${CASE_TIMEOUT:-600}
passed=0
failed=0

warnings="-Wno-BLKSEQ -Wno-SYNCASYNCNET -Wno-ZERODLY -Wno-PROCASSINIT"

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1: $2"; failed=$((failed + 1)); }

# Run one case. Expect "pass", or "fail:TEXT" for a planted fault whose log must name TEXT.
run_case() {
    local sim=$1 name=$2 binary=$3 expect=$4
    shift 4
    local log=$build/$sim/$name.log
    if [ ! -e "$binary" ]; then
        fail "$sim $name" "no binary, the build failed"
        return
    fi
    if [ "$sim" = verilator ]; then
        (cd "$build/$sim" && timeout "$limit" "$binary" +verilator+error+limit+1000000 "$@") >"$log" 2>&1
    else
        (cd "$build/$sim" && timeout "$limit" vvp -n "$binary" "$@") >"$log" 2>&1
    fi
    local status=$?
    if [ $status -ge 124 ]; then
        fail "$sim $name" "timeout or crash (exit $status), see $log"
    elif [ "$expect" = pass ]; then
        if grep -q "^RESULT PASS" "$log"; then
            pass "$sim $name"
        else
            fail "$sim $name" "$(grep -m1 '^RESULT' "$log" || echo 'no result line'), see $log"
        fi
    else
        if grep -q "^RESULT FAIL" "$log" && grep -q "${expect#fail:}" "$log"; then
            pass "$sim $name (planted fault caught)"
        else
            fail "$sim $name" "planted fault not caught, see $log"
        fi
    fi
}

sdram_cases="init_wait init_order mode trcd trp tras trc trrd twr trfc tmrd no_row act_open interrupt
             contention refresh_rate refresh_open dqm hold"
four_state_cases="write_unknown unknown_command"
bridge_faults="tag rd oe frame_order cine_record cut_tag cut_frame"
transmit_faults="mux_length mux_channel skew overlap enable off"

# serial vectors of the reduced case from the Python model
echo "writing model vectors"
vectors=$build/vectors
rm -rf "$vectors"
mkdir -p "$build"
if ! (cd "$root" && ${PYTHON:-python3} -m model.vectors --config reduced --out "$vectors") >"$build/vectors.log" 2>&1; then
    echo "model vectors failed, see $build/vectors.log"
fi

for sim in $sims; do
    rm -rf "$build/$sim"
    mkdir -p "$build/$sim"
    cp "$root/tests/cases/fe_model_window.hex" "$root/tests/cases/bridge_model_regs.txt" "$build/$sim/"
    echo "== $sim"

    case $sim in
    verilator)
        if ! command -v verilator >/dev/null; then
            fail "verilator" "verilator is not installed"
            continue
        fi

        # lint every model on its own
        for model in fe_model sdram_model bridge_host_model spi_mux_model pulser_monitor; do
            if verilator --lint-only -Wall $warnings --timing "$models/tb_pkg.sv" "$models/$model.sv" \
                   --top-module $model >"$build/$sim/lint_$model.log" 2>&1; then
                pass "verilator lint $model"
            else
                fail "verilator lint $model" "see $build/$sim/lint_$model.log"
            fi
        done

        echo "building benches"
        bench_build() {
            local top=$1 out=$2
            shift 2
            verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
                --Mdir "$build/$sim/obj_$out" -o "$out" "$@" >"$build/$sim/build_$out.log" 2>&1 \
                || echo "build of $out failed, see $build/$sim/build_$out.log"
        }

        # build the benches side by side
        bench_build sdram_selftest sdram "$models/tb_pkg.sv" "$models/sdram_model.sv" "$models/selftest/sdram_selftest.sv" &
        bench_build sdram_selftest sdram_board -GINPUT_DELAY=4350.0 -GOUTPUT_DELAY=600.0 -GCAPTURE_LAG=5000.0 \
            "$models/tb_pkg.sv" "$models/sdram_model.sv" "$models/selftest/sdram_selftest.sv" &
        bench_build sdram_selftest sdram_retention -GRETENTION_MS=0.05 \
            "$models/tb_pkg.sv" "$models/sdram_model.sv" "$models/selftest/sdram_selftest.sv" &
        bench_build fe_selftest fe "$models/tb_pkg.sv" "$models/fe_model.sv" "$models/selftest/fe_selftest.sv" &
        bench_build bridge_selftest bridge "$models/tb_pkg.sv" "$models/bridge_host_model.sv" "$models/selftest/bridge_selftest.sv" &
        bench_build transmit_selftest transmit "$models/tb_pkg.sv" "$models/spi_mux_model.sv" "$models/pulser_monitor.sv" \
            "$models/selftest/transmit_selftest.sv" &
        bench_build fe_vector_selftest fe_vectors "$models/tb_pkg.sv" "$models/fe_model.sv" "$models/selftest/fe_vector_selftest.sv" &
        wait
        bin() { echo "$build/$sim/obj_$1/$1"; }
        ;;
    icarus)
        if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
            fail "icarus" "iverilog or vvp is not installed"
            continue
        fi
        echo "building benches"
        bench_build() {
            local top=$1 out=$2
            shift 2
            iverilog -g2012 -s "$top" -o "$build/$sim/$out.vvp" "$@" >"$build/$sim/build_$out.log" 2>&1 \
                || echo "build of $out failed, see $build/$sim/build_$out.log"
        }
        bench_build sdram_selftest sdram "$models/tb_pkg.sv" "$models/sdram_model.sv" "$models/selftest/sdram_selftest.sv"
        bench_build sdram_selftest sdram_board -P sdram_selftest.INPUT_DELAY=4350.0 -P sdram_selftest.OUTPUT_DELAY=600.0 \
            -P sdram_selftest.CAPTURE_LAG=5000.0 "$models/tb_pkg.sv" "$models/sdram_model.sv" "$models/selftest/sdram_selftest.sv"
        bench_build sdram_selftest sdram_retention -P sdram_selftest.RETENTION_MS=0.05 \
            "$models/tb_pkg.sv" "$models/sdram_model.sv" "$models/selftest/sdram_selftest.sv"
        bench_build fe_selftest fe "$models/tb_pkg.sv" "$models/fe_model.sv" "$models/selftest/fe_selftest.sv"
        bench_build bridge_selftest bridge "$models/tb_pkg.sv" "$models/bridge_host_model.sv" "$models/selftest/bridge_selftest.sv"
        bench_build transmit_selftest transmit "$models/tb_pkg.sv" "$models/spi_mux_model.sv" "$models/pulser_monitor.sv" \
            "$models/selftest/transmit_selftest.sv"
        bench_build fe_vector_selftest fe_vectors "$models/tb_pkg.sv" "$models/fe_model.sv" "$models/selftest/fe_vector_selftest.sv"
        bin() { echo "$build/$sim/$1.vvp"; }
        ;;
    *)
        fail "$sim" "unknown simulator, use verilator or icarus"
        continue
        ;;
    esac

    echo "sdram"
    run_case $sim sdram_good "$(bin sdram)" pass
    run_case $sim sdram_planted_trcd "$(bin sdram)" fail:tRCD +plant=trcd
    run_case $sim sdram_board_delays "$(bin sdram_board)" pass
    run_case $sim sdram_board_trcd "$(bin sdram_board)" pass +case=trcd
    for name in $sdram_cases; do
        run_case $sim sdram_$name "$(bin sdram)" pass +case=$name
    done
    run_case $sim sdram_retention "$(bin sdram_retention)" pass +case=retention

    # X and Z survive only in a four-state simulator
    if [ "$sim" = icarus ]; then
        for name in $four_state_cases; do
            run_case $sim sdram_$name "$(bin sdram)" pass +case=$name
        done
    fi

    echo "front end"
    run_case $sim fe_serial "$(bin fe)" pass
    run_case $sim fe_planted_phase "$(bin fe)" "fail:edge time" +plant_phase
    run_case $sim fe_planted_slip "$(bin fe)" "fail:edge polarity" +plant_slip
    run_case $sim fe_model_vectors "$(bin fe_vectors)" pass +vectors="$vectors"

    echo "bridge and host"
    run_case $sim bridge_loopback "$(bin bridge)" pass +bridge_txe_stall=20 +bridge_rxf_gap=20
    for name in $bridge_faults; do
        run_case $sim bridge_$name "$(bin bridge)" pass +fault=$name +bridge_timeout_us=100
    done
    run_case $sim bridge_hold "$(bin bridge)" pass +fault=hold +bridge_txe_stall=30 +bridge_timeout_us=100

    echo "multiplexer and pulsers"
    run_case $sim transmit "$(bin transmit)" pass
    for name in $transmit_faults; do
        run_case $sim transmit_$name "$(bin transmit)" pass +fault=$name
    done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
