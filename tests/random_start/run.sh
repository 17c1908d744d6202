#!/usr/bin/env bash
# The top-level testbench on the RTL from random starts, with the design's
# checks on from the first edge: every register, memory and uninitialised
# bench variable starts at random (Verilator's +verilator+rand+reset+2 with
# seeds 1 to 4) or at all ones (+verilator+rand+reset+1), and the bench holds
# both resets from the first edge as at a power-on. Each of the bench's
# twelve tests runs from each start, 60 runs in all; every run must end in
# BENCH PASS with no failed assertion or error.
# usage: run.sh OUTPUT_DIR [WATCH_FILE]
# WATCH_FILE replaces rtl/common/bvh_reset_watch.sv (the bad input:
# tests/cases/reset_watch_open.sv).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
watch=${2:+$(realpath "$2")}
name=watch
if [ -n "$watch" ]; then
  name=$(basename "${watch%.*}")
fi
jobs=${THREADS:-4}

if ! command -v verilator > /dev/null; then
  echo "random-start: verilator not found"
  exit 1
fi
cd "$root"

sources=(rtl/common/bvh_pkg.sv)
for file in rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv; do
  case "$file" in
    rtl/common/bvh_pkg.sv) ;;
    rtl/common/bvh_reset_watch.sv) sources+=("${watch:-$file}") ;;
    *) sources+=("$file") ;;
  esac
done

work="$out/$name"
rm -rf "$work" && mkdir -p "$work"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module flaxen_bvh_tb \
    -Mdir "$work/obj" -o bench "${sources[@]}" tb/models/*.v tb/bvh_tb_*.sv tb/flaxen_bvh_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "random-start: $name does not build"
  exit 1
fi

tests=(workload equal planar small nonfinite ready_drops reorder busy core_reset ring_reset registers stalls)
starts=("seed1:+verilator+rand+reset+2 +verilator+seed+1" "seed2:+verilator+rand+reset+2 +verilator+seed+2"
        "seed3:+verilator+rand+reset+2 +verilator+seed+3" "seed4:+verilator+rand+reset+2 +verilator+seed+4"
        "ones:+verilator+rand+reset+1")
list="$work/runs.txt"
: > "$list"
for test in "${tests[@]}"; do
  for start in "${starts[@]}"; do
    echo "$test.${start%%:*} +test=$test +period_ns=1 ${start#*:}" >> "$list"
  done
done

# one line a run: NAME PLUSARGS...; each run has its own log and a time-out
export work
xargs -P "$jobs" -L 1 bash -c 'run=$0; timeout 120 "$work/obj/bench" "$@" > "$work/$run.log" 2>&1; echo $? > "$work/$run.status"' \
  < "$list"

failed=0
total=0
while read -r run _; do
  total=$((total + 1))
  log="$work/$run.log"
  status=$(cat "$work/$run.status" 2>/dev/null || echo missing)
  # the bench's last line; Verilator's own closing lines start with "- "
  last=$(grep -v "^- " "$log" 2>/dev/null | tail -1 || true)
  if [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] \
      || grep -q -E "Assertion failed|BENCH FAIL|%Error" "$log"; then
    failed=$((failed + 1))
    echo "$run: exit $status: $(grep -m1 -E "Assertion failed|BENCH FAIL|%Error" "$log" || echo "$last")"
  fi
done < "$list"

if [ "$failed" -eq 0 ]; then
  echo "RANDOM-START PASS: $total runs"
else
  echo "RANDOM-START FAIL: $failed of $total runs"
  exit 1
fi
