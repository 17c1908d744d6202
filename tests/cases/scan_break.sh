#!/bin/sh
# usage: scan_break.sh NETLIST BROKEN_NETLIST
# leaves the scan input of the first flip-flop in the netlist open
sed "0,/\.SI([^)]*)/s//.SI()/" "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "scan_break: no scan input in $1"
  exit 1
fi
