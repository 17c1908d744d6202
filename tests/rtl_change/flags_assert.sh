#!/bin/sh
# The packer's registered flags nothing_growing and single_growing stand for
# the sum of the growing nodes in flight (commit 9b77ab7); two assertions in
# bvh_packer compare them with the sum every cycle. This builds the top bench
# in Verilator with assertions on and runs the workload, which must end in
# BENCH PASS with no assertion failure. With BAD=1 the update of
# single_growing is first broken, and the run must then stop on the assertion.
# Usage: tests/rtl_change/flags_assert.sh [work folder]
set -e
cd "$(dirname "$0")/../.."
work=$(realpath -m "${1:-build/checks/flags_assert}")
rm -rf "$work/src" && mkdir -p "$work/src"
cp -r rtl tb "$work/src/"
if [ "${BAD:-0}" = 1 ]; then
  sed -i "s/single_growing <= any_growing_pop ? settle_total == 5'd0/single_growing <= any_growing_pop ? settle_total == 5'd1/" \
    "$work/src/rtl/top/bvh_packer.sv"
  grep -q "any_growing_pop ? settle_total == 5'd1" "$work/src/rtl/top/bvh_packer.sv" \
    || { echo "FLAGS ASSERT ERROR: the break was not applied"; exit 1; }
fi
cases=$(pwd)/tests/cases
cd "$work/src"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module flaxen_bvh_tb \
  -Mdir "$work/obj" -o sim rtl/common/bvh_pkg.sv rtl/common/bvh_clock_gate.sv rtl/common/bvh_sram_256x128.sv \
  rtl/common/bvh_sram_64x28.sv rtl/common/bvh_sync.sv rtl/common/bvh_reset_watch.sv rtl/lane/*.sv rtl/top/*.sv tb/models/*.v tb/bvh_tb_*.sv \
  tb/flaxen_bvh_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FLAGS ASSERT FAIL: no build"; exit 1; }
"$work/obj/sim" +test=workload +cases="$cases" > "$work/workload.log" 2>&1 || true
if grep -q "BENCH PASS" "$work/workload.log" && ! grep -q "Assertion failed" "$work/workload.log"; then
  echo "FLAGS ASSERT PASS"
else
  grep -m2 "Assertion failed\|BENCH FAIL" "$work/workload.log" || true
  echo "FLAGS ASSERT FAIL"
  exit 1
fi
