#!/bin/bash
# usage: run.sh OUTPUT_DIR [BUILD_DIR] [LANE_DIR]
# LANE_DIR holds the lane's netlist and parasitics, BUILD_DIR/bvh_lane by
# default (the parity ECO's lane lies in a folder of its own)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
build=$(realpath "${2:-$root/build}")
lane=$(realpath "${3:-$build/bvh_lane}")

for file in $lane/6_final.v $lane/6_final.spef $build/flaxen_bvh/6_final.v $build/flaxen_bvh/6_final.spef; do
  if [ ! -f "$file" ]; then
    echo "FLAT FAIL: no $file"
    exit 1
  fi
done

status=0
for mode in func shift; do
  for corner in slow fast; do
    mkdir -p "$out/$mode/$corner"
    if ! BUILD=$build LANE_DIR=$lane MODE=$mode CORNER=$corner OUT=$out/$mode/$corner timeout 3600 \
        sta -no_init -exit -threads 4 "$root/tests/flat_timing/flat_timing.tcl" > "$out/$mode/$corner/sta.log" 2>&1; then
      tail -5 "$out/$mode/$corner/sta.log"
      echo "FLAT FAIL: $mode $corner did not finish"
      status=1
      continue
    fi
    line=$(grep "^FLAT $mode $corner" "$out/$mode/$corner/sta.log")
    if [ -z "$line" ]; then
      echo "FLAT FAIL: $mode $corner gave no result"
      status=1
      continue
    fi
    echo "$line"
    worst=$(echo "$line" | awk '{print $6}')
    if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "FLAT PASS"
else
  echo "FLAT FAIL"
fi
exit $status
