# the spine and the lane channel, from the lanes
set block [ord::get_db_block]
set die [$block getDieArea]
set spine_west [microns [$die xMin]]
set spine_east [microns [$die xMax]]
set channel_bottom [microns [$die yMin]]
set channel_top [microns [$die yMax]]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach lane [find_instances bvh_lane] {
  set box [$lane getBBox]
  if {[$box xMax] < $middle_x} {
    set spine_west [expr {max($spine_west, [microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [microns [$box xMin]])}]
  }
  if {[$box yMin] > $middle_y} {
    set channel_top [expr {min($channel_top, [microns [$box yMin]])}]
  } else {
    set channel_bottom [expr {max($channel_bottom, [microns [$box yMax]])}]
  }
}
set fabric {}
set command {}
set scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match l2_* $name]} {
    lappend fabric $name
  } elseif {[string match scan_* $name]} {
    lappend scan $name
  } elseif {$name ne "clk"} {
    lappend command $name
  }
}

# fabric pins between the output buffers on the south edge
set fabric_west $spine_west
set fabric_east $spine_east
foreach ram [find_instances fakeram_256x128] {
  set box [$ram getBBox]
  if {[$box xMax] < $middle_x} {
    set fabric_west [expr {max($fabric_west, [microns [$box xMax]] + $macro_halo)}]
  } else {
    set fabric_east [expr {min($fabric_east, [microns [$box xMin]] - $macro_halo)}]
  }
}
set_io_pin_constraint -region bottom:$fabric_west-$fabric_east -pin_names $fabric

# scan on the north edge within the spine
set_io_pin_constraint -region top:$spine_west-$spine_east -pin_names $scan

# command port, ring, clocks and resets on the west edge inside the channel
# window. clk takes the window's north micron by itself, since the pin placer
# orders the rest by their loads and put cmd_desc[80] above it in run 46.
set clk_bottom [expr {$channel_top - 1.0}]
set_io_pin_constraint -region left:$channel_bottom-$clk_bottom -pin_names $command
set_io_pin_constraint -region left:$clk_bottom-$channel_top -pin_names clk

place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_edge -min_distance $pin_spacing_tracks -min_distance_in_tracks
