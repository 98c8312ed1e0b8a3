#!/usr/bin/env bash
# Flat timing against a 600 ps core clock

# Copy the top's constraints with the core clock cut to 600 ps, which no path of the
# design meets, and expect flat timing to refuse them. The netlists and parasitics come
# from the environment, as for a normal run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/checks/flat_fast_clock}

# Damage a copy of the constraints
mkdir -p "$work/sdc"
cp "$root"/sdc/splitseq_*.sdc "$work/sdc/"
sed -i 's/-name clk -period 1176/-name clk -period 600/' "$work/sdc/splitseq_clocks.sdc"
if ! grep -q -- "-name clk -period 600" "$work/sdc/splitseq_clocks.sdc"; then
  echo "flat_timing_fast_clock: FAIL (the core clock was not found in the copy)"
  exit 1
fi
echo "flat_timing_fast_clock: core clock cut to 600 ps in $work/sdc"

# Run the check on one scene
# TIMER names the timer's command; make passes the flow's own, which is far faster than sta here.
timer=${TIMER:-sta -no_init -no_splash -exit}
if SDC_DIR="$work/sdc" MODES=func CORNERS=slow REPORT_DIR="$work/reports" \
    $timer "$root/scripts/flat_timing.tcl"; then
  echo "flat_timing_fast_clock: FAIL (the check passed a clock that no path meets)"
  exit 1
fi
echo "flat_timing_fast_clock: PASS (the check refused the bad input)"
