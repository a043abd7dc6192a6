#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ${name}: FAILED in $((SECONDS - start)) s"
    fi
}

# Check the signoff verdict of a run
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

step model python3 -m pytest -q model/tests
step engine-function signoff_step build/ci/engine_function.log signoff/fme_engine.toml --only lock,design,bench,mutants
step top-function signoff_step build/ci/top_function.log signoff/fme_top.toml --only lock,design,bench,mutants
step engine-place make engine-place
step engine-early signoff_step build/ci/engine_early.log signoff/fme_engine.toml --early build/fme_engine/3_place.odb
step top-synth make top-synth
step top-early signoff_step build/ci/top_early.log signoff/fme_top.toml --early build/fme_top/1_synth.v
step floorplan-check make check-floorplan

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
