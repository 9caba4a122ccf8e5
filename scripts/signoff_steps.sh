#!/usr/bin/env bash
# make signoff: both levels, each by the whole sign-off command and then the project's own checks,
# each followed by its bad-input case: the frozen design, then the kit update and its ECO. Every
# step's verdict is printed and the script ends with a passed/failed count. The frozen layout must
# exist (make gds runs first).
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv (not in CI, which can't record).
# SIGNOFF_RELEASE=1 applies the release bars in both whole runs: nothing may be open, and the figures
# are compared with the committed runs/signoff.csv. The sign-off command takes the two in separate
# runs, so a release is a recorded run, a commit of runs/signoff.csv, then a release run.
record=()
if [ -n "${SIGNOFF_RECORD:-}" ] && [ -n "${SIGNOFF_RELEASE:-}" ]; then
    echo "signoff_steps: SIGNOFF_RECORD and SIGNOFF_RELEASE go in separate runs; commit runs/signoff.csv between them" >&2
    exit 2
fi
[ -n "${SIGNOFF_RECORD:-}" ] && record=(--record)
[ -n "${SIGNOFF_RELEASE:-}" ] && record=(--release)

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

signoff_ok() {
    # a whole run passes this step only with SIGNOFF PASS: exit 0 also covers OPEN (pending rows),
    # which is not signed off
    "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS'
}

mkdir -p build/signoff_logs

# the frozen design
step "hand-off views of hia" make -j 4 handoff-hia
step "hand-off checks on bad inputs" make handoff-selftest
log=build/signoff_logs/signoff.log
step "whole sign-off of hia, both modes" signoff_ok signoff run signoff/hia.toml -j "$jobs" "${record[@]}" --out build/signoff_whole
step "scan shift through every chain" make scan-sim
step "scan shift on broken chains" make scan-sim-selftest
step "four-state reset" make four-state
step "four-state reset on broken RTL" make four-state-selftest
step "clock insertion delay and skew" make check-clock
step "clock check with tighter limits" make check-clock-selftest
step "SLVT share of the final netlist" make slvt-final
step "SLVT check on an all-SLVT netlist" make slvt-final-selftest
step "starting utilization and scan" make check-floorplan
step "floorplan check on a bad layout" make check-floorplan-selftest

# the kit update and the ECO on the frozen layout
step "kit update" make kit
step "kit update against the installed kit" make check-kit
step "kit check on damaged updates" make check-kit-selftest
step "ECO to GDS" make eco
step "hand-off views of hia_eco" make -j 4 handoff-hia_eco
log=build/signoff_logs/signoff_eco.log
step "whole sign-off of hia_eco, both modes" signoff_ok signoff run signoff/hia_eco.toml -j "$jobs" "${record[@]}" --out build/signoff_eco
step "no banned instance in the ECO" make check-eco-banned
step "banned check on frozen netlists" make check-eco-banned-selftest
step "legal cells unmoved by the ECO" make check-eco-unmoved
step "unmoved check on moved layouts" make check-eco-unmoved-selftest
step "the 1.0 ECO rebuilt from its commit" make eco-release-1-0
step "unmoved check on the 1.0 ECO" make check-eco-unmoved-release-1-0
step "macros at their frozen places" make check-eco-macros
step "macro check on moved macros" make check-eco-macros-selftest
step "ECO scan shift through every chain" make scan-sim-eco
step "ECO four-state reset" make four-state-eco
step "ECO hold at the memory inputs" make check-eco-memory-hold
step "memory hold check on the frozen layout" make check-eco-memory-hold-selftest
step "ECO clock insertion delay and skew" make check-clock-eco
step "ECO SLVT share" make slvt-eco
step "ECO floorplan" make check-floorplan-eco

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
