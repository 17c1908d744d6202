#!/bin/sh
# Proof by k-induction (SymbiYosys, yices) that the packer's pack accounting
# (rtl/top/bvh_packer_load.sv: the load, the registered room flags, the
# growing nodes in flight and the flags of none and one in flight) equals the
# single-register accounting that it replaced, for any inputs with at most
# one pop or continuation a cycle and reservations of 0 to 4, starting in
# reset; the assertion room_is_load is proved with it. With BAD=1 a
# continuation's room flags are first taken one step short, and the proof
# must then fail.
# Usage: tests/rtl_change/load_room/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/load_room}")
rm -rf "$work" && mkdir -p "$work"
cp "$here/load_room.sby" "$here/load_room_formal.sv" "$root/rtl/top/bvh_packer_load.sv" \
  "$root/tests/cases/reset_watch_open.sv" "$work/"
if [ "${BAD:-0}" = 1 ]; then
  sed -i "s/room_after\[resume_reserve\[3 \* c +: 3\] + 3'd1\]/room_after[resume_reserve[3 * c +: 3]]/" "$work/bvh_packer_load.sv"
  grep -q "room_after\[resume_reserve\[3 \* c +: 3\]\]" "$work/bvh_packer_load.sv" \
    || { echo "LOAD ROOM ERROR: the break was not applied"; exit 1; }
fi
cd "$work"
if timeout 1200 sby -f load_room.sby > sby.log 2>&1 && grep -q "DONE (PASS" sby.log; then
  echo "LOAD ROOM PASS"
else
  grep -m2 "failed assertion\|ERROR\|DONE" sby.log || true
  echo "LOAD ROOM FAIL"
  exit 1
fi
