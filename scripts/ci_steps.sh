#!/usr/bin/env bash
# the checks of every landing; each step's verdict is printed and the script
# ends with a passed/failed count
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen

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
    # exit 0 covers PASS, OPEN and PARTIAL; only a listed miss may stay open
    "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci
log=build/ci/function.log
step "sign-off function and coverage checks" signoff_ok signoff run signoff/hia.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function
step "flow through global placement" make flow-ci
step "equivalence of the placed netlist" make equivalence-placed
log=build/ci/early.log
step "early sign-off of the placed layout" make pnr-early
step "floorplan and scan targets" make check-floorplan
step "floorplan check on a bad layout" make check-floorplan-selftest
step "kit update" make kit
step "kit update against the installed kit" make check-kit
step "kit check on damaged updates" make check-kit-selftest
log=build/ci/early_eco.log
step "early sign-off of the ECO configuration" signoff_ok make --no-print-directory pnr-early-eco

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
