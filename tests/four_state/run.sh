#!/bin/bash
# usage: run.sh OUTPUT_DIR [DEFINES_FILE]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
defines=${2:+$(realpath "$2")}
name=reset
if [ -n "$defines" ]; then
  name=$(basename "${defines%.*}")
fi
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "four-state: $tool not found"
    exit 1
  fi
done
cd "$root"

sources=(rtl/common/bvh_pkg.sv)
for file in rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv; do
  if [ "$file" != rtl/common/bvh_pkg.sv ]; then
    sources+=("$file")
  fi
done

rm -f "$out/$name.vvp" "$out/$name.log"
if ! iverilog -g2012 -o "$out/$name.vvp" -s reset_tb $defines tests/four_state/reset_tb.sv "${sources[@]}" \
    tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/$name.compile.log" 2>&1; then
  grep -v "sorry" "$out/$name.compile.log" | tail -20
  echo "four-state: $name does not compile"
  exit 1
fi

timeout 1800 vvp -n "$out/$name.vvp" +cases=tests/cases > "$out/$name.log" 2>&1 || true
result=$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/$name.log" || true)
if [ -z "$result" ]; then
  tail -20 "$out/$name.log"
  echo "four-state: no result in $out/$name.log"
  exit 1
fi
grep -E "^(unknown|error|build done)" "$out/$name.log" | head -12 || true
echo "$result"
echo "four-state $name: $SECONDS s"
[[ $result == "FOUR-STATE PASS"* ]]
