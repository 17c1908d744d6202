source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 3_3_stitch

# stitched scan nets first
estimate_parasitics -placement
repair_design

if {$repair_tns_percent > 0} {
  repair_timing -setup -repair_tns $repair_tns_percent
}
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage 3_place
save_stage 3_place
