# pins on the east edge, beside the logic band under the macro row
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set band_top [microns [$core yMax]]
foreach ram [find_instances fakeram_256x128] {
  set band_top [expr {min($band_top, [microns [[$ram getBBox] yMin]] - $macro_halo)}]
}
set band_bottom [microns [$core yMin]]

# clock pin at the south end, nearest the die centre at every placement
place_pin -pin_name clk -layer M4 -location [list [microns [$die xMax]] [expr {$band_bottom + 0.2}]] \
  -pin_size {0.192 0.024} -force_to_die_boundary

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
    lappend signals [$bterm getName]
  }
}
set_io_pin_constraint -region right:[expr {$band_bottom + 0.5}]-$band_top -pin_names $signals
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance $pin_spacing_tracks -min_distance_in_tracks
