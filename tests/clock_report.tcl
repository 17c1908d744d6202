source [file dirname [info script]]/../flow/scripts/open.tcl

set stage $::env(STAGE)
set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "$stage.spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# arrivals in ps by pin group, clock and corner
set corners {slow fast}
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin times} $pins {
    set cell [get_name [[$pin instance] cell]]
    if {$cell eq "bvh_lane"} {
      continue
    } elseif {[string match fakeram* $cell]} {
      set group "$clock SRAMs"
    } else {
      set group "$clock registers"
    }
    foreach corner $corners {
      dict lappend arrivals [list $group $corner] [expr {1e12 * [dict get $times $corner]}]
    }
  }
}
foreach lane [find_instances bvh_lane] {
  set pin [get_pins [$lane getName]/clk]
  dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    foreach corner $corners {
      dict lappend arrivals [list [get_full_name $pin] $corner] [expr {1e12 * [dict get $times $corner]}]
    }
  }
}

set lines [list "clock arrival at $level $stage, $parasitics, ps" \
  [format "%-24s %6s %10s %10s %10s %10s %10s %10s" pins count "slow mean" "slow min" "slow max" "fast mean" "fast min" "fast max"]]
set groups [lsort -unique -dictionary [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach group $groups {
  set row [format "%-24s %6d" $group [llength [dict get $arrivals [list $group slow]]]]
  foreach corner $corners {
    set times [dict get $arrivals [list $group $corner]]
    append row [format " %10.1f %10.1f %10.1f" [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  lappend lines $row
}

# The lane's registers are reached through its clock pin, so their arrival
# is the pin's arrival plus the lane's own mean insertion delay.
if {$level eq "flaxen_bvh"} {
  set summary_file [open $lane_build/6_final.summary]
  set summary [read $summary_file]
  close $summary_file
  set lane_means {}
  lappend lines "" [format "%-24s %6s %10s %10s" "" "" "slow" "fast"]
  foreach corner $corners {
    lappend lane_means [dict get $summary ${corner}_clock_mean_ps]
  }
  lappend lines [format "%-24s %6s %10.1f %10.1f" "lane insertion, mean" "" {*}$lane_means]
  set lane_registers {}
  foreach lane [lsearch -all -inline $groups u_lane*] {
    set row [format "%-24s %6s" "[lindex [split $lane /] 0] registers" ""]
    foreach corner $corners lane_mean $lane_means {
      set time [expr {[dict get $arrivals [list $lane $corner]] + $lane_mean}]
      dict lappend lane_registers $corner $time
      append row [format " %10.1f" $time]
    }
    lappend lines $row
  }
  set row [format "%-24s %6s" "lane registers, mean" ""]
  set offsets [format "%-24s %6s" "clk registers - lanes" ""]
  foreach corner $corners {
    set lanes_mean [mean [dict get $lane_registers $corner]]
    set top_mean [mean [dict get $arrivals [list "clk registers" $corner]]]
    append row [format " %10.1f" $lanes_mean]
    append offsets [format " %10.1f" [expr {$top_mean - $lanes_mean}]]
  }
  lappend lines $row $offsets
}

set report [open $build/clock_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
