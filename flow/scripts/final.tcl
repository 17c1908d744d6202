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

# A cell and a net of one name make the written netlist unreadable, as the
# clock stage names its buffers after their nets, so such cells get a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}
global_connect
check_placement -verbose

# database, layout and netlist before extraction, which drops the
# router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL*] $build/6_final.v
write_sdc $build/6_final.sdc

# parasitics from a session of their own, as sign-off reads them; the same
# extraction within this session timed the clock tree 40% faster
exec env STAGE=6_final openroad -exit -no_init -threads $::env(THREADS) $project/flow/scripts/extract.tcl \
  > $build/logs/6_final.extract.log 2>@1
read_spef $build/6_final.spef

# fillers out of the cell count
remove_fillers
report_stage 6_final spef
report_clock_skew >> $build/6_final.timing.rpt
