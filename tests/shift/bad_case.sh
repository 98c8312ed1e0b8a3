#!/bin/sh
# Shift simulation of a netlist with a broken chain
# usage: tests/shift/bad_case.sh [CASE.sed]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
case_file=${1:-tests/cases/shift_swapped_link.sed}
top_netlist=${TOP_NETLIST:-build/splitseq/6_stitch.v}
build=${BUILD_DIR:-build/shift-sim-bad}

# Apply the case to a copy of the top netlist
mkdir -p "$build"
if [ ! -f "$top_netlist" ]; then
  echo "bad case: $top_netlist is missing"
  exit 1
fi
sed -f "$case_file" "$top_netlist" > "$build/top.v"
changed=$(diff "$top_netlist" "$build/top.v" | grep -c '^>' || true)
if [ "$changed" -eq 0 ]; then
  echo "bad case: $case_file changes nothing in $top_netlist"
  exit 1
fi
echo "bad case: $case_file changes $changed lines of $top_netlist"

# Expect the shift simulation to fail on chain bits
status=0
TOP_NETLIST="$build/top.v" BUILD_DIR="$build" tests/shift/run.sh || status=$?
if [ "$status" -eq 0 ]; then
  echo "bad case: the shift simulation passed a broken netlist"
  exit 1
fi
if ! grep -q "shift: ERROR" "$build/run.log"; then
  echo "bad case: the run failed without a chain error, see $build/run.log"
  exit 1
fi
echo "bad case: the shift simulation failed as it should"
