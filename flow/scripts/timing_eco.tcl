source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 5_2_route

# timing with the built tree and parasitics extracted from the routed wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_2_route spef

# Repair changes only the nets it touches. Cells already placed are locked,
# so that only new and resized cells move when legalised, and the wires of
# every net on a new or resized cell are taken up and routed again.
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -repair_tns 100
detailed_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $changed new or resized cells"
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/5_3_eco.antenna.rpt

save_stage 5_3_eco
