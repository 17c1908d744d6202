# A lane floorplan with three faults: a sort SRAM upside down, an output pin
# on the north edge and a chain cut at one flop. floorplan_check must fail it.
set block [ord::get_db_block]

set ram [lindex [sort_by_name [find_instances fakeram_256x128 *u_sort*]] end]
$ram setPlacementStatus PLACED
$ram setOrient MX

set die [$block getDieArea]
place_pin -pin_name {xo_valid[0]} -layer M5 -location [list [microns [expr {[$die xMax] / 2}]] [microns [$die yMax]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
