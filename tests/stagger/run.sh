#!/bin/sh
# Staggered shift seen at the ports
# usage: tests/stagger/run.sh
# RTL_DIR points it at another copy of the RTL.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/stagger}
simulate=${SIMULATE:-tools/simulate.sh}

# List the sources
mkdir -p "$build"
files="$build/files.f"
ls "$rtl"/lib/*.sv "$rtl"/eu/*.sv "$rtl"/top/*.sv tb/models/*.sv > "$files"
echo tests/stagger/stagger_tb.sv >> "$files"
echo "stagger: $(wc -l < "$files") source files from $rtl"

# Run the bench in four states
status=0
"$simulate" "$files" stagger_tb > "$build/run.log" 2>&1 || status=$?
grep -E "^stagger:|STAGGER" "$build/run.log" || true
if [ "$status" -ne 0 ]; then
  echo "stagger: FAIL (simulator exit $status, see $build/run.log)"
  exit 1
fi
if ! grep -qx "STAGGER PASS" "$build/run.log" || grep -q "STAGGER FAIL" "$build/run.log"; then
  echo "stagger: FAIL (the run did not pass, see $build/run.log)"
  exit 1
fi
echo "stagger: PASS"
