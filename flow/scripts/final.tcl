source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 5_2_route

filler_placement $fill_cells
global_connect
check_placement -verbose

# database, layout and netlist before extraction, which drops the
# router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL*] $build/6_final.v
write_sdc $build/6_final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_stage 6_final spef
report_clock_skew >> $build/6_final.timing.rpt
