#!/bin/sh
# Proof by k-induction (SymbiYosys, yices) that the lane list's registered top
# entry equals entry[top] whenever the list holds an entry (assertion
# top_is_entry in rtl/top/bvh_packer_list.sv), for any inputs, starting in
# reset and with no pop or spill beyond the entries held. With BAD=1 the
# refill case of the kept top is first removed, and the proof must then fail.
# Usage: tests/rtl_change/list_top/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/list_top}")
rm -rf "$work" && mkdir -p "$work"
cp "$here/list_top.sby" "$here/list_top_formal.sv" "$root/rtl/top/bvh_packer_list.sv" \
  "$root/tests/cases/reset_watch_open.sv" "$work/"
if [ "${BAD:-0}" = 1 ]; then
  sed -i "s/assign keep_entry = refill \&\& top == bottom - BITS'(1) ? refill_entry : top_entry;/assign keep_entry = top_entry;/" \
    "$work/bvh_packer_list.sv"
  grep -q "assign keep_entry = top_entry;" "$work/bvh_packer_list.sv" || { echo "LIST TOP ERROR: the break was not applied"; exit 1; }
fi
cd "$work"
if timeout 1200 sby -f list_top.sby > sby.log 2>&1 && grep -q "DONE (PASS" sby.log; then
  echo "LIST TOP PASS"
else
  grep -m2 "failed assertion\|ERROR\|DONE" sby.log || true
  echo "LIST TOP FAIL"
  exit 1
fi
