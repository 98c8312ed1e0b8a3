#!/bin/sh
# Four-state check of the control outputs after reset
#
# The bench fails a run when a valid, ready, apb_ready, apb_slverr, dp_send_last
# or scan_out is unknown after its reset has passed the synchronizers. This
# script runs one short run of it in the four-state simulator.
# RTL_DIR points it at another copy of the RTL.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/x_check}
simulate=${SIMULATE:-tools/simulate.sh}
run="+test=random +seed=1"

# List the sources
mkdir -p "$build"
files="$build/files.f"
ls "$rtl"/lib/*.sv "$rtl"/eu/*.sv "$rtl"/top/*.sv tb/models/*.sv > "$files"
printf '%s\n' tb/reference_model.sv tb/alu_model.sv tb/data_port_model.sv tb/splitseq_tb.sv >> "$files"
echo "x_check: $(wc -l < "$files") source files from $rtl"

# Run the bench in four states
echo "x_check: running $run"
status=0
"$simulate" "$files" splitseq_tb $run +period_ns=1.176 > "$build/run.log" 2>&1 || status=$?
grep -E "unknown|BENCH" "$build/run.log" || true
if [ "$status" -ne 0 ]; then
  echo "x_check: FAIL (simulator exit $status, see $build/run.log)"
  exit 1
fi
if grep -q "unknown" "$build/run.log"; then
  echo "x_check: FAIL (unknown control output)"
  exit 1
fi
if [ "$(tail -n 1 "$build/run.log")" != "BENCH PASS" ]; then
  echo "x_check: FAIL (the run did not pass, see $build/run.log)"
  exit 1
fi
echo "x_check: PASS"
