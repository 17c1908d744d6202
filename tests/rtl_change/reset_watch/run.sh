#!/bin/sh
# Sequential equivalence of the units whose assertions now wait for the reset
# watch (commit 251e023) against the same units before it: the lane's refit
# (with its slots, leaf reader and queues), the control, the fabric interface
# and the packer (with its lane lists and pack accounting). Assertions are
# removed on both sides, as synthesis removes them, and Yosys proves every
# register and output equal (equiv_struct, equiv_simple, then equiv_induct), with the clock
# gate modelled as its latch (tests/rtl_change/clock_gates/icg_formal.v).
# With BAD=1 a refit slot's write budget first loses its update, and the
# refit proof must then fail.
# before/ holds the nine files as they stood before the change, written by
# "git show efcf9e0:PATH > before/PATH".
# Usage: tests/rtl_change/reset_watch/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/reset_watch}")
rm -rf "$work" && mkdir -p "$work/before/rtl" "$work/after/rtl"
cd "$root"
cp -r rtl/common rtl/lane rtl/top "$work/before/rtl/"
rm "$work/before/rtl/common/bvh_reset_watch.sv"
cp -r "$here/before/rtl" "$work/before/"
cp -r rtl/common rtl/lane rtl/top "$work/after/rtl/"
cp "$here/../clock_gates/icg_formal.v" tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v "$work/"

if [ "${BAD:-0}" = 1 ]; then
  slot="$work/after/rtl/lane/bvh_refit_slot.sv"
  sed -i "s/write_budget <= write_next;/write_budget <= write_base;/" "$slot"
  grep -q "write_budget <= write_base;" "$slot" || { echo "RESET WATCH ERROR: the break was not applied"; exit 1; }
fi
cd "$work"

# $1 module, $2 side, $3 name in the check
read_module() {
  sources="$2/rtl/common/bvh_pkg.sv $(ls $2/rtl/common/*.sv $2/rtl/lane/*.sv $2/rtl/top/*.sv | grep -v bvh_pkg.sv | tr '\n' ' ')"
  echo "read_slang --no-implicit-memories --ignore-assertions $sources icg_formal.v fakeram_256x128.v fakeram7_64x28.v --top $1"
  cat <<SCRIPT
proc
flatten
chformal -remove
opt_clean
rename $1 $3
design -stash $3
SCRIPT
}

failed=""
for module in bvh_refit bvh_control bvh_fabric_if bvh_packer; do
  {
    read_module $module before gold
    read_module $module after gate
    cat <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct -icells
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
  } > $module.ys
  if timeout 3600 yosys -q -l $module.log -s $module.ys > /dev/null 2>&1 \
     && grep -q "Equivalence successfully proven" $module.log; then
    echo "$module: $(grep -m1 "^Found [0-9]* \$equiv cells" $module.log | cut -d' ' -f2) points equal"
  else
    grep -m3 "Unproven\|ERROR" $module.log || true
    echo "$module: not proven"
    failed="$failed $module"
  fi
done

if [ -z "$failed" ]; then
  echo "RESET WATCH PASS"
else
  echo "RESET WATCH FAIL:$failed"
  exit 1
fi
