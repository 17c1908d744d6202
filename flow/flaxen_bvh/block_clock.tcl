source $project/flow/$level/scan_order.tcl
source $project/flow/$level/tree_balance.tcl
source $project/flow/$level/gate_push.tcl

# Gates whose enables miss move below the first levels of their subtrees
# (gate_push.tcl): copies at a level of at most two nets took clock run 63
# from -254.0 to -208.0 ps with the registers balanced, where copies at
# every leaf (1,027 of them) spread the enables too far and ended at
# -313.7 ps. Then every register of clk is brought to the latest
# (tree_balance.tcl), starting from 30 ps a delay buffer.
#
# The tree is built on M5's resistance (clock_tree.tcl), but the routed top
# of run 64 took its registers' clock 46 to 161 ps later at SS than that
# estimate, by register (1st to 99th percentile, standard deviation 26.7 ps),
# which left 125 ps between the registers that the balance had set within
# 37 ps. On the same database, the placement estimate with 36 ohm and
# 0.160 fF a micron for clock wires came within 17.9 ps of the routed
# arrivals (standard deviation; a scratch comparison of eight settings). The
# gates' copies, the balance, the SRAMs' and the lanes' branches and this
# stage's repairs therefore all work on that estimate.
set_wire_rc -clock -resistance 0.036 -capacitance 0.160
estimate_parasitics -placement
gate_push 0 2
tree_balance [[$block findBTerm clk] getNet] 30.0
estimate_parasitics -placement

# The registers have moved, so each SRAM's target is taken again from the
# registers that drive it, now at the slow corner. The tree stage sets it at
# the fast corner, where an SRAM's short branch and the registers' branches
# with their delay buffers scale differently: in run 64, u_obuf0's SRAM stood
# 40 ps before its drivers at FF and 227.6 ps before them at SS after the
# tree. At SS the SRAM is now set the lead before its drivers; at FF it may
# come at most ram_fast_late after them, and hold repair pays for that.
set ram_fast_late 50
proc ram_clock_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}
# Arrivals are read only once timing has been brought up to date: without
# it, run 65's first clock stage read no arrival at any start and kept the
# tree stage's targets. Run 64's stage read them the same way and printed no
# SRAM delay buffer.
sta::worst_slack_cmd max
set retargeted {}
foreach item $ram_targets {
  lassign $item ram_index ram_name ram_net ram_x ram_y ram_target
  set slow_total 0.0
  set fast_total 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $ram_name/*_in*] -startpoints_only -flat] {
    # a start without an arrival of clk at both corners is left out (the
    # first run of this loop stopped on one)
    if {![get_property $start is_register_clock]} {
      continue
    }
    set slow [ram_clock_at $start slow]
    set fast [ram_clock_at $start fast]
    if {$slow ne "" && $fast ne ""} {
      set slow_total [expr {$slow_total + $slow}]
      set fast_total [expr {$fast_total + $fast}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no register that drives $ram_name has an arrival at both corners"
  }
  set ram_target [expr {$slow_total / $count - $ram_clock_lead}]
  set ram_fast_limit [expr {$fast_total / $count + $ram_fast_late}]
  puts [format "clock: %s drivers at %.1f ps at SS and %.1f ps at FF, target %.1f ps at SS" \
    $ram_name [expr {$slow_total / $count}] [expr {$fast_total / $count}] $ram_target]
  lappend retargeted [list $ram_index $ram_name $ram_net $ram_x $ram_y $ram_target $ram_fast_limit]
}
set ram_targets $retargeted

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

# An SRAM that is early at SS gets delay buffers ahead of its buffer (run
# 50: u_obuf1 stood 73 ps before its target, with no later net within
# reach). A buffer that passes the target by more than it helped, or that
# takes the SRAM past its limit at FF, comes out. The loop keeps to names of
# its own, since the script goes on to use root, index and net.
proc ram_clock_pin {name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk]
  return [list [ram_clock_at $pin slow] [ram_clock_at $pin fast]]
}
set ram_delay_master [[ord::get_db] findMaster $delay_buffer]
foreach item $ram_targets {
  lassign $item ram_index ram_name ram_net ram_x ram_y ram_target ram_fast_limit
  set ram_buffer [$block findInst ram_clock_buffer_$ram_index]
  lassign [$ram_buffer getLocation] buffer_x buffer_y
  lassign [ram_clock_pin $ram_name] slow fast
  set early [expr {$ram_target - $slow}]
  set added 0
  while {$early >= $balance_step && $added < 12} {
    set ram_input [[$ram_buffer findITerm A] getNet]
    set ram_delay [odb::dbInst_create $block $ram_delay_master ram_delay_buffer_${ram_index}_$added]
    $ram_delay setLocation $buffer_x $buffer_y
    $ram_delay setPlacementStatus PLACED
    set ram_delay_net [odb::dbNet_create $block ram_delay_${ram_index}_$added]
    $ram_delay_net setSigType CLOCK
    [$ram_buffer findITerm A] disconnect
    [$ram_delay findITerm A] connect $ram_input
    [$ram_delay findITerm Y] connect $ram_delay_net
    [$ram_buffer findITerm A] connect $ram_delay_net
    lassign [ram_clock_pin $ram_name] slow fast
    set after [expr {$ram_target - $slow}]
    if {-$after > $early || $fast > $ram_fast_limit} {
      [$ram_buffer findITerm A] disconnect
      odb::dbInst_destroy $ram_delay
      odb::dbNet_destroy $ram_delay_net
      [$ram_buffer findITerm A] connect $ram_input
      break
    }
    set early $after
    incr added
  }
  lassign [ram_clock_pin $ram_name] slow fast
  puts [format "clock: %s behind %d delay buffers, %.1f ps before its target at SS, %.1f ps at FF against at most %.1f" \
    $ram_name $added $early $fast $ram_fast_limit]
}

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

# A delay chain grows at the clock port in front of the side that is early
# at the first measurement, and only on that side. The first round adds one
# buffer to measure the delay a buffer gives; each later round adds as many
# as the remaining offset needs at that delay, rounded down, so that the
# chain approaches the balance from below. Should a round still pass the
# balance, the newest buffers come out of the chain again: the other side
# never gets a chain (run 46's stage added 14 buffers at an assumed 15 ps
# each, passed the lanes by 123 ps and then delayed the top's registers by
# 100 ps). Each buffer and its net take different names, since a cell and a
# net of one name leave the net's parasitics unread in a later stage.
set register_loads {}
foreach term [$port_net getITerms] {
  if {[$term getInst] ne $root} {
    lappend register_loads $term
  }
}
set lane_loads [list [$root findITerm A]]
set chain_master [[ord::get_db] findMaster $delay_buffer]
set chain {}
set chain_count 0
set per_buffer ""

proc balance_offset {} {
  global lane_insertion
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk slow]
  set lanes [expr {[lane_pin_arrival] + $lane_insertion}]
  puts [format "clock balance: registers %.1f ps, lane registers %.1f ps, offset %.1f ps" \
    $registers $lanes [expr {$registers - $lanes}]]
  return [expr {$registers - $lanes}]
}

# a buffer at the head of the chain, between the port's net and the loads
proc add_delay {} {
  global block chain_master chain chain_count port_net loads
  set delay [odb::dbInst_create $block $chain_master clock_delay_buffer_$chain_count]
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
  set loads [list [$delay findITerm A]]
  lappend chain $delay
  incr chain_count
}

# the buffer at the head of the chain out again
proc remove_delay {} {
  global block chain port_net loads
  set delay [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  set net [[$delay findITerm Y] getNet]
  set next {}
  foreach term [$net getITerms] {
    if {[$term getInst] ne $delay} {
      lappend next $term
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  foreach term $next {
    $term connect $port_net
  }
  set loads $next
}

set offset [balance_offset]
set early_side [expr {$offset > 0 ? "lanes" : "registers"}]
set loads [expr {$offset > 0 ? $lane_loads : $register_loads}]
# the offset that the chain still has to make up, positive while the early
# side is still early
set remaining [expr {abs($offset)}]
for {set round 0} {$round < 8 && $remaining >= $balance_step} {incr round} {
  set before $remaining
  set added [expr {$per_buffer eq "" ? 1 : max(1, int($remaining / $per_buffer))}]
  for {set index 0} {$index < $added} {incr index} {
    add_delay
  }
  set offset [balance_offset]
  set remaining [expr {$early_side eq "lanes" ? $offset : -$offset}]
  if {$before - $remaining > 1.0} {
    set per_buffer [expr {($before - $remaining) / $added}]
    puts [format "clock balance: %.1f ps a buffer" $per_buffer]
  }
  # past the balance: the newest buffers out until the early side is early
  # again, or within the step; the chain then stands within a buffer's
  # delay of the balance, and no further buffer can bring it nearer. A
  # buffer whose removal leaves the sides further apart than it did goes
  # back in (run 65's first clock stage took out its one buffer of 66.4 ps,
  # 11.0 ps past the balance, and left the lanes 55.4 ps late).
  if {$remaining < -$balance_step} {
    while {$remaining < -$balance_step && [llength $chain] > 0} {
      set passed $remaining
      remove_delay
      set offset [balance_offset]
      set remaining [expr {$early_side eq "lanes" ? $offset : -$offset}]
      if {abs($remaining) > abs($passed)} {
        add_delay
        set offset [balance_offset]
        set remaining [expr {$early_side eq "lanes" ? $offset : -$offset}]
        break
      }
    }
    break
  }
}
detailed_placement
puts [format "clock balance: %d delay buffers in front of the %s, %.1f ps left" \
  [llength $chain] $early_side $remaining]

# The clock stage's repairs that follow may use the kit's hold cells
# HB1xp67 to HB4xp67, which the flow's cell list otherwise bars with every
# other fractional-drive cell. A fabric input's hold counts from the port
# reference at the early derate to its register at the late one, over a
# clock path of about 520 ps at FF, and run 67's stage put 5 or 6 BUFx2 on
# each of 526 of them: 3,124 hold buffers on the fabric inputs, with cells
# filling 95 to 100% of the rows at the south edge between x 180 and
# 215 um, where the global route kept its last 672 of overflow. HB4xp67
# gives 34 ps at FF against BUFx2's 12.8, for 0.102 um2 against 0.073; a
# hold repair on run 67's clock stage with the cells freed (scratch,
# 101 buffers at a 40 ps margin) inserted HB4xp67 only. Later stages open
# their databases with the full list again.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
