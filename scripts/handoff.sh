#!/usr/bin/env bash
# Hand-off views of both levels

set -uo pipefail
: "${BUILD:?}" "${HANDOFF:?}" "${PNR:?}" "${PYTHON:?}" "${IR_MAPS:?}"
cd "$(dirname "$0")/.."

rm -rf "$HANDOFF"
mkdir -p "$HANDOFF/logs"
sources=$HANDOFF/logs/sources.txt
: > "$sources"
failed=""

# Copy one file and note where it came from
take() {
  local from=$1 to=$2 origin=${3:-$1}
  if [ ! -f "$from" ]; then
    echo "== handoff: missing $from"
    failed="$failed $(basename "$to")"
    return 1
  fi
  cp "$from" "$HANDOFF/$to" && printf '%s\t%s\n' "$to" "$origin" >> "$sources"
}

for level in eu_partition splitseq; do
  echo "== handoff: $level"
  level_dir=$BUILD/$level
  mkdir -p "$HANDOFF/$level"

  # Layout, abstract and netlist
  take "$level_dir/final.gds" "$level/$level.gds"
  take "$level_dir/views/$level.lef" "$level/$level.lef"
  take "$level_dir/12_final.v" "$level/$level.v"

  # Timing views and parasitics of each corner
  for corner in slow typ fast; do
    take "$level_dir/views/${level}_$corner.lib" "$level/${level}_$corner.lib"
    take "$level_dir/views/${level}_$corner.spef" "$level/${level}_$corner.spef"
  done

  # Constraints of each mode and corner, each read back alone
  # The top times its partitions with their own views of the same corner.
  if [ "$level" = splitseq ]; then
    block_lefs=$BUILD/eu_partition/abstract/eu_partition.lef
    block_clock_pins="u_eu*/clk"
  else
    block_lefs=""
    block_clock_pins=""
  fi
  for mode in func shift capture; do
    for corner in slow typ fast; do
      name=${level}_${mode}_$corner
      if [ "$level" = splitseq ]; then
        block_libs=$BUILD/eu_partition/abstract/eu_partition_$corner.lib
      else
        block_libs=""
      fi
      spef=$HANDOFF/$level/${level}_$corner.spef
      if [ ! -f "$spef" ]; then
        echo "== handoff: $name: no parasitics"
        failed="$failed $name"
        continue
      fi
      export LEVEL=$level MODE=$mode CORNER=$corner DB=$level_dir/12_final.odb SPEF=$spef \
        SDC_FILE=sdc/${level}_$mode.sdc OUT_SDC=$HANDOFF/$level/$name.sdc FIGURES=$HANDOFF/logs/$name.figures \
        BLOCK_LEFS="$block_lefs" BLOCK_LIBS="$block_libs" BLOCK_CLOCK_PINS="$block_clock_pins" SOURCE="${level}/12_final.odb of $HANDOFF_RUN"
      echo "== handoff: $name: writing"
      if ! $PNR scripts/handoff_sdc.tcl > "$HANDOFF/logs/$name.log" 2>&1; then
        tail -n 5 "$HANDOFF/logs/$name.log"
        failed="$failed $name"
        continue
      fi
      printf '%s\t%s\n' "$level/$name.sdc" "$level_dir/12_final.odb + sdc/${level}_$mode.sdc" >> "$sources"
      echo "== handoff: $name: reading back alone"
      if ! $PNR scripts/handoff_sdc_check.tcl > "$HANDOFF/logs/$name.check.log" 2>&1; then
        tail -n 5 "$HANDOFF/logs/$name.check.log"
        failed="$failed $name.check"
        continue
      fi
      grep -E "^(unconstrained|ports|worst)" "$HANDOFF/logs/$name.check.log" | sed 's/^/   /'
    done
  done

  # Pin order
  if $PYTHON scripts/pin_order.py "$level_dir/final.def" "$HANDOFF/$level/${level}_pins.csv"; then
    printf '%s\t%s\n' "$level/${level}_pins.csv" "$level_dir/final.def" >> "$sources"
  else
    failed="$failed ${level}_pins"
  fi

  # IR maps of both modes
  # Functional maps come from sign-off's ir check, shift maps from the shift IR script.
  for mode in func shift; do
    if [ $mode = func ]; then folder=$BUILD/signoff/$level/ir; else folder=$level_dir/shift_ir; fi
    for net in VDD VSS; do
      take "$IR_MAPS/${level}_${mode}_$net.png" "$level/${level}_ir_${mode}_$net.png" "$folder/$net.voltage.csv"
    done
  done
done

# Manifest
$PYTHON scripts/handoff_manifest.py "$HANDOFF" "$sources" --run "$HANDOFF_RUN" --build "$BUILD" \
  || failed="$failed manifest"

if [ -n "$failed" ]; then
  echo "== handoff: FAILED:$failed"
  exit 1
fi
echo "== handoff: views of both levels in $HANDOFF"
