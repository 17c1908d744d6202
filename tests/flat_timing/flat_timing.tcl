# Flat timing across both levels: the top's and the lanes' routed netlists,
# the top's SPEF and each lane instance's SPEF by -path, one mode and one
# corner a session, as sign-off times each level.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set lane_dir $::env(LANE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set project [file normalize [file dirname [info script]]/../..]

set tag [dict get {slow SS fast FF} $corner]
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${flavor}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

read_verilog $lane_dir/6_final.v
read_verilog $build/flaxen_bvh/6_final.v
link_design flaxen_bvh

set ::clock_tree_built 1
read_sdc $project/constraints/flaxen_bvh.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/flaxen_bvh/6_final.spef
set lanes [get_cells -filter "ref_name == bvh_lane" *]
if {[llength $lanes] != 4} {
  error "expected four lane instances, found [llength $lanes]"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_dir/6_final.spef
}

# unannotated nets would be timed as ideal wires
report_parasitic_annotation > $::env(OUT)/annotation.rpt
check_setup -verbose > $::env(OUT)/check_setup.rpt

set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 20 -format end > $::env(OUT)/paths.rpt
report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} >> $::env(OUT)/paths.rpt
set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
puts [format "FLAT %s %s %s worst %.1f ps total %.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
