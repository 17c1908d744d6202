source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/report.tcl

open_stage 3_place
set block [ord::get_db_block]

# The tree builder puts SRAMs on a macro tree of their own, clocked far from
# the registers. Their clock pins are taken off the net here and hung on the
# register tree once it is built.
set rams {}
foreach inst [find_instances fakeram*] {
  set pin [$inst findITerm clk]
  lappend rams [list $inst [$pin getNet]]
  $pin disconnect
}

# hardened blocks get their own branches after the tree
set blocks {}
foreach inst [find_instances bvh_lane] {
  set pin [$inst findITerm clk]
  lappend blocks [list $inst [$pin getNet]]
  $pin disconnect
}

# clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load {*}$tree_options
set_propagated_clock [all_clocks]

# Each SRAM clock pin gets a buffer of its own near the pin, fed from a net
# of its own tree. That net is the one nearby whose arrival at the fast
# corner comes nearest to the mean arrival of the registers that drive the
# SRAM, less a lead of 40 ps and the new buffer with its wires. The SRAM then
# takes its 50 ps hold time mostly from the tree and not from hold buffers.
# The buffer's delay is first taken as 15 ps; once all buffers stand it is
# measured (the routed lane of run 12 measured about 75 ps against 15).
set ram_clock_lead 40
set ram_buffer_delay 15
set ram_search_um 40
# The clock pins lie at the macros' north ends, next to the die's edge, where
# the supply rails are fed from one side only: the buffer stands this far
# south of the pin (sign-off run 17 read 0.565% of drop at such a buffer).
set ram_buffer_drop_um 12

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]] \
          && ![string match ram_clock_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc fast_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk fast]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# driver pin, its arrival and its distance from a point, or nothing. Only a
# tree buffer may feed an SRAM's buffer: a clock gate's own output net, with
# the SRAM's long wire on it, slowed the gate to 279 ps and its whole branch
# with it (a trial of this stage on the lane).
proc driver_of {net x y} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
        return {}
      }
      lassign [centre [$term getBBox]] driver_x driver_y
      set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      return [list [fast_arrival $pin] [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]]
    }
  }
  return {}
}

# the tree net nearest to a target arrival, preferring nets whose driver is
# within the search distance of the pin
proc nearest_net {root x y target} {
  global ram_search_um
  set best $root
  set best_error 1e18
  foreach limit [list $ram_search_um 1e9] {
    foreach net [tree_nets $root] {
      set driver [driver_of $net $x $y]
      if {[llength $driver] == 0 || [lindex $driver 1] > $limit} {
        continue
      }
      set error [expr {abs([lindex $driver 0] - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best_error < 1e18} {
      break
    }
  }
  return [list $best $best_error]
}

# fast-corner arrival at the driver of a net
proc net_arrival {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [fast_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
    }
  }
  return 0.0
}

estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
set ram_targets {}
foreach item $rams {
  lassign $item inst root
  sta::worst_slack_cmd min
  set name [$inst getName]
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set total 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      set total [expr {$total + [fast_arrival $start]}]
      incr count
    }
  }

  set best $root
  if {$count > 0} {
    set target [expr {$total / $count - $ram_clock_lead - $ram_buffer_delay}]
    lassign [nearest_net $root $x $y $target] best best_error
    lappend ram_targets [list $index $name $root $x $y [expr {$total / $count - $ram_clock_lead}]]
    puts [format "clock: %s from %s, drivers at %.1f ps, target %.1f ps, off by %.1f ps" $name [$best getName] \
      [expr {$total / $count}] $target $best_error]
  } else {
    puts "clock: $name from [$best getName], no register drives it"
  }

  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master ram_clock_buffer_$index]
  $buffer setLocation $x [expr {$y - [ord::microns_to_dbu $ram_buffer_drop_um]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index
}
detailed_placement

# Then each buffer's delay with its wires as placed is measured, and its
# input is moved to the net that this delay calls for. A move changes the
# wire and so the delay: it is kept only if the SRAM's arrival comes nearer
# to its target, and a buffer within 5 ps of its target stays.
proc ram_arrival {name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd min
  return [fast_arrival [get_pins $name/clk]]
}

foreach round {1 2} {
  foreach item $ram_targets {
    lassign $item index name root x y pin_target
    set buffer [$block findInst ram_clock_buffer_$index]
    set input [[$buffer findITerm A] getNet]
    set before [ram_arrival $name]
    if {abs($before - $pin_target) < 5.0} {
      continue
    }
    set delay [expr {$before - [net_arrival $input]}]
    set best [lindex [nearest_net $root $x $y [expr {$pin_target - $delay}]] 0]
    if {$best eq $input} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    set after [ram_arrival $name]
    if {abs($after - $pin_target) < abs($before - $pin_target)} {
      puts [format "clock: round %d, ram_clock_buffer_%d moved to %s, %.1f ps to %.1f ps against %.1f" \
        $round $index [$best getName] $before $after $pin_target]
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $input
      puts [format "clock: round %d, ram_clock_buffer_%d kept on %s at %.1f ps against %.1f (%s gave %.1f)" \
        $round $index [$input getName] $before $pin_target [$best getName] $after]
    }
  }
}
foreach item $ram_targets {
  lassign $item index name root x y pin_target
  puts [format "clock: %s at %.1f ps against %.1f" $name [ram_arrival $name] $pin_target]
}

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

if {[llength $blocks]} {
  source $project/flow/$level/block_clock.tcl
}

repair_design -slew_margin 15 -cap_margin 10
if {[llength $routed_setup_repair]} {
  repair_timing -setup {*}$routed_setup_repair
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_stage 4_cts
report_clock_skew >> $build/4_cts.timing.rpt
save_stage 4_cts
