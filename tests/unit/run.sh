#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh  Build and run the compensated adder unit testbench
# -----------------------------------------------------------------------------
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${CRE_UNIT_BUILD:-/var/cache/cre/adder}

sources="
  $root/rtl/common/cre_pkg.sv
  $root/rtl/slice/cre_slice_pkg.sv
  $root/rtl/slice/cre_fp_lzc.sv
  $root/rtl/slice/cre_fp_prefix_and.sv
  $root/rtl/slice/cre_fp_increment.sv
  $root/rtl/slice/cre_fp_negate.sv
  $root/rtl/slice/cre_fp_compound_add.sv
  $root/rtl/slice/cre_fp_order.sv
  $root/rtl/slice/cre_fp_align.sv
  $root/rtl/slice/cre_fp_add.sv
  $root/rtl/slice/cre_fp_round.sv
  $root/rtl/slice/cre_fp_normalize.sv
  $root/rtl/slice/cre_fp_delay.sv
  $root/rtl/slice/cre_two_sum.sv
  $root/rtl/slice/cre_fp_update_lane.sv
  $root/rtl/slice/cre_comp_adder.sv
  $root/rtl/top/cre_renorm_lane.sv
  $here/cre_comp_adder_tb.sv"

# Rebuild only when a source is newer than the simulator
binary="$build/cre_comp_adder_tb"
stale=1
if [ -x "$binary" ] && [ -z "$(find $sources "$here/run.sh" -newer "$binary" 2>/dev/null)" ]; then
  stale=0
fi

mkdir -p "$build"
if [ "$stale" -eq 1 ]; then
  verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module cre_comp_adder_tb -Mdir "$build" -o cre_comp_adder_tb \
    -CFLAGS -O1 -j "${CRE_UNIT_JOBS:-0}" $sources > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
fi

status=0
"$binary" +verilator+seed+${CRE_UNIT_SEED:-1} +verilator+quiet > "$build/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e '^\[' -e '^%' -e '^[0-9]* passed, [0-9]* failed$' "$build/run.log" || true

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" || echo "0 passed, 1 failed")
echo "$summary"
case "$summary" in
  *" 0 failed") exit $status ;;
  *) exit 1 ;;
esac
