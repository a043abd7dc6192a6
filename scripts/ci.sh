#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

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
step engine-function signoff_step build/ci/engine_function.log signoff/fme_engine.toml --only lock,design,bench,mutants,coverage
step top-function signoff_step build/ci/top_function.log signoff/fme_top.toml --only lock,design,bench,mutants,coverage
step engine-place make engine-place
step engine-early signoff_step build/ci/engine_early.log signoff/fme_engine.toml --early build/fme_engine/3_place.odb
step top-synth make top-synth
step top-early signoff_step build/ci/top_early.log signoff/fme_top.toml --early build/fme_top/1_synth.v
step floorplan-check make check-floorplan
step bist-doc make gate-bist-doc

finish ci
