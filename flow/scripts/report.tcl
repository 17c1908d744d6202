# timing, area and cell counts, on estimated parasitics or on a SPEF that
# was read already
proc report_stage {stage {parasitics placement}} {
  global build
  set block [ord::get_db_block]
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }

  set cells 0
  set flops 0
  set buffers 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      incr flops [$master isSequential]
      incr buffers [regexp {^(BUF|HB)} [$master getName]]
      incr slvt [string match *_SL [$master getName]]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set summary [open $build/$stage.summary w]
  puts $summary [format "cells %d\nflops %d\nbuffers %d\nslvt_pct %.1f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f" \
    $cells $flops $buffers [expr {100.0 * $slvt / $cells}] $cell_area $macro_area]
  puts $summary [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    puts $summary [format "%s_setup_wns_ps %.1f\n%s_setup_tns_ps %.1f\n%s_hold_wns_ps %.1f" \
      $scene [expr {1e12 * min(0, [sta::worst_slack_scene $corner max])}] \
      $scene [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      $scene [expr {1e12 * min(0, [sta::worst_slack_scene $corner min])}]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene {slow fast} {
      puts $summary [format "%s_clock_mean_ps %.1f" $scene [mean_clock_arrival clk $scene]]
    }
  }
  close $summary
  puts [exec cat $build/$stage.summary]

  report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $build/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} >> $build/$stage.timing.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $build/$stage.timing.rpt
}
