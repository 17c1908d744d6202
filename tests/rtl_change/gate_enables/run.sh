#!/bin/sh
# Sequential equivalence of the packer context and the fabric interface
# against the same modules before their late gate enables were taken off:
# the context's parent box loads under the unit's gate in place of
# u_parent_gate, and the request data loads behind eight gates on the ready
# term in place of u_request_data_gate. The clock gate is modelled as its
# latch (tests/rtl_change/clock_gates/icg_formal.v). Every register and
# output, and every gated clock that both sides have, is compared by Yosys
# (equiv_simple, then equiv_induct), with scan_en low. In shift an open gate
# loads a flip-flop from its chain and never from its D input, so the hold
# multiplexers that replace the gates are not seen there. With BAD=1 the
# parent box first loses the reset from its load and the request data loses
# candidate_write, so both proofs must fail, and a bounded check from equal
# all-zero states (SymbiYosys) shows the cycle in which each pair differs.
# before/ holds the files as they stood before the change, written by
# "git show 69ee831:PATH > before/PATH" for rtl/common/bvh_pkg.sv,
# rtl/common/bvh_clock_gate.sv, rtl/top/bvh_packer_context.sv and
# rtl/top/bvh_fabric_if.sv (unchanged there since commit eb15ecb).
# Usage: tests/rtl_change/gate_enables/run.sh [work folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/gate_enables}")
rm -rf "$work" && mkdir -p "$work/before" "$work/after/rtl"
cd "$root"
cp -r "$here/before/rtl" "$work/before/"
cp -r rtl/common rtl/top "$work/after/rtl/"
cp "$here/../clock_gates/icg_formal.v" tests/cases/reset_watch_open.sv "$work/"

if [ "${BAD:-0}" = 1 ]; then
  context="$work/after/rtl/top/bvh_packer_context.sv"
  fabric="$work/after/rtl/top/bvh_fabric_if.sv"
  sed -i "s/if (origin_write || !rst_n)/if (origin_write)/" "$context"
  sed -i "s/(candidate_valid \&\& candidate_write) || reset_active/candidate_valid || reset_active/" "$fabric"
  grep -q "if (origin_write)$" "$context" && grep -q "= candidate_valid || reset_active;" "$fabric" \
    || { echo "GATE ENABLES ERROR: the break was not applied"; exit 1; }
fi
cd "$work"

# $1 module, $2 side, $3 name in the check, $4 "zero" for equal zero states
read_module() {
  echo "read_slang --no-implicit-memories $2/rtl/common/bvh_pkg.sv $2/rtl/common/bvh_clock_gate.sv" \
    "icg_formal.v reset_watch_open.sv $2/rtl/top/$1.sv --top $1"
  cat <<SCRIPT
proc
flatten
delete -port w:scan_en
connect -set scan_en 1'b0
chformal -remove
opt_clean
select -set keep t:\$dff %co:+[Q] w:* %i w:*_clk w:*_gclk %u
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

failed=""
for module in bvh_packer_context bvh_fabric_if; do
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
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
  } > $module.ys
  if timeout 1800 yosys -q -l $module.log -s $module.ys > /dev/null 2>&1 \
     && grep -q "Equivalence successfully proven" $module.log; then
    echo "$module: $(grep -m1 "^Found [0-9]* \$equiv cells" $module.log | cut -d' ' -f2) points equal"
  else
    grep -m3 "Unproven\|ERROR" $module.log || true
    echo "$module: not proven"
    failed="$failed $module"
  fi
done

if [ -z "$failed" ]; then
  echo "GATE ENABLES PASS"
  exit 0
fi

# bounded search for a difference from equal all-zero states
for module in $failed; do
  {
    read_module $module before gold zero
    read_module $module after gate zero
    cat <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -make_assert gold gate miter
hierarchy -top miter
write_rtlil $module.miter.il
SCRIPT
  } > $module.miter.ys
  cat > $module.sby <<SBY
[options]
mode bmc
depth 10

[engines]
smtbmc yices

[script]
read_rtlil $module.miter.il
prep -top miter

[files]
$module.miter.il
SBY
  if yosys -q -l $module.miter.log -s $module.miter.ys > /dev/null 2>&1; then
    timeout 1800 sby -f $module.sby > $module.sby.log 2>&1 || true
    echo "$module: $(grep -m2 "failed assertion\|ERROR\|DONE" $module.sby.log | tr '\n' ' ')"
  else
    echo "$module: the miter was not built"
  fi
done
echo "GATE ENABLES FAIL"
exit 1
