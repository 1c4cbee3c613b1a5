#!/usr/bin/env bash
# Continuous integration steps
#
# scripts/ci.sh BUILD_FOLDER THREADS SIGNOFF_FOLDER
set -u
build=${1:-build/ci}
threads=${2:-8}
signoff_out=${3:-build/signoff}
placed=$build/results/asap7/anhinga_dsm/base/3_3_place_gp.odb
flow=(make --no-print-directory BUILD="$build" NUM_CORES="$threads" GPL_TIMING_DRIVEN=0)
passed=0
failed=0
ci_start=$(date +%s)

# Run one step and count it
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "ci: step $((passed + failed + 1)) $name: started $(date +%H:%M:%S)"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $(($(date +%s) - start)) s"
    else
        failed=$((failed + 1))
        echo "ci: step $name FAILED after $(($(date +%s) - start)) s"
    fi
}

# Fail a step whose database is missing
need_placed() {
    if [ ! -f "$placed" ]; then
        echo "ci: $placed is missing"
        return 1
    fi
    "$@"
}

step function signoff run signoff/anhinga_dsm.toml --only lock,design,bench,mutants,coverage \
    --out "$signoff_out/ci-function" -j "$threads"
step own_simulations "${flow[@]}" reset-x scan-shift-cases
step global_placement "${flow[@]}" ci-place
step early_signoff need_placed signoff run signoff/anhinga_dsm.toml --early "$placed" \
    --out "$signoff_out/ci-early" -j 4
step floorplan_checks need_placed "${flow[@]}" ci-checks

echo "ci: total $(($(date +%s) - ci_start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
