# Global-route probe on a level's clock stage database, outside the flow:
# routes with the level's layers and adjustments, or with the changes that
# the environment names, and prints where the overflow lies. It writes
# nothing into the flow's stages; its congestion report goes to PROBE_DIR.
#
#   PROBE_DIR         folder for the report (required)
#   PROBE_ITERATIONS  the router's extra iterations (default 0: the overflow
#                     before any rip-up)
#   PROBE_TOP         top signal layer for the router (default the level's);
#                     layers above the level's own get PROBE_TOP_ADJUSTMENT
#   PROBE_TOP_ADJUSTMENT  adjustment of those layers (default 1.0: no
#                     capacity, so that no signal is routed there)
#   PROBE_ADJUSTMENTS extra "layer adjustment" pairs, applied last
#
# make grt-probe runs it on the top's 4_cts.odb (see the Makefile).
source [file dirname [info script]]/open.tcl

proc env_or {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
set probe_dir $::env(PROBE_DIR)
file mkdir $probe_dir
set iterations [env_or PROBE_ITERATIONS 0]
set own_top [lindex $signal_layers end]
set top [env_or PROBE_TOP $own_top]
set top_adjustment [env_or PROBE_TOP_ADJUSTMENT 1.0]

open_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC)

set tech [ord::get_db_tech]
set own_level [[$tech findLayer $own_top] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set_routing_layers -signal [lindex $signal_layers 0]-$top -clock [join $clock_layers -]
set adjustments $routing_adjustments
for {set level [expr {$own_level + 1}]} {$level <= $top_level} {incr level} {
  lappend adjustments [[$tech findRoutingLayer $level] getName] $top_adjustment
}
lappend adjustments {*}[env_or PROBE_ADJUSTMENTS {}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "probe: signal layers [lindex $signal_layers 0] to $top, adjustments $adjustments, $iterations iterations"

set start [clock seconds]
global_route -congestion_report_file $probe_dir/congestion.rpt -congestion_iterations $iterations \
  -allow_congestion -verbose
puts "probe: routed in [expr {[clock seconds] - $start}] s"

# overflow by 50 um bin and the share in gcells of no capacity, from the report
set bins [dict create]
set total 0
set at_zero 0
set in [open $probe_dir/congestion.rpt]
set capacity -1
while {[gets $in line] >= 0} {
  if {[regexp {capacity:(\d+) usage:\d+ overflow:(\d+)} $line -> capacity overflow]} {
    continue
  }
  if {$capacity >= 0 && [regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set key [list [expr {int(($x0 + $x1) / 2 / 50) * 50}] [expr {int(($y0 + $y1) / 2 / 50) * 50}]]
    dict incr bins $key $overflow
    incr total $overflow
    if {$capacity == 0} { incr at_zero }
    set capacity -1
  }
}
close $in
if {$total > 0 && [dict size $bins] == 0} {
  error "probe: overflow in the report but no entry read from it"
}
puts "probe: overflow $total in the report, $at_zero entries at capacity 0"
set die [[ord::get_db_block] getDieArea]
puts "probe: overflow by 50 um bin, x across, y down"
for {set y [expr {int([microns [$die yMax]] / 50) * 50}]} {$y >= 0} {incr y -50} {
  set row [format %5d $y]
  for {set x 0} {$x < [microns [$die xMax]]} {incr x 50} {
    append row [format %6d [expr {[dict exists $bins [list $x $y]] ? [dict get $bins [list $x $y]] : 0}]]
  }
  puts "probe: $row"
}

# free tracks of the level's top layer along two rows, every sixth gcell:
# a digit, + for more than 9, . for none
set grid [[ord::get_db_block] getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layer [$tech findLayer $own_top]
foreach y {300 100} {
  set iy [expr {int([dbu $y] / ([lindex $ys 1] - [lindex $ys 0]))}]
  set row ""
  for {set ix 0} {$ix < [llength $xs]} {incr ix 6} {
    set free [expr {int([$grid getCapacity $layer $ix $iy] - [$grid getUsage $layer $ix $iy])}]
    append row [expr {$free <= 0 ? "." : ($free > 9 ? "+" : $free)}]
  }
  puts "probe: free $own_top at y = $y um: $row"
}
