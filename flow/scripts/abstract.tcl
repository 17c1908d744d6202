source [file dirname [info script]]/open.tcl

set corner $::env(CORNER)
# views beside the database unless VIEW_DIR names a folder of their own
set views $build
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
read_db $build/6_final.odb
read_timing $corner
source $platform/setRC.tcl

# write_timing_model counts an input's driving cell into every arc, so the
# views are written from the constraints without set_driving_cell
set model_sdc $views/${level}_${corner}.sdc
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

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
