#!/bin/sh
# usage: scan_lane_break.sh NETLIST BROKEN_NETLIST
# leaves scan_in[0] of the first lane instance in the top netlist open
awk '
  /^ bvh_lane / { lane = !done }
  lane && /\.scan_in\(\{/ { inside = 1 }
  inside && /\}\)/ { sub(/[^ ({]+\}\)/, "1'"'"'bz})"); inside = 0; lane = 0; done = 1 }
  { print }
' "$1" > "$2"
if cmp -s "$1" "$2"; then
  echo "scan_lane_break: no lane scan input in $1"
  exit 1
fi
