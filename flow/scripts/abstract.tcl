source [file dirname [info script]]/open.tcl

set corner $::env(CORNER)
read_db $build/3_place.odb
read_timing $corner
source $platform/setRC.tcl

# write_timing_model counts an input's driving cell into every arc, so the
# views are written from the constraints without set_driving_cell
set model_sdc $build/3_place_${corner}.sdc
set in [open $::env(SDC)]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $model_sdc

estimate_parasitics -placement
write_timing_model -library_name bvh_lane_$corner -cell_name bvh_lane $build/3_place_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/3_place.lef
}
