#!/usr/bin/env bash
# Continuous integration steps
#
# scripts/ci.sh BUILD_FOLDER THREADS SIGNOFF_FOLDER SIDE_THREADS
set -u
build=${1:-build/ci}
threads=${2:-8}
side_threads=${4:-6}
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

# Run a step beside the others
# Its log is printed when it ends, and its verdict joins the count after wait.
side_step() {
    local name=$1
    shift
    (
        passed=0
        failed=0
        step "$name" "$@" > "$build/side_$name.log" 2>&1
        [ "$failed" -eq 0 ]
    ) &
    side_pids+=("$!")
    side_names+=("$name")
}
side_pids=()
side_names=()
mkdir -p "$build"

# The function step takes its own cores beside the placement steps.
side_step function signoff run signoff/anhinga_dsm.toml --only lock,design,bench,mutants,coverage,faults \
    --out "$signoff_out/ci-function" -j "$side_threads"
step own_simulations "${flow[@]}" reset-x unit-tests scan-shift-cases
step exceptions_table python3 scripts/exceptions_table.py --check
step global_placement "${flow[@]}" ci-place
step early_signoff need_placed signoff run signoff/anhinga_dsm.toml --early "$placed" \
    --out "$signoff_out/ci-early" -j 4
step floorplan_checks need_placed "${flow[@]}" ci-checks

for index in "${!side_pids[@]}"; do
    name=${side_names[$index]}
    if wait "${side_pids[$index]}"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    cat "$build/side_$name.log"
done

echo "ci: total $(($(date +%s) - ci_start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
