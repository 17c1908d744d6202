name,figure,value
bvh_lane,bench_build_cycles,6934
bvh_lane,bench_conflict_cycles,465
bvh_lane,bench_equal_build_cycles,6441
bvh_lane,bench_reserve_build_cycles,6825
bvh_lane,cell_area_um2,9868.78
bvh_lane,core_area_um2,31319.2
bvh_lane,die_area_um2,31921.4
bvh_lane,excepted_endpoints,0
bvh_lane,exceptions,2
bvh_lane,hold_slack_ns,0.012549
bvh_lane,period_ns,1
bvh_lane,power_mw,55.205
bvh_lane,setup_slack_ns,0.00603
bvh_lane,synth_cells,63317
bvh_lane,timed_endpoints,39090
bvh_lane,wire_length_um,467164
bvh_lane_eco,bench_build_cycles,6934
bvh_lane_eco,bench_conflict_cycles,465
bvh_lane_eco,bench_equal_build_cycles,6441
bvh_lane_eco,bench_reserve_build_cycles,6825
bvh_lane_eco,cell_area_um2,9933.37
bvh_lane_eco,changed_cells_pct,0.577339
bvh_lane_eco,core_area_um2,31319.2
bvh_lane_eco,die_area_um2,31921.4
bvh_lane_eco,excepted_endpoints,0
bvh_lane_eco,exceptions,2
bvh_lane_eco,hold_slack_ns,0.013664
bvh_lane_eco,period_ns,1
bvh_lane_eco,power_mw,55.2454
bvh_lane_eco,setup_slack_ns,0.006409
bvh_lane_eco,synth_cells,62541
bvh_lane_eco,timed_endpoints,39110
bvh_lane_eco,wire_length_um,472997
