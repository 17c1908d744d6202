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

number='-?[0-9]+\.[0-9]'
count='[0-9]+'
sections="setup hold parasitics constraints registers gated done"

status=0
for mode in func shift; do
  for corner in slow fast; do
    session="$mode $corner"
    log=$out/$mode/$corner/sta.log
    mkdir -p "$out/$mode/$corner"
    BUILD=$build LANE_DIR=$lane MODE=$mode CORNER=$corner OUT=$out/$mode/$corner timeout 3600 \
      sta -no_init -exit -threads 4 "$root/tests/flat_timing/flat_timing.tcl" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
      tail -5 "$log"
      if [ $code -eq 124 ]; then
        echo "FLAT FAIL: $session timed out"
      else
        echo "FLAT FAIL: $session did not finish (exit $code)"
      fi
      status=1
      continue
    fi

    declare -A seen=()
    while read -r line; do
      echo "$line"
      section=""
      fault=""
      if [[ $line =~ ^FLAT\ $session\ (setup|hold)\ worst\ ($number)\ ps\ total\ ($number)\ ps$ ]]; then
        section=${BASH_REMATCH[1]}
        if awk -v w="${BASH_REMATCH[2]}" 'BEGIN { exit !(w < 0) }'; then
          fault="$section missed by ${BASH_REMATCH[2]#-} ps"
        fi
      elif [[ $line =~ ^FLAT\ $session\ parasitics\ unannotated\ ($count)\ partial\ ($count)\ unloaded\ ($count)$ ]]; then
        section=parasitics
        if [ "${BASH_REMATCH[1]}" -ne 0 ] || [ "${BASH_REMATCH[2]}" -ne 0 ]; then
          fault="nets without parasitics (annotation.rpt)"
        fi
      elif [[ $line =~ ^FLAT\ $session\ constraints\ unconstrained\ ($count)\ other\ ($count)$ ]]; then
        section=constraints
        if [ "${BASH_REMATCH[1]}" -ne 0 ]; then
          fault="unconstrained endpoints (check_setup.rpt)"
        elif [ "${BASH_REMATCH[2]}" -ne 0 ]; then
          fault="check_setup warnings (check_setup.rpt)"
        fi
      elif [[ $line =~ ^FLAT\ $session\ registers\ ($count)\ clocked\ ($count)$ ]]; then
        section=registers
        if [ "${BASH_REMATCH[1]}" -ne "${BASH_REMATCH[2]}" ] || [ "${BASH_REMATCH[1]}" -eq 0 ]; then
          fault="registers without their clock edge (registers.rpt)"
        fi
      elif [[ $line =~ ^FLAT\ $session\ gated\ registers\ ($count)\ clocked\ ($count)\ gates\ ($count)$ ]]; then
        section=gated
        if [ "${BASH_REMATCH[1]}" -ne "${BASH_REMATCH[2]}" ]; then
          fault="registers behind clock gates without their clock edge (registers.rpt)"
        fi
      elif [[ $line == "FLAT $session done" ]]; then
        section=done
      else
        fault="unreadable line"
      fi
      if [ -n "$section" ]; then
        if [ -n "${seen[$section]:-}" ]; then
          fault="$section given twice"
        fi
        seen[$section]=1
      fi
      if [ -n "$fault" ]; then
        echo "FLAT FAIL: $session: $fault"
        status=1
      fi
    done < <(grep "^FLAT" "$log")

    for section in $sections; do
      if [ -z "${seen[$section]:-}" ]; then
        echo "FLAT FAIL: $session gave no $section result"
        status=1
      fi
    done
    unset seen
  done
done

if [ $status -eq 0 ]; then
  echo "FLAT PASS"
else
  echo "FLAT FAIL"
fi
exit $status
