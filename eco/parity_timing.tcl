source [file dirname [info script]]/../flow/scripts/open.tcl
source [file dirname [info script]]/../flow/scripts/report.tcl

open_stage 5_2_parity
set block [ord::get_db_block]

# timing on the routed wires, extracted in a session of its own
set ::clock_tree_built 1
read_sdc $::env(SDC)
exec env STAGE=5_2_parity openroad -exit -no_init -threads $::env(THREADS) $project/flow/scripts/extract.tcl \
  > $build/logs/5_2_parity.extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_parity.spef
}
report_stage 5_2_parity spef

# The nets rerouted round the node SRAMs' pins slow paths that the ECO does
# not change (the rebuilt lane's enable of u_node0 by 35.5 ps at SS). They
# are mended by threshold swaps, which keep each cell's footprint. Hold is
# not repaired here: the hold buffers of runs 55 and 56 put scan input
# nets up for routing, one of whose pins then had no access point (DRT-1231),
# and the full reroute that followed left 7 and 11 violations. The margin
# covers the difference between this extraction and sign-off's (2.2 ps on
# the frozen lane).
set eco_setup_margin 10
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_setup_margin -repair_tns 100

set added {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    continue
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $name changed its footprint ([$old getName] to [$new getName])"
    }
    lappend swapped $inst
  }
}
if {[llength [$block getInsts]] - [llength $added] != [dict size $masters]} {
  error "eco: the timing repair removed cells"
}
puts "eco: [llength $swapped] cells swapped to a faster threshold, [llength $added] hold buffers added"

# Only the new buffers are legalised, a site apart from their neighbours: a
# hold buffer that abutted a flip-flop took the last access point of its scan
# input on a scratch copy (DRT-1231), and a full reroute then left 7
# violations.
if {[llength $added]} {
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
}
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend status $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $status {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The pins of a swapped cell need not lie where its old master's did (the
# routed wires of 9 swapped cells left 26 nets open in sign-off), so the
# nets of swapped and new cells are routed again.
set touched {}
foreach inst [concat $added $swapped] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco.congestion.rpt

# A new buffer can take the last access point of a neighbour's pin, and the
# router then stops (DRT-1231 on a scan input next to a hold buffer, on a
# scratch copy). Routing the nets of every cell within 3 um of the new and
# swapped cells again only moved the stop to another pin there, so every
# signal wire is then taken up and routed again along the guides, as the
# frozen flow's timing ECO does.
set route_command [list detailed_route -output_drc $build/5_3_eco.drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch $route_command message]} {
  puts "eco: detailed route stopped ($message), so every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  {*}$route_command
}
check_antennas -report_file $build/5_3_eco.antenna.rpt

report_stage 5_3_eco
save_stage 5_3_eco
