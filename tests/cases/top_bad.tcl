# A top floorplan with five faults: the north lanes 2 um further north, the
# south-east lane with its pins away from the spine, a fabric pin on the west
# edge, every RVT cell swapped for SLVT and signals allowed on M8. top_check
# must fail it.
set block [ord::get_db_block]

foreach name {u_lane0 u_lane1} {
  set lane [$block findInst $name]
  $lane setPlacementStatus PLACED
  lassign [$lane getLocation] x y
  $lane setLocation $x [expr {$y + [dbu 2]}]
}

set lane [$block findInst u_lane3]
set corner [list [[$lane getBBox] xMin] [[$lane getBBox] yMin]]
$lane setPlacementStatus PLACED
$lane setOrient MX
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + [lindex $corner 0] - [[$lane getBBox] xMin]}] [expr {$y + [lindex $corner 1] - [[$lane getBBox] yMin]}]

place_pin -pin_name l2_req_valid -layer M4 -location {0 300} -pin_size {0.192 0.024} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[regsub {_R$} [[$inst getMaster] getName] _SL twin]} {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
}

set signal_layers {M2 M8}
