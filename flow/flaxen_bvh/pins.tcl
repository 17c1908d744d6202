# fabric port on the south edge and scan on the north edge, both within the spine
set block [ord::get_db_block]
set die [$block getDieArea]
set lane_width [microns [[[ord::get_db] findMaster bvh_lane] getWidth]]
set lane_height [microns [[[ord::get_db] findMaster bvh_lane] getHeight]]
set spine_west $lane_width
set spine_east [expr {[microns [$die xMax]] - $lane_width}]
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
  } else {
    lappend command $name
  }
}
set_io_pin_constraint -region bottom:$spine_west-$spine_east -pin_names $fabric
set_io_pin_constraint -region top:$spine_west-$spine_east -pin_names $scan

# command port, ring, clocks and resets on the west edge inside the channel window
set_io_pin_constraint -region left:$lane_height-[expr {[microns [$die yMax]] - $lane_height}] -pin_names $command

place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_edge -min_distance $pin_spacing_tracks -min_distance_in_tracks
