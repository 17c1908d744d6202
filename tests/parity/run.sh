#!/bin/bash
# usage: run.sh OUTPUT_DIR RTL_DIR [LANE_NETLIST]
# With a netlist, the four lanes are that netlist under the top of RTL_DIR.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
rtl=$(realpath "$2")
netlist=${3:+$(realpath "$3")}
jobs=${JOBS:-2}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

tools="verilator python3"
if [ -n "$netlist" ]; then
  tools="$tools yosys"
fi
for tool in $tools; do
  if ! command -v $tool > /dev/null; then
    echo "parity: $tool not found"
    exit 1
  fi
done
for file in "$rtl/common/bvh_pkg.sv" "$rtl/top/flaxen_bvh.sv" $netlist; do
  if [ ! -f "$file" ]; then
    echo "parity: no $file"
    exit 1
  fi
done
cd "$root"

cases=(
  pack_field0 pack_field1 pack_field2 pack_field3 pack_parity pack_double pack_spare
  refit_field0 refit_field1 refit_field2 refit_field3 refit_parity refit_double refit_forwarded
  prior_error prior_error_lane1 lane1_pack lane2_pack lane3_pack lane1_refit lane2_refit lane3_refit
  writes_pairs_16 writes_random_2048_a
)
runs=(workload equal planar small nonfinite ready_drops reorder busy core_reset ring_reset registers stalls)

# sources: the lane's RTL, or the netlist with its cells from Liberty
sources=("$rtl/common/bvh_pkg.sv")
for file in "$rtl"/common/*.sv; do
  if [ "$file" != "$rtl/common/bvh_pkg.sv" ]; then
    sources+=("$file")
  fi
done
if [ -z "$netlist" ]; then
  sources+=("$rtl"/lane/*.sv)
else
  # The SRAM and the clock gate stay instances, for their own models.
  liberty=""
  for flavor in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for file in "$libraries"/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*; do
        liberty="$liberty read_liberty -ignore_miss_func $file;"
      done
    done
  done
  if ! yosys -q -p "$liberty read_verilog -lib tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v;
      read_verilog $netlist; hierarchy -top bvh_lane; flatten; opt_clean; write_verilog -noattr $out/lane.v" \
      > "$out/lane.log" 2>&1; then
    tail -20 "$out/lane.log"
    echo "parity: the netlist does not flatten"
    exit 1
  fi
  sources+=("$out/lane.v")
fi
sources+=("$rtl"/top/*.sv)
models=(tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v tb/models/ICGx1_ASAP7_75t_R.v)
benches=(tb/bvh_tb_l2.sv tb/bvh_tb_ring.sv)

# $1 top, $2 folder, then extra options
compile() {
  local top=$1 folder=$2
  shift 2
  rm -rf "$out/$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module $top --Mdir "$out/$folder" -o $top "$@" > "$out/$folder.compile.log" 2>&1; then
    grep -E "%Error" "$out/$folder.compile.log" | head -20
    echo "parity: $top does not compile"
    return 1
  fi
}

start=$SECONDS
status=0
passed=0
failed=0

# one line a case, from the run's own verdict
verdict() {
  local name=$1 log=$2
  if ! grep -q "BENCH FAIL" "$log" && [ "$(grep -v '^- ' "$log" | tail -1)" == "BENCH PASS" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    reason=$(grep -m1 -E "BENCH FAIL|%Error|Assertion" "$log" || tail -1 "$log")
    reason=${reason#BENCH FAIL: }
    echo "FAIL $name: ${reason#$name: }"
    failed=$((failed + 1))
  fi
}

# the cases, one of them made here, and the expected node words
rm -rf "$out/cases" && mkdir -p "$out/cases"
cp tests/cases/*.mem tests/cases/*.exp "$out/cases"
if ! python3 tests/parity/make_cases.py "$out/cases" > "$out/cases.log" 2>&1; then
  cat "$out/cases.log"
  echo "parity: no case from tests/parity/make_cases.py"
  exit 1
fi
for name in pairs_16 random_2048_a; do
  if ! python3 model/bvh_model.py "$out/cases/$name.mem" --parity | grep "^word" > "$out/$name.words"; then
    echo "parity: the model gives no words for $name"
    exit 1
  fi
done

if compile parity_tb parity -DPARITY_FLIP "${models[@]}" "${sources[@]}" "${benches[@]}" tests/parity/parity_tb.sv; then
  for name in "${cases[@]}"; do
    words=""
    case $name in
      writes_*) words=+words=$out/${name#writes_}.words ;;
    esac
    timeout 900 "$out/parity/parity_tb" +case=$name +cases="$out/cases" $words +period_ns=1 > "$out/$name.log" 2>&1
    verdict $name "$out/$name.log"
  done
else
  failed=$((failed + ${#cases[@]}))
  status=1
fi

# the top-level testbench as it stands, with the injection left out
if compile flaxen_bvh_tb bench "${models[@]}" "${sources[@]}" "${benches[@]}" tb/flaxen_bvh_tb.sv; then
  for name in "${runs[@]}"; do
    timeout 900 "$out/bench/flaxen_bvh_tb" +test=$name +period_ns=1 > "$out/bench_$name.log" 2>&1
    verdict bench_$name "$out/bench_$name.log"
    grep -h "^FIGURE" "$out/bench_$name.log"
  done
else
  failed=$((failed + ${#runs[@]}))
  status=1
fi

echo "parity: $passed passed, $failed failed, $((SECONDS - start)) s (${netlist:-$rtl})"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ]
