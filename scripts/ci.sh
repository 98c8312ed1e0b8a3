#!/usr/bin/env bash
# Checks run at every landing
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-$(nproc)}
results=build/ci/results
mkdir -p build/ci
rm -rf "$results"
mkdir -p "$results"

# Run one named check and record its result
check() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name started"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "passed" > "$results/$name"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "failed" > "$results/$name"
        tail -n 25 "$log"
        echo "ci: $name FAILED in $((SECONDS - start)) s (log $log)"
    fi
}

# Run a check that must fail on a bad input
check_fails() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name started"
    if "$@" > "$log" 2>&1; then
        echo "failed" > "$results/$name"
        echo "ci: $name FAILED: the check passed a bad input (log $log)"
    else
        echo "passed" > "$results/$name"
        echo "ci: $name passed: the bad input was refused"
    fi
}

# Bench with mutants and coverage at the top
# This is the longest lane, so it starts first and keeps most of the cores. Mutants run at the top
# alone, whose RTL holds every partition's.
mutant_lane() {
    check function-splitseq signoff run signoff/splitseq.toml --only lock,design,bench,mutants,coverage \
        -j "$cores" --out build/signoff/ci-splitseq
}

# Limits, the partition's bench, the four-state checks and the other merge-buffer depths
bench_lane() {
    check lock signoff lock
    check function-eu_partition signoff run signoff/eu_partition.toml --only lock,design,bench,coverage \
        -j 4 --out build/signoff/ci-eu_partition
    check x-check tests/x_check.sh
    check stagger tests/stagger/run.sh
    check stagger-bad-input tests/stagger/bad_case.sh
    check merge-depth tests/merge_depth.sh
}

# Partition layout, then the checks that read it
# The early runs, the top's synthesis and the shift IR runs only read the placed partition, so they
# go side by side once it is placed. An early run times nine scenes, each in a one-thread session of
# about 1 GB. The partition's take about five minutes and get a job each, and the top's netlist
# takes about two, so it gets five jobs and still ends with the partition's.
flow_lane() {
    check flow-eu_partition make -j 2 ci-flow
    check early-eu_partition signoff run signoff/eu_partition.toml --early build/eu_partition/7_place.def \
        -j 9 --out build/signoff/ci-eu_partition-early &
    {
        check synth-splitseq make synth-top
        check early-splitseq signoff run signoff/splitseq.toml --early build/splitseq/1_synth/synth.v \
            -j 5 --out build/signoff/ci-splitseq-early
    } &
    {
        check_fails floorplan-bad-input make check-floorplan-case CASE=tests/cases/floorplan_bad.def
        check_fails cells-hold-bad-input make check-cells-case CASE=tests/cases/cells_hold.def
        check_fails cells-hold-fix-bad-input make check-cells-case CASE=tests/cases/cells_hold_fix.def
        check_fails cells-slvt-bad-input make check-cells-case CASE=tests/cases/cells_slvt.v
        check shift-ir-eu_partition make shift-ir-eu
        check_fails shift-ir-bad-input make shift-ir-eu SOURCES=tests/cases/shift_ir_one_feed.toml
    } &
    wait
}

# Run the lanes side by side
start=$SECONDS
mutant_lane &
bench_lane &
flow_lane &
wait
echo "ci: all lanes done in $((SECONDS - start)) s"

# Count the results
expected=(function-splitseq lock function-eu_partition x-check stagger stagger-bad-input merge-depth flow-eu_partition
          early-eu_partition
          synth-splitseq early-splitseq floorplan-bad-input cells-hold-bad-input cells-hold-fix-bad-input
          cells-slvt-bad-input shift-ir-eu_partition shift-ir-bad-input)
passed=0
failures=()
for name in "${expected[@]}"; do
    if [ "$(cat "$results/$name" 2>/dev/null)" = "passed" ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done
echo "ci: failed: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
