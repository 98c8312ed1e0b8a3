#!/bin/sh
# Scan shift simulation of the stitched netlists
# usage: tests/shift/run.sh [PLUSARG...]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top_netlist=${TOP_NETLIST:-build/splitseq/6_stitch.v}
eu_netlist=${EU_NETLIST:-build/eu_partition/6_stitch.v}
top_chains=${TOP_CHAINS:-build/splitseq/chains.txt}
eu_chains=${EU_CHAINS:-build/eu_partition/chains.txt}
build=${BUILD_DIR:-build/shift-sim}
simulate=${SIMULATE:-tools/simulate_netlist.sh}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Check the inputs
for file in "$top_netlist" "$eu_netlist" "$top_chains" "$eu_chains"; do
  if [ ! -f "$file" ]; then
    echo "shift: $file is missing (make stitch-eu stitch-top writes it)"
    echo "SHIFT FAIL"
    exit 1
  fi
done
if ! ls "$kit"/asap7sc7p5t_*.v > /dev/null 2>&1; then
  echo "shift: no cell models in $kit"
  echo "SHIFT FAIL"
  exit 1
fi
echo "shift: top netlist $top_netlist"
echo "shift: partition netlist $eu_netlist"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Build the cell models for all three threshold flavours
# The kit ships only the regular flavour, so the others are renamed copies,
# and each primitive is kept once. Fill and tap cells are empty modules, in
# every flavour, since the final netlists hold them. Each register and latch
# output gets 50 ps, its clock-to-output, because the clock tree's buffers
# have no delay here, and without it a register behind more of them would
# take its neighbour's new value in the same edge.
cells="$build/cells.v"
for flavour in R L SL; do
  for file in "$kit"/asap7sc7p5t_*.v "$kit/empty.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
  done
done | awk '
  /^primitive / { name = $2; sub(/[[:space:](].*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { print }
  /^endprimitive/ { skip = 0 }
' | sed -E 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1assign #0.05 \2 = \3;/' > "$cells"
echo "shift: cell models in $cells"

# Write the chain table
awk -f tests/shift/chains.awk "$eu_chains" "$top_chains" > "$build/chains.svh"
grep -E "LONGEST =|CHANNEL_LENGTH" "$build/chains.svh" | sed 's/^/shift: /'

# List the sources
files="$build/files.f"
{
  echo "+incdir+$build"
  echo "$cells"
  echo "$root/tb/models/fakeram_256x128.sv"
  case $eu_netlist in /*) echo "$eu_netlist" ;; *) echo "$root/$eu_netlist" ;; esac
  case $top_netlist in /*) echo "$top_netlist" ;; *) echo "$root/$top_netlist" ;; esac
  echo "$root/tests/shift/shift_tb.sv"
} > "$files"

# Run the bench
echo "shift: simulating, log in $build/run.log"
start=$(date +%s)
status=0
"$simulate" "$files" shift_tb "$build" "$@" > "$build/run.log" 2>&1 &
simulator=$!
tail -n +1 -f "$build/run.log" --pid=$simulator | grep --line-buffered -E "^(shift|simulate):|[Ee]rror" || true
wait $simulator || status=$?
finish=$(date +%s)
echo "shift: simulation took $((finish - start)) s"

if [ "$status" -ne 0 ]; then
  echo "shift: simulator exit $status, see $build/run.log"
  echo "SHIFT FAIL"
  exit 1
fi
if ! grep -qx "SHIFT PASS" "$build/run.log"; then
  echo "shift: the bench did not pass, see $build/run.log"
  echo "SHIFT FAIL"
  exit 1
fi
echo "SHIFT PASS"
