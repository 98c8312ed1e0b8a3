#!/bin/sh
# Random, merge, partial-write, bank-claim and return runs at merge-buffer depths 4 and 6
#
# The bench may not override parameters, so each depth gets a copy of rtl/
# with the default of MERGE_DEPTH changed.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/merge_depth}
failed=0

for depth in 4 6; do
  dir="$build/depth$depth"
  echo "merge_depth: MERGE_DEPTH $depth in $dir"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"

  # Change the default in every module that declares it
  changed=$(grep -rlE 'parameter +int +MERGE_DEPTH *= *[0-9]+' "$dir/rtl" || true)
  if [ -z "$changed" ]; then
    echo "merge_depth: FAIL (no MERGE_DEPTH default found in rtl/)"
    exit 1
  fi
  for file in $changed; do
    sed -i -E "s/(parameter +int +MERGE_DEPTH *= *)[0-9]+/\1$depth/" "$file"
    echo "merge_depth:   $(grep -hoE 'parameter +int +MERGE_DEPTH *= *[0-9]+' "$file") in ${file#$dir/}"
  done

  # Build the bench
  echo "merge_depth: building"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SYMRSVDWORD -j 4 \
      --top-module splitseq_tb -Mdir "$dir/obj" \
      "$dir"/rtl/lib/*.sv "$dir"/rtl/eu/*.sv "$dir"/rtl/top/*.sv tb/models/*.sv \
      tb/reference_model.sv tb/alu_model.sv tb/data_port_model.sv tb/splitseq_tb.sv \
      > "$dir/build.log" 2>&1; then
    echo "merge_depth: FAIL (build, see $dir/build.log)"
    exit 1
  fi

  # Run
  # The bench cannot read the depth from the design, so it is told with +merge_depth
  for run in "+test=random +seed=1" "+test=random +seed=2" "+test=merge +seed=3" "+test=partial_writes" \
      "+test=partial_rewrite" "+test=bank_claims" "+test=return_restart"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    "$dir/obj/Vsplitseq_tb" $run +merge_depth=$depth +period_ns=1.176 > "$dir/$name.log" 2>&1 || true
    # Skip the simulator's own closing lines
    last=$(grep -v '^- ' "$dir/$name.log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/$name.log"; then
      echo "merge_depth:   $run PASS"
      grep '^FIGURE' "$dir/$name.log" | sed "s/^/merge_depth:     depth $depth /" || true
    else
      echo "merge_depth:   $run FAIL (see $dir/$name.log)"
      grep -m 5 ERROR "$dir/$name.log" || true
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "merge_depth: FAIL"
  exit 1
fi
echo "merge_depth: PASS"
