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
# not change (the rebuilt lane's enable of u_node0 by 35.5 ps at SS). Only
# threshold swaps mend them: a cell keeps its footprint and pins, so no cell
# moves and no wire changes. The margin covers the difference between this
# extraction and sign-off's (2.2 ps on the frozen lane).
set eco_setup_margin 10
# A swap marks the cell's nets for the global router, which must be in its
# incremental mode for that (signal 11 in swapMaster otherwise). No net is
# routed again, since the footprints and pins stay as they are.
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

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: the timing repair added $name"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old ne $new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $name changed its footprint ([$old getName] to [$new getName])"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the timing repair removed cells"
}
puts "eco: $swapped cells swapped to a faster threshold"

report_stage 5_3_eco spef
save_stage 5_3_eco
