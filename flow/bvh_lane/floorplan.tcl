source [file dirname [info script]]/../scripts/open.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design bvh_lane
read_sdc $::env(SDC)

# one tie cell for each constant pin
foreach {tie port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout $library/$tie/$port
}

# outline
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set site_width 0.054
set row_height 0.27

set cell_area 0.0
set ram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_width [expr {6 * $ram_width + 3 * $pin_channel + 4 * $macro_halo}]
set core_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]
set margin_x [expr {16 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]

# The core takes the height at which the cells and macros fill $utilisation
# of it, and no more than the die area that the specification allows.
set height_for_cells [expr {ceil(($cell_area + $ram_area) / $utilisation / $core_width / $row_height) * $row_height}]
set height_for_die [expr {floor(($max_die_area / $die_width - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
set core_height [expr {min($height_for_cells, $height_for_die)}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "lane outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.3f for %.0f%%, %.3f for %.0f um2), die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $ram_area $core_width $core_height $height_for_cells [expr {100 * $utilisation}] $height_for_die $max_die_area \
  $die_width $die_height [expr {100 * ($cell_area + $ram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro row along the north edge
# The bottom edge is put on the M4 pitch so that every SRAM pin lies on a track.
set core [[ord::get_db_block] getCoreArea]
set ram_bottom [expr {floor(([microns [$core yMax]] - $ram_height) / 0.048) * 0.048}]
set node_rams [sort_by_name [find_instances fakeram_256x128 *u_node*]]
set sort_rams [sort_by_name [find_instances fakeram_256x128 *u_sort*]]
if {[llength $node_rams] != 2 || [llength $sort_rams] != 4} {
  error "expected two node and four sort SRAMs"
}
set x [expr {[microns [$core xMin]] + $macro_halo}]
set channels {}
foreach ram [concat $node_rams $sort_rams] orientation {MY R0 MY R0 MY R0} {
  place_macro -macro_name [$ram getName] -location [list $x $ram_bottom] -orientation $orientation
  if {$orientation eq "MY"} {
    lappend channels [expr {$x + $ram_width}]
    set x [expr {$x + $ram_width + $pin_channel}]
  } else {
    set x [expr {$x + $ram_width + $macro_halo}]
  }
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach ram [concat $node_rams $sort_rams] {
  set box [$ram getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
}

# Soft blockages keep the global placer out of the pin channels and still
# let repair put buffers next to the SRAM pins.
foreach left $channels {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [dbu $left] [dbu [expr {$ram_bottom - $macro_halo}]] [dbu [expr {$left + $pin_channel}]] [$core yMax]]
  $blockage setSoft
}

save_stage 2_1_floorplan
