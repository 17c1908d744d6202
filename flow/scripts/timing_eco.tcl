source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 5_2_route

# timing with the built tree and parasitics extracted from the routed wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
exec env STAGE=5_2_route openroad -exit -no_init -threads $::env(THREADS) $project/flow/scripts/extract.tcl \
  > $build/logs/5_2_route.extract.log 2>@1
read_spef $build/5_2_route.spef
report_stage 5_2_route spef

# A level that repairs neither hold nor setup on the routed wires keeps its
# detailed routes as they stand.
if {!$routed_hold_repair && ![llength $routed_setup_repair]} {
  puts "eco: no repair after routing at this level; the detailed routes stand"
} else {

  # Cells already placed are locked, so that only new and resized cells move
  # when legalised.
  set block [ord::get_db_block]
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # Slews and loads on the extracted wires: the routed lane of run 12 had 44
  # pins over the slew limit at sign-off. A margin keeps them off the limit.
  repair_design -slew_margin 10 -cap_margin 10
  # a second hold round reaches paths that the first one left at its limit
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -hold -hold_margin $hold_margin
  # Buffering needs trees from the global routes, which new cells have left
  # incomplete (RSZ-0074), so setup is repaired by sizes and thresholds alone.
  if {[llength $routed_setup_repair]} {
    repair_timing -setup {*}$routed_setup_repair -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }

  # resized cells are unlocked too, since they may now overlap a neighbour
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Detailed routing around the new cells stopped on untouched pins that had
  # lost their access points (DRT-1231), so every signal wire is taken up and
  # routed again along the updated guides.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] new or resized cells"
  # the router clears the little overflow that new cells leave in full tiles
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco.congestion.rpt

  detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $build/5_3_eco.antenna.rpt
}

save_stage 5_3_eco
