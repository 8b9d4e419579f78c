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
step r18_source   make r18-source
step r18_bench    signoff_step signoff/cfu_r18.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-r18
step r18_seeds    make r18-seeds
step r18_place    make r18-place
step r18_floorplan make r18-check-floorplan
step r18_equivalence make r18-place-equivalence
step r18_early    make r18-early
step place        make synth place
step floorplan    make check-floorplan
step check_cases  make test-checks
step equivalence  make equivalence
step early        make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
