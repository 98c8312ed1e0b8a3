#!/bin/sh
# Compiled simulation of a netlist bench
# usage: tools/simulate_netlist.sh FILE_LIST TOP BUILD_DIR [PLUSARG...]
# The four-state run managed about 1,000 shift cycles in three minutes, an
# hour for the shift bench, so netlist benches are compiled to two states
# with random start values in place of unknowns.
set -eu
files=$1
top=$2
build=$3
shift 3
echo "simulate: building $top in $build/obj"
poppy verilate --binary --timing -j 3 -O1 --top-module "$top" -f "$files" --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  echo "simulate: build failed, see $build/build.log"
  exit 1
}
echo "simulate: running $top"
exec stdbuf -oL "$build/obj/V$top" +verilator+rand+reset+2 +verilator+seed+1 "$@"
