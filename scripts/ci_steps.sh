#!/usr/bin/env bash
# the checks of every landing, in three lanes side by side at four threads each: the sign-off's
# function checks followed by the derivative hia16, the frozen design hia with the kit update, and the
# speed grade hia_fast. Each step's verdict is printed, lane by lane, and the script ends with a
# passed/failed count.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    "$@"
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "=== $name: passed in $((SECONDS - start)) s"
    elif [ "$status" -eq 3 ]; then
        echo "=== $name: passed in $((SECONDS - start)) s, with misses listed in signoff/pending"
    else
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

listed_only() {
    # a check of the project's own passes with misses when every item that fails stands in
    # signoff/pending as KEY-ITEM; an item that did not run is never taken as listed
    local key=$1
    shift
    local out
    out=$(mktemp)
    "$@" 2>&1 | tee "$out"
    local status=${PIPESTATUS[0]}
    local lines
    lines=$(grep -E '^FAIL ' "$out")
    rm -f "$out"
    [ "$status" -eq 0 ] && return 0
    [ -n "$lines" ] || return 1
    echo "$lines" | grep -q 'did not run' && return 1
    local item
    for item in $(echo "$lines" | awk '{print $2}'); do
        grep -q "^$key-$item " signoff/pending || { echo "not in signoff/pending: $key-$item"; return 1; }
    done
    echo "listed in signoff/pending:" $(echo "$lines" | awk -v key="$key" '{print key "-" $2}')
    return 3
}

signoff_ok() {
    # exit 0 covers PASS, OPEN and PARTIAL; only a listed miss may stay open
    local log=$1
    shift
    "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_lane() {
    step "sign-off function and coverage checks" signoff_ok build/ci/function.log \
        signoff run signoff/hia.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function
    step "pin comparison on a moved pin" make check-pins-selftest
    step "second testbench, its thirteen runs" make bench-extra BENCH_JOBS=4
    step "second testbench at 833 ps" make bench-extra BENCH_JOBS=4 BENCH_PERIOD_NS=0.833
}

hia_lane() {
    step "flow through global placement" make flow-ci
    step "equivalence of the placed netlist" make equivalence-placed
    step "early sign-off of the placed layout" signoff_ok build/ci/early.log make --no-print-directory pnr-early
    step "floorplan and scan targets" listed_only check-floorplan make check-floorplan
    step "floorplan check on a bad layout" make check-floorplan-selftest
    step "kit update" make kit
    step "kit update against the installed kit" make check-kit
    step "kit check on damaged updates" make check-kit-selftest
    step "early sign-off of the ECO configuration" signoff_ok build/ci/early_eco.log make --no-print-directory pnr-early-eco
}

fast_lane() {
    step "hia_fast: flow through global placement" make hia_fast-flow-ci
    step "hia_fast: equivalence of the placed netlist" make hia_fast-equivalence-placed
    step "hia_fast: early sign-off of the placed layout" signoff_ok build/ci/early_fast.log make --no-print-directory hia_fast-pnr-early
    step "hia_fast: floorplan and scan targets" listed_only hia_fast-check-floorplan make hia_fast-check-floorplan
}

hia16_lane() {
    step "hia16: RTL copy with sixteen rings, and the kit update" make hia16-rtl-copy hia16-kit
    step "hia16: second testbench at sixteen rings" make hia16-bench-extra BENCH_JOBS=4
    step "hia16: sign-off lock, design and testbench" signoff_ok build/ci/hia16.log \
        signoff run signoff/hia16.toml --only lock,design,bench -j 4 --out build/ci/hia16
    step "hia16: flow through global placement" make hia16-flow-ci
    step "hia16: equivalence of the placed netlist" make hia16-equivalence-placed
    step "hia16: early sign-off of the placed layout" signoff_ok build/ci/early_hia16.log make --no-print-directory hia16-pnr-early
    step "hia16: floorplan and scan targets" listed_only hia16-check-floorplan make hia16-check-floorplan
    step "hia16: pin order check on swapped and relayered pins" make check-pins-order-selftest
}

# the derivative's lane follows the function lane, so that no more than three lanes run at once
{ function_lane > build/ci/lane_function.log 2>&1; hia16_lane > build/ci/lane_hia16.log 2>&1; } &
function_pid=$!
fast_lane > build/ci/lane_hia_fast.log 2>&1 &
fast_pid=$!
hia_lane > build/ci/lane_hia.log 2>&1
wait $function_pid $fast_pid

for lane in function hia16 hia hia_fast; do
    echo "##### lane $lane"
    cat build/ci/lane_$lane.log
done
passed=$(cat build/ci/lane_*.log | grep -c -E '^=== .*: passed in ')
failed=$(cat build/ci/lane_*.log | grep -c -E '^=== .*: FAILED in ')
cat build/ci/lane_*.log | grep -E '^=== .*: FAILED in ' | sed -E 's/^=== (.*): FAILED in .*/failed: \1/'
expected=$(grep -c '^    step "' "$0")
echo "$passed passed, $failed failed, of $expected steps"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
