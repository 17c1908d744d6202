source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 3_3_stitch

# scan_en is held by case analysis in both modes, so buffer_ports and
# repair_design left it alone. It gets a port buffer and, without the case
# analysis, a repaired tree.
set scan_port [[ord::get_db_block] findBTerm scan_en]
set core [[ord::get_db_block] getCoreArea]
set box [[lindex [$scan_port getBPins] 0] getBBox]
set x [microns [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]]
set y [microns [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 0.27])}]]
insert_buffer -net [[$scan_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered
unset_case_analysis [get_ports scan_en]

# stitched scan nets first
estimate_parasitics -placement
repair_design

if {$repair_tns_percent > 0} {
  repair_timing -setup -repair_tns $repair_tns_percent
}
detailed_placement

# further rounds of repair on the legal positions
for {set round 1} {$round < $placed_repair_rounds} {incr round} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $repair_tns_percent
  detailed_placement
}
optimize_mirroring
check_placement -verbose

report_stage 3_place
save_stage 3_place
