source [file dirname [info script]]/open.tcl

set corner $::env(CORNER)
read_db $build/6_final.odb
read_timing $corner
source $platform/setRC.tcl

# write_timing_model counts an input's driving cell into every arc, so the
# views are written from the constraints without set_driving_cell
set model_sdc $build/bvh_lane_${corner}.sdc
set in [open $::env(SDC)]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build/6_final.spef

write_timing_model -library_name bvh_lane_$corner -cell_name bvh_lane $build/bvh_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/bvh_lane.lef
}
