#!/bin/sh
# Sequential equivalence of the units whose clock gates were rearranged: the
# distributor, crossbar and packer as the top clocks them now (the root clock
# and the phase flag, which each gate of the unit ANDs into its enable)
# against the same units of commit 1473a94 behind the top's coarse gate, with
# their gates in series. The clock gate is modelled as the latch it is
# (icg_formal.v). Every register and output, and every gated clock that both
# have, is compared, and Yosys proves that for any inputs with scan_en low
# they stay equal once they have been equal for one clock phase
# (equiv_simple, then equiv_induct for the gated clocks). scan_en is held
# low since the context's parent box and the request data load under a
# gate that is open in shift, where the RTL would take their D inputs and
# the netlist takes the scan chain (tests/rtl_change/gate_enables). With BAD=1 the contexts' slot gates
# first lose the coarse enable. The proof must then fail, and a bounded check
# from equal all-zero states (SymbiYosys) shows the cycle in which the two
# differ.
# The units before the change are the RTL of commit 1473a94, kept in before/
# (written by git archive 1473a94 with the three common files and rtl/top),
# so that the proof runs without the repository's history.
# Usage: tests/rtl_change/clock_gates/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/clock_gates}")
rm -rf "$work" && mkdir -p "$work/before" "$work/after"
cd "$root"
cp -r "$here/before/rtl" "$work/before/"
cp -r rtl "$work/after/"
cp "$here/icg_formal.v" "$here/units_before.sv" "$here/units_after.sv" tb/models/fakeram7_64x28.v \
  tests/cases/reset_watch_open.sv "$work/"
if [ "${BAD:-0}" = 1 ]; then
  sed -i "s/(enable \&\& data_write\[s\])/(data_write[s])/" "$work/after/rtl/top/bvh_packer_context.sv"
  grep -q "(data_write\[s\])" "$work/after/rtl/top/bvh_packer_context.sv" \
    || { echo "CLOCK GATES ERROR: the break was not applied"; exit 1; }
fi
cd "$work"

# $1 unit, $2 side, $3 module name in the check, $4 "zero" for equal zero states
read_unit() {
  echo "read_slang --no-implicit-memories $2/rtl/common/bvh_pkg.sv $2/rtl/common/bvh_clock_gate.sv" \
    "$2/rtl/common/bvh_sram_64x28.sv $2/rtl/top/bvh_*.sv icg_formal.v fakeram7_64x28.v reset_watch_open.sv units_$2.sv --top $1"
  cat <<SCRIPT
proc
flatten
delete -port w:scan_en
connect -set scan_en 1'b0
chformal -remove
opt_clean
select -set keep t:\$dff %co:+[Q] w:* %i w:*_clk %u
rename -hide w:* @keep %d
SCRIPT
  if [ "$4" = zero ]; then
    echo "clk2fflogic"
    echo "setundef -zero -init"
  fi
  cat <<SCRIPT
rename $1 $3
design -stash $3
SCRIPT
}

result=0
for unit in distributor_unit crossbar_unit packer_unit; do
  {
    read_unit $unit before gold
    read_unit $unit after gate
    cat <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
clk2fflogic
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
  } > $unit.ys
  if timeout 1800 yosys -q -l $unit.log -s $unit.ys > /dev/null 2>&1 \
     && grep -q "Equivalence successfully proven" $unit.log; then
    echo "$unit: $(grep -m1 "^Found [0-9]* \$equiv cells" $unit.log | cut -d' ' -f2) points equal"
  else
    grep -m3 "Unproven\|ERROR" $unit.log || true
    echo "$unit: not proven"
    result=1
    break
  fi
done

if [ $result = 0 ]; then
  echo "CLOCK GATES PASS"
  exit 0
fi

# bounded search for a difference from equal all-zero states
{
  read_unit $unit before gold zero
  read_unit $unit after gate zero
  cat <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert gold gate miter
hierarchy -top miter
write_rtlil miter.il
SCRIPT
} > miter.ys
cat > difference.sby <<SBY
[options]
mode bmc
depth 6

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
SBY
if yosys -q -l miter.log -s miter.ys > /dev/null 2>&1; then
  timeout 1800 sby -f difference.sby > sby.log 2>&1 || true
  grep -m2 "failed assertion\|ERROR\|DONE" sby.log || true
fi
echo "CLOCK GATES FAIL"
exit 1
