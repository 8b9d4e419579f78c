#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, one line of verdict per step
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/    /'
    fi
}

# a sign-off verdict of PARTIAL or OPEN passes; FAIL and ERROR do not
signoff_step() {
    local config=$1
    shift
    local out
    out=$(signoff run "$config" "$@" 2>&1)
    local status=$?
    echo "$out"
    [ "$status" -eq 0 ] || return 1
    echo "$out" | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export QT_QPA_PLATFORM=offscreen

step bench        signoff_step signoff/cfu.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-bench
step nswp_source  make nswp-source
step nswp_bench   signoff_step signoff/cfu_nswp.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-nswp
step g933_lock    signoff_step signoff/cfu_g933.toml --only lock --out build/ci/signoff-g933
step spare_lock   signoff_step signoff/cfu_spare.toml --only lock --out build/ci/signoff-spare
step wzr_source   make wzr-source
step wzr_bench    signoff_step signoff/cfu_wzr.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-wzr
step g1066_source make g1066-source
step g1066_bench  signoff_step signoff/cfu_g1066.toml --only lock,design,bench --out build/ci/signoff-g1066
step g1066_seeds  make g1066-seeds
step leakage_lock signoff_step signoff/cfu_leakage.toml --only lock --out build/ci/signoff-leakage
step g933_place   make g933-place
step g933_floorplan make g933-check-floorplan
step g933_early   make g933-early
step g1066_place  make g1066-place
step g1066_floorplan make g1066-check-floorplan
step g1066_early  make g1066-early
step place        make synth place
step floorplan    make check-floorplan
step check_cases  make test-checks
step equivalence  make equivalence
step early        make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
