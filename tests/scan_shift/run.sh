#!/bin/bash
# usage: run.sh OUTPUT_DIR DATABASE [NETLIST_EDIT]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
database=$(realpath "$2")
edit=${3:+$(realpath "$3")}
name=shift
if [ -n "$edit" ]; then
  name=$(basename "${edit%.*}")
fi
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for tool in openroad iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "scan-shift: $tool not found"
    exit 1
  fi
done
if [ ! -f "$database" ]; then
  echo "scan-shift: no database $database"
  exit 1
fi
cd "$root"

# netlist and chains
if ! DATABASE=$database NETLIST=$out/bvh_lane.v CHAIN_FILE=$out/chains.txt \
    openroad -exit -no_init tests/scan_shift/chains.tcl > "$out/chains.log" 2>&1; then
  grep -E "^(port|net|chain|Error|\[ERROR)" "$out/chains.log" | tail -20
  echo "scan-shift: no netlist or chains from $database"
  exit 1
fi

netlist=$out/bvh_lane.v
if [ -n "$edit" ]; then
  "$edit" "$netlist" "$out/$name.v"
  netlist=$out/$name.v
fi

# The kit has Verilog models of RVT cells only, and the other flavours have
# the same function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/$name.sim.v"

# Flop outputs get 20 ps, so that a flop whose clock passes more buffers or
# gates than its neighbour's, each a zero-delay step, never takes the value
# that the neighbour has just shifted in. The gates that only feed timing
# checks are left out, which saves a quarter of the run time.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  | awk '/Additional timing gates/ { skip = 1 } /^\tspecify/ { skip = 0 } !skip' > "$out/sequential.v"

rm -f "$out/$name.vvp" "$out/$name.log"
if ! iverilog -g2012 -o "$out/$name.vvp" -s shift_tb tests/scan_shift/shift_tb.sv "$out/sequential.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
    tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v "$out/$name.sim.v" > "$out/$name.compile.log" 2>&1; then
  grep -v "sorry" "$out/$name.compile.log" | tail -20
  echo "scan-shift: $name does not compile"
  exit 1
fi

timeout 3600 vvp -n "$out/$name.vvp" +chains="$out/chains.txt" > "$out/$name.log" 2>&1 || true
if ! grep -qE "^SCAN-SHIFT (PASS|FAIL)" "$out/$name.log"; then
  tail -20 "$out/$name.log"
  echo "scan-shift: no result in $out/$name.log"
  exit 1
fi
grep -E "^(chain|SCAN-SHIFT)" "$out/$name.log"
echo "scan-shift $name: $SECONDS s"
grep -q "^SCAN-SHIFT PASS" "$out/$name.log"
