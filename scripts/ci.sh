#!/usr/bin/env bash
# Checks run at every landing
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-$(nproc)}
passed=0
failed=0
failures=()

# Run one named check and count its result
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 25 "$log"
        echo "ci: $name FAILED in $((SECONDS - start)) s (log $log)"
    fi
}

# Run a check that must fail on a bad input
check_fails() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name"
    if "$@" > "$log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED: the check passed a bad input (log $log)"
    else
        passed=$((passed + 1))
        echo "ci: $name passed: the bad input was refused"
    fi
}

mkdir -p build/ci

# Compare the locked limits
check lock signoff lock

# Run the bench on the RTL at both levels, with coverage since the RTL freeze
check function-eu_partition signoff run signoff/eu_partition.toml --only lock,design,bench,coverage \
    -j "$cores" --out build/signoff/ci-eu_partition
# Mutants run at the top alone, whose RTL holds every partition's
check function-splitseq signoff run signoff/splitseq.toml --only lock,design,bench,mutants,coverage \
    -j "$cores" --out build/signoff/ci-splitseq

# Check for unknown control outputs in four states
check x-check tests/x_check.sh

# Lay out the partition through placement and prove it equal to the RTL
check flow-eu_partition make ci-flow

# Hold the constraints to the limits before routing
check early-eu_partition signoff run signoff/eu_partition.toml --early build/eu_partition/7_place.def \
    -j "$cores" --out build/signoff/ci-eu_partition-early
check synth-splitseq make synth-top
check early-splitseq signoff run signoff/splitseq.toml --early build/splitseq/1_synth/synth.v \
    -j "$cores" --out build/signoff/ci-splitseq-early

# Show that the floorplan check refuses a bad layout
check_fails floorplan-bad-input make check-floorplan-case CASE=tests/cases/floorplan_bad.def

# Solve the placed partition's IR drop in shift, and show that one feed point per rail fails it
check shift-ir-eu_partition make shift-ir-eu
check_fails shift-ir-bad-input make shift-ir-eu SOURCES=tests/cases/shift_ir_one_feed.toml

echo "ci: failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
