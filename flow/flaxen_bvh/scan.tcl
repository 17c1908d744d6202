# chains 0 to 15 run through the lanes, in lane order
set lane_chains {}
foreach lane [sort_by_name [find_instances bvh_lane]] first {0 4 8 12} {
  dict set lane_chains [$lane getName] [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]]
}

# chain numbers by clock domain
set chain_plan {clk {16 17 18 19} ring_clk {20}}
