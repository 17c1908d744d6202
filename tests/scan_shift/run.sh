#!/bin/bash
# usage: run.sh OUTPUT_DIR DATABASE [NETLIST_EDIT]
# The top also needs the lane's database in LANE_DATABASE.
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

design=bvh_lane
lane_database=""
if [ -n "${LANE_DATABASE:-}" ]; then
  design=flaxen_bvh
  lane_database=$(realpath "$LANE_DATABASE")
fi

for tool in openroad iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "scan-shift: $tool not found"
    exit 1
  fi
done
for file in "$database" $lane_database; do
  if [ ! -f "$file" ]; then
    echo "scan-shift: no database $file"
    exit 1
  fi
done
cd "$root"

# netlists and chains, the lane's first for the top
trace() {
  if ! DESIGN=$1 DATABASE=$2 NETLIST=$out/$1.v CHAIN_FILE=$out/$1.chains LANE_CHAIN_FILE=${3:-} \
      openroad -exit -no_init tests/scan_shift/chains.tcl > "$out/$1.chains.log" 2>&1; then
    grep -E "^(port|net|chain|Error|\[ERROR)" "$out/$1.chains.log" | tail -20
    echo "scan-shift: no netlist or chains from $2"
    exit 1
  fi
}

rm -f "$out"/*.chains
if [ -n "$lane_database" ]; then
  trace bvh_lane "$lane_database"
fi
trace $design "$database" ${lane_database:+$out/bvh_lane.chains}

netlist=$out/$design.v
if [ -n "$edit" ]; then
  "$edit" "$netlist" "$out/$name.v"
  netlist=$out/$name.v
fi
netlists=$netlist
if [ -n "$lane_database" ]; then
  netlists="$out/bvh_lane.v $netlist"
fi

# The kit has Verilog models of RVT cells only, and the other flavours have
# the same function.
cat $netlists | sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' > "$out/$name.sim.v"

# Flop outputs get 20 ps, so that a flop whose clock passes more buffers or
# gates than its neighbour's, each a zero-delay step, never takes the value
# that the neighbour has just shifted in. The gates that only feed timing
# checks are left out, which saves a quarter of the run time.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  | awk '/Additional timing gates/ { skip = 1 } /^\tspecify/ { skip = 0 } !skip' > "$out/sequential.v"

rm -f "$out/$name.vvp" "$out/$name.log"
start=$SECONDS
if ! iverilog -g2012 -o "$out/$name.vvp" -s ${design}_shift_tb tests/scan_shift/${design}_shift_tb.sv \
    tests/scan_shift/shift_check.sv "$out/sequential.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/empty.v" \
    tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v "$out/$name.sim.v" > "$out/$name.compile.log" 2>&1; then
  grep -v "sorry" "$out/$name.compile.log" | tail -20
  echo "scan-shift: $name does not compile"
  exit 1
fi
echo "scan-shift $name: compiled in $((SECONDS - start)) s"

start=$SECONDS
timeout 3600 vvp -n "$out/$name.vvp" +chains="$out/$design.chains" > "$out/$name.log" 2>&1 || true
if ! grep -qE "^SCAN-SHIFT (PASS|FAIL)" "$out/$name.log"; then
  tail -20 "$out/$name.log"
  echo "scan-shift: no result in $out/$name.log"
  exit 1
fi
grep -E "^(chain|SCAN-SHIFT)" "$out/$name.log"
echo "scan-shift $name: simulated in $((SECONDS - start)) s, $SECONDS s in all"
grep -q "^SCAN-SHIFT PASS" "$out/$name.log"
