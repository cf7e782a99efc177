#!/bin/bash
# Run the test stages and end with the pass and fail count
# usage: run_stages.sh LANE...   where a lane is STAGE[,STAGE...]
# Lanes run side by side, the stages of one lane one after another. A stage
# named in several lanes runs once, in the first lane to reach it, and the
# other lanes wait for its result before they go on.
set -u
BUILD=${BUILD:-build}
STAGES="$BUILD/stages"
mkdir -p "$STAGES"

run_stage() {
    local stage=$1
    local log="$STAGES/$stage.log"
    local begin
    begin=$(date +%s)
    echo "stage $stage: started at $(date +%T)"
    if make --no-print-directory "$stage" BUILD="$BUILD" >"$log" 2>&1; then
        echo "pass $(( $(date +%s) - begin ))" >"$STAGES/$stage.result.new"
        echo "stage $stage: passed in $(( $(date +%s) - begin )) s"
    else
        echo "fail $(( $(date +%s) - begin ))" >"$STAGES/$stage.result.new"
        echo "stage $stage: FAILED in $(( $(date +%s) - begin )) s"
    fi
    mv "$STAGES/$stage.result.new" "$STAGES/$stage.result"
}

run_lane() {
    local lane=$1
    local stage
    for stage in ${lane//,/ }; do
        # the first lane to claim a shared stage runs it
        if mkdir "$STAGES/$stage.claim" 2>/dev/null; then
            run_stage "$stage"
            continue
        fi
        [ -e "$STAGES/$stage.result" ] || echo "stage $stage: lane $lane waits for it"
        while [ ! -e "$STAGES/$stage.result" ]; do
            sleep 2
        done
    done
}

# stages in order of first mention
stages=()
for lane in "$@"; do
    for stage in ${lane//,/ }; do
        case " ${stages[*]} " in
            *" $stage "*) ;;
            *) stages+=("$stage") ;;
        esac
    done
done
for stage in "${stages[@]}"; do
    rm -rf "$STAGES/$stage.result" "$STAGES/$stage.result.new" "$STAGES/$stage.claim"
done

for lane in "$@"; do
    run_lane "$lane" &
done
wait

passed=0
failed=0
for stage in "${stages[@]}"; do
    log="$STAGES/$stage.log"
    read -r result seconds <"$STAGES/$stage.result" 2>/dev/null || result=missing
    echo "---- stage $stage: $result${seconds:+ in $seconds s}"
    grep -E "[0-9]+ passed, [0-9]+ failed" "$log" 2>/dev/null | tail -n 4 | sed 's/^/    /'
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "    last lines of $log:"
        tail -n 30 "$log" 2>/dev/null | sed 's/^/    /'
    fi
done
echo "stages: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
