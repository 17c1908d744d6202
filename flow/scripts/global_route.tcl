source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 4_cts

# repair with the built tree, and port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/5_1_grt.congestion.rpt -congestion_iterations 100 -verbose

# timing on routed estimates
estimate_parasitics -global_routing
# margins, since slews grow once the wires are extracted (sign-off run 17
# read 44 pins over the limit on the routed lane)
if {$route_scan_enable_repair} {
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 15 -cap_margin 10
if {$route_scan_enable_repair} {
  set_case_analysis 0 [get_ports scan_en]
}
if {[llength $routed_setup_repair]} {
  repair_timing -setup {*}$routed_setup_repair
}
if {$routed_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}

# repairs moved cells, so the routes of their nets are redone
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/5_1_grt.incremental.rpt

repair_antennas -iterations 5
check_antennas

report_stage 5_1_grt global_routing
save_stage 5_1_grt
