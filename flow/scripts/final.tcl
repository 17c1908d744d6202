source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 5_3_eco

# timing with the built tree, and port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

# each threshold voltage's implant needs fillers of its own flavour
set fillers {}
foreach cell $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# database, layout and netlist before extraction, which drops the
# router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL*] $build/6_final.v
write_sdc $build/6_final.sdc

# fillers out of the cell count
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_stage 6_final spef
report_clock_skew >> $build/6_final.timing.rpt
