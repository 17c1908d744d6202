#!/bin/sh
# Proof by k-induction (SymbiYosys, yices) that the control's phase flags
# (rtl/top/bvh_control.sv: load_q, hist_q, queue_q and pack_q, registers of
# their own since they open the units' clock gates) equal the decode of its
# phase register in every cycle after reset, for any inputs: the assertion
# flags_are_phase. With BAD=1 the pack flag is first set by the reset, and
# the proof must then fail.
# Usage: tests/rtl_change/phase_flags/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/phase_flags}")
rm -rf "$work" && mkdir -p "$work"
cp "$here/phase_flags.sby" "$here/phase_flags_formal.sv" "$root/rtl/common/bvh_pkg.sv" \
  "$root/rtl/common/bvh_clock_gate.sv" "$root/rtl/top/bvh_control.sv" "$here/icg_formal.v" \
  "$root/tests/cases/reset_watch_open.sv" "$work/"
if [ "${BAD:-0}" = 1 ]; then
  sed -i "s/pack_q <= 1'b0;/pack_q <= 1'b1;/" "$work/bvh_control.sv"
  grep -q "pack_q <= 1'b1;" "$work/bvh_control.sv" \
    || { echo "PHASE FLAGS ERROR: the break was not applied"; exit 1; }
fi
cd "$work"
if timeout 1200 sby -f phase_flags.sby > sby.log 2>&1 && grep -q "DONE (PASS" sby.log; then
  echo "PHASE FLAGS PASS"
else
  grep -m2 "failed assertion\|ERROR\|DONE" sby.log || true
  echo "PHASE FLAGS FAIL"
  exit 1
fi
