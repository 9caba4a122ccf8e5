#!/usr/bin/env bash
# make signoff: the four levels, each by the whole sign-off command and by the project's own checks,
# each check followed by its bad-input case. The layouts are built first, hia with its ECO beside the
# speed grade and the derivative; then the whole runs go one at a time in one lane while the project's
# checks run in another. Each lane's steps are printed in turn, and the script ends with a passed/failed count.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv (not in CI, which can't record).
# SIGNOFF_RELEASE=1 applies the release bars in the whole runs: nothing may be open, and the figures
# are compared with the committed runs/signoff.csv. The sign-off command takes the two in separate
# runs, so a release is a recorded run, a commit of runs/signoff.csv, then a release run.
record=()
if [ -n "${SIGNOFF_RECORD:-}" ] && [ -n "${SIGNOFF_RELEASE:-}" ]; then
    echo "signoff_steps: SIGNOFF_RECORD and SIGNOFF_RELEASE go in separate runs; commit runs/signoff.csv between them" >&2
    exit 2
fi
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)
[ -n "${SIGNOFF_RELEASE:-}" ] && record=(--release)
logs=build/signoff_logs
mkdir -p $logs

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
        echo "=== $name: OPEN in $((SECONDS - start)) s, every miss listed in signoff/pending"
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
    # a whole run passes this step only with SIGNOFF PASS; OPEN (every failure on the pending list)
    # is counted apart, since it is not signed off
    local log=$1
    shift
    "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS' && return 0
    tail -n 1 "$log" | grep -Eq '^SIGNOFF OPEN' && return 3
    return 1
}

# layouts
hia_layouts() {
    step "layout of hia" make gds
    step "hand-off views of hia" make -j 4 handoff-hia
    step "kit update" make kit
    step "ECO to GDS" make eco
    step "hand-off views of hia_eco" make -j 4 handoff-hia_eco
}

fast_layout() {
    step "hia_fast: layout" make hia_fast-gds
    step "hia_fast: hand-off views" make -j 4 handoff-hia_fast
}

derivative_layout() {
    step "hia16: layout" make hia16-gds
    step "hia16: hand-off views" make -j 4 handoff-hia16
}

# the whole runs, one at a time
whole_runs() {
    step "whole sign-off of hia, both modes" signoff_ok $logs/signoff.log \
        signoff run signoff/hia.toml -j "$jobs" "${record[@]}" --out build/signoff_whole
    step "whole sign-off of hia_eco, both modes" signoff_ok $logs/signoff_eco.log \
        signoff run signoff/hia_eco.toml -j "$jobs" "${record[@]}" --out build/signoff_eco
    step "whole sign-off of hia_fast, both modes" signoff_ok $logs/signoff_fast.log \
        signoff run signoff/hia_fast.toml -j "$jobs" "${record[@]}" --out build/hia_fast/signoff_whole
    step "whole sign-off of hia16, both modes" signoff_ok $logs/signoff_hia16.log \
        signoff run signoff/hia16.toml -j "$jobs" "${record[@]}" --out build/hia16/signoff_whole
}

# the project's own checks
own_checks() {
    step "second testbench, its thirteen runs" make bench-extra BENCH_JOBS=4
    step "second testbench at 833 ps" make bench-extra BENCH_JOBS=4 BENCH_PERIOD_NS=0.833
    step "hia16: second testbench at sixteen rings" make hia16-bench-extra BENCH_JOBS=4
    step "hand-off checks on bad inputs" make handoff-selftest
    step "scan shift through every chain" make scan-sim
    step "scan shift on broken chains" make scan-sim-selftest
    step "four-state reset" make four-state
    step "four-state reset on broken RTL" make four-state-selftest
    step "clock insertion delay and skew" make check-clock
    step "clock check with tighter limits" make check-clock-selftest
    step "SLVT share of the final netlist" make slvt-final
    step "SLVT check on an all-SLVT netlist" make slvt-final-selftest
    step "starting utilization and scan" listed_only check-floorplan make check-floorplan
    step "floorplan check on a bad layout" make check-floorplan-selftest

    step "kit update against the installed kit" make check-kit
    step "kit check on damaged updates" make check-kit-selftest
    step "no banned instance in the ECO" make check-eco-banned
    step "banned check on frozen netlists" make check-eco-banned-selftest
    step "legal cells unmoved by the ECO" make check-eco-unmoved
    step "unmoved check on moved layouts" make check-eco-unmoved-selftest
    step "macros at their frozen places" make check-eco-macros
    step "macro check on moved macros" make check-eco-macros-selftest
    step "ECO scan shift through every chain" make scan-sim-eco
    step "ECO four-state reset" make four-state-eco
    step "ECO hold at the memory inputs" make check-eco-memory-hold
    step "memory hold check on the frozen layout" make check-eco-memory-hold-selftest
    step "ECO clock insertion delay and skew" make check-clock-eco
    step "ECO SLVT share" make slvt-eco
    step "ECO floorplan" make check-floorplan-eco

    step "hia_fast: pins against hia's abstract" make check-pins-hia_fast
    step "hia_fast: pin comparison on a moved pin" make check-pins-selftest
    step "hia_fast: scan shift through every chain" make hia_fast-scan-sim
    step "hia_fast: scan shift of the routed netlist" make hia_fast-scan-sim-final
    step "hia_fast: four-state reset of the routed netlist" make hia_fast-four-state-final
    step "hia_fast: clock insertion delay and skew" make hia_fast-check-clock
    step "hia_fast: SLVT share of the final netlist" make hia_fast-slvt-final
    step "hia_fast: starting utilization and scan" listed_only hia_fast-check-floorplan make hia_fast-check-floorplan
    step "hia_fast: hold at the memory inputs" make hia_fast-check-memory-hold
    step "hia_fast: no banned instance" make hia_fast-check-banned

    step "hia16: pin order of hia's abstract" make check-pins-hia16
    step "hia16: pin order check on swapped and relayered pins" make check-pins-order-selftest
    step "hia16: scan shift through every chain" make hia16-scan-sim
    step "hia16: scan shift of the routed netlist" make hia16-scan-sim-final
    step "hia16: four-state reset of the routed netlist" make hia16-four-state-final
    step "hia16: clock insertion delay and skew" make hia16-check-clock
    step "hia16: SLVT share of the final netlist" make hia16-slvt-final
    step "hia16: starting utilization and scan" listed_only hia16-check-floorplan make hia16-check-floorplan
    step "hia16: hold at the memory inputs" make hia16-check-memory-hold
    step "hia16: no banned instance" make hia16-check-banned
}

lanes() {
    local pids=()
    for lane in "$@"; do
        $lane > $logs/lane_$lane.log 2>&1 &
        pids+=($!)
    done
    wait "${pids[@]}"
    for lane in "$@"; do
        echo "##### $lane"
        cat $logs/lane_$lane.log
    done
}

rm -f $logs/lane_*.log
lanes hia_layouts fast_layout derivative_layout
lanes whole_runs own_checks

passed=$(cat $logs/lane_*.log | grep -c -E '^=== .*: passed in ')
open=$(cat $logs/lane_*.log | grep -c -E '^=== .*: OPEN in ')
failed=$(cat $logs/lane_*.log | grep -c -E '^=== .*: FAILED in ')
cat $logs/lane_*.log | grep -E '^=== .*: OPEN in ' | sed -E 's/^=== (.*): OPEN in .*/open: \1/'
cat $logs/lane_*.log | grep -E '^=== .*: FAILED in ' | sed -E 's/^=== (.*): FAILED in .*/failed: \1/'
expected=$(grep -c '^    step "' "$0")
echo "$passed passed, $open open on listed misses, $failed failed, of $expected steps"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ] && [ "$passed" -eq "$expected" ]
