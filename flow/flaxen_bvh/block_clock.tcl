# Lane clock pins get four equal branches from one buffer at the die centre,
# fed from the clock port. The lane's registers sit its insertion delay
# behind its clock pin, so a delay chain goes in front of whichever side is
# early until the top's registers and the lanes' registers are clocked
# together at the slow corner.

set lane_summary [open $lane_build/6_final.summary]
set lane_insertion [dict get [concat {*}[split [read $lane_summary] \n]] slow_clock_mean_ps]
close $lane_summary

set port_net [[$block findBTerm clk] getNet]
set master [[ord::get_db] findMaster $clock_buffer]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

set root [odb::dbInst_create $block $master lane_clock_root]
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block lane_clock_trunk]
$trunk setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk

# one branch buffer beside each lane clock pin
set index 0
foreach item $blocks {
  lassign $item lane old
  set pin [$lane findITerm clk]
  set box [$pin getBBox]
  set branch [odb::dbInst_create $block $master lane_clock_branch_$index]
  $branch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $branch setPlacementStatus PLACED
  set net [odb::dbNet_create $block lane_clock_$index]
  $net setSigType CLOCK
  [$branch findITerm A] connect $trunk
  [$branch findITerm Y] connect $net
  $pin connect $net
  incr index
}
detailed_placement

proc lane_pin_arrival {} {
  global blocks
  set total 0.0
  foreach item $blocks {
    set pin [get_pins [[lindex $item 0] getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $times clk slow]}]
  }
  return [expr {[sta::time_sta_ui [expr {$total / [llength $blocks]}]]}]
}

# A delay chain grows at the clock port, in front of whichever side is
# early. Each round adds as many buffers as the offset needs at the delay
# per buffer that the last round measured, until the offset is under the
# balance step.
set register_loads {}
foreach term [$port_net getITerms] {
  if {[$term getInst] ne $root} {
    lappend register_loads $term
  }
}
set lane_loads [list [$root findITerm A]]
set chain_master [[ord::get_db] findMaster $delay_buffer]
set chain_count 0
set per_buffer 15.0
set last_offset ""
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk slow]
  set lanes [expr {[lane_pin_arrival] + $lane_insertion}]
  set offset [expr {$registers - $lanes}]
  if {$last_offset ne "" && $added > 0 && abs($last_offset - $offset) > 1.0} {
    set per_buffer [expr {abs($last_offset - $offset) / $added}]
  }
  puts [format "clock balance: registers %.1f ps, lane registers %.1f ps, offset %.1f ps, %.1f ps a buffer" \
    $registers $lanes $offset $per_buffer]
  if {abs($offset) < $balance_step} {
    break
  }
  set added [expr {max(1, int(abs($offset) / $per_buffer))}]
  for {set index 0} {$index < $added} {incr index} {
    set loads [expr {$offset > 0 ? $lane_loads : $register_loads}]
    set delay [odb::dbInst_create $block $chain_master clock_delay_$chain_count]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_$chain_count]
    $net setSigType CLOCK
    foreach term $loads {
      $term disconnect
      $term connect $net
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $net
    if {$offset > 0} {
      set lane_loads [list [$delay findITerm A]]
    } else {
      set register_loads [list [$delay findITerm A]]
    }
    incr chain_count
  }
  set last_offset $offset
}
puts "clock balance: $chain_count delay buffers"
