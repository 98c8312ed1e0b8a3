#!/bin/sh
# Stagger check of an RTL copy with a broken ring
# usage: tests/stagger/bad_case.sh [CASE.sed]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
case_file=${1:-tests/cases/stagger_ring_no_wrap.sed}
build=${BUILD_DIR:-build/stagger-bad}

# Apply the case to a copy of the RTL
rm -rf "$build"
mkdir -p "$build"
cp -r rtl "$build/rtl"
sed -i -f "$case_file" "$build/rtl/top/test_control.sv"
changed=$(diff rtl/top/test_control.sv "$build/rtl/top/test_control.sv" | grep -c '^>' || true)
if [ "$changed" -eq 0 ]; then
  echo "bad case: $case_file changes nothing in rtl/top/test_control.sv"
  exit 1
fi
echo "bad case: $case_file changes $changed line of rtl/top/test_control.sv"

# Expect the check to fail on a ready edge
status=0
RTL_DIR="$build/rtl" BUILD_DIR="$build" tests/stagger/run.sh || status=$?
if [ "$status" -eq 0 ]; then
  echo "bad case: the stagger check passed a broken ring"
  exit 1
fi
if ! grep -q "stagger: ERROR" "$build/run.log"; then
  echo "bad case: the run failed without a ready error, see $build/run.log"
  exit 1
fi
echo "bad case: the stagger check failed as it should"
