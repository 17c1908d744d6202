#!/bin/sh
# Sequential equivalence of the packer's lane list before and after the
# change that forms each entry's write for both pop cases: the list of commit
# 9b77ab7 against that of commit 55bf469, by Yosys equiv_make, equiv_simple
# and equiv_induct. (The list's later registered top entry differs on an empty
# list, which nobody reads; tests/rtl_change/list_top proves it.) With BAD=1 the new list is first broken (an entry written one
# place off when popped), and the proof must then fail.
# Usage: tests/rtl_change/list_equiv.sh [work folder]
set -e
cd "$(dirname "$0")/../.."
work=${1:-build/checks/list_equiv}
mkdir -p "$work"
git show 55bf469:rtl/top/bvh_packer_list.sv | sed 's/module bvh_packer_list/module list_old/' > "$work/list_old.sv"
git show 9b77ab7:rtl/top/bvh_packer_list.sv | sed 's/module bvh_packer_list/module list_new/' > "$work/list_new.sv"
if [ "${BAD:-0}" = 1 ]; then
  sed -i "s/offset_pop = BITS'(e) - top;/offset_pop = BITS'(e) - top + BITS'(1);/" "$work/list_new.sv"
  grep -q "top + BITS'(1);" "$work/list_new.sv" || { echo "LIST EQUIV ERROR: the break was not applied"; exit 1; }
fi
if yosys -l "$work/yosys.log" -q -p "read_slang $work/list_old.sv $work/list_new.sv --top list_old --top list_new; \
    proc; opt_clean; memory -nomap; memory_map; opt -fast; async2sync; \
    equiv_make list_old list_new equiv; hierarchy -top equiv; \
    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null 2>&1 \
   && grep -q "Equivalence successfully proven" "$work/yosys.log"; then
  echo "LIST EQUIV PASS"
else
  grep -m3 "unproven\|ERROR" "$work/yosys.log" || true
  echo "LIST EQUIV FAIL"
  exit 1
fi
