# Zero-skew pass over the built tree of clk at the slow corner.
#
# The tree builder connects the last level of each gated subtree to its
# cluster buffers by one long net: behind a packer context's unit gate, one
# branch buffer fed 16 cluster buffers over 70 um, whose inputs it reached
# between 746 and 815 ps (a read of run 61's tree). The registers behind one
# gate then spread by up to 111 ps, and the tree builder balances the gated
# subtrees against each other only on their means.
#
# Here every register is brought to the latest one. The tree is read from
# the clock port through buffers and clock gates; a net's late time is the
# latest register arrival below it, and the target is the root's. Going down
# from the root, each tree cell, and each register that hangs on a net above
# the leaves, takes delay buffers at its input for the time by which its
# late time lies before the target, less the delay put in above it in this
# round, rounded down to whole buffers. Delay thus goes in as high up the
# tree as it can, and ahead of a gate's clock pin rather than into its
# subtree; counting the delay above keeps the roundings from adding up down a
# path, and rounding down keeps every path short of the target. Rounds
# repeat on the new timing, with the buffer's delay as measured in the round
# before, until nothing is short by a whole buffer. SRAM and lane clock pins,
# and branches that feed only them, are left alone: their own steps follow.

proc tree_balance_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc tree_balance_is_register {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isSequential] && ![string match ICG* $name] && ![string match fakeram* $name]
    && $name ne "bvh_lane" && [$inst findITerm CLK] ne "NULL"}]
}

# the net below a tree cell's input term, or nothing where the term is not
# the input of a buffer or a gate's clock pin
proc tree_balance_below {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
    set net [[$inst findITerm Y] getNet]
  } elseif {[string match ICG* $master] && $pin eq "CLK"} {
    set net [[$inst findITerm GCLK] getNet]
  } else {
    return ""
  }
  return [expr {$net eq "NULL" ? "" : $net}]
}

# latest register arrival below a net, "" where none lies below; memoised
# for one round in tree_balance_late_cache
proc tree_balance_late {net} {
  global tree_balance_late_cache
  set key [$net getId]
  if {[dict exists $tree_balance_late_cache $key]} {
    return [dict get $tree_balance_late_cache $key]
  }
  set late ""
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set below [tree_balance_below $term]
    if {$below ne ""} {
      set child [tree_balance_late $below]
    } elseif {[tree_balance_is_register [$term getInst]]} {
      set child [tree_balance_arrival [get_pins [[$term getInst] getName]/CLK]]
    } else {
      continue
    }
    if {$child ne "" && ($late eq "" || $child > $late)} {
      set late $child
    }
  }
  dict set tree_balance_late_cache $key $late
  return $late
}

# the short edges below a net: {term buffers} for each tree cell whose
# subtree lies a whole buffer or more before the target, and each register
# that does on a net that also feeds the tree, counting the delay that the
# edges above it take in this round; that count keeps the rounding of one
# edge from adding to the next one's down a path
proc tree_balance_edges {net per_buffer target above} {
  set edges {}
  # Registers take buffers of their own only on a net that also feeds the
  # tree, where a later subtree sets the net's late time; on a leaf net the
  # edge above them has done so to within a buffer. A trial that gave every
  # short register its own buffers (clock run 63, scratch) put in 6,587 of
  # them, and against this pass setup came out 26 ps worse and hold 20 ps
  # better.
  set mixed 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [tree_balance_below $term] ne ""} {
      set mixed 1
      break
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set below [tree_balance_below $term]
    if {$below ne ""} {
      set child [tree_balance_late $below]
    } elseif {$mixed && [tree_balance_is_register [$term getInst]]} {
      set child [tree_balance_arrival [get_pins [[$term getInst] getName]/CLK]]
    } else {
      continue
    }
    if {$child eq ""} {
      continue
    }
    set count [expr {int(($target - $child - $above) / $per_buffer)}]
    if {$count > 0} {
      lappend edges [list $term $count]
    } else {
      set count 0
    }
    if {$below ne ""} {
      lappend edges {*}[tree_balance_edges $below $per_buffer $target [expr {$above + $count * $per_buffer}]]
    }
  }
  return $edges
}

proc tree_balance_insert {term count} {
  global tree_balance_buffers delay_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_buffer]
  lassign [[$term getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [llength $tree_balance_buffers]
    set delay [odb::dbInst_create $block $master tree_delay_buffer_$number]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block tree_delay_$number]
    $net setSigType CLOCK
    set input [$term getNet]
    $term disconnect
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    $term connect $net
    lappend tree_balance_buffers $delay
  }
}

# mean delay of the buffers put in so far, input to output at the slow corner
proc tree_balance_buffer_delay {} {
  global tree_balance_buffers
  set total 0.0
  set count 0
  foreach delay $tree_balance_buffers {
    set name [$delay getName]
    set input [tree_balance_arrival [get_pins $name/A]]
    set output [tree_balance_arrival [get_pins $name/Y]]
    if {$input ne "" && $output ne ""} {
      set total [expr {$total + $output - $input}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# returns the number of delay buffers put in
proc tree_balance {root_net per_buffer} {
  global tree_balance_late_cache tree_balance_buffers
  set tree_balance_buffers {}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    if {[llength $tree_balance_buffers]} {
      set per_buffer [tree_balance_buffer_delay]
    }
    set tree_balance_late_cache [dict create]
    set target [tree_balance_late $root_net]
    set edges [tree_balance_edges $root_net $per_buffer $target 0.0]
    set added 0
    foreach edge $edges {
      lassign $edge term count
      tree_balance_insert $term $count
      incr added $count
    }
    puts [format "tree balance: round %d, registers up to %.1f ps, %.1f ps a buffer, %d delay buffers on %d edges" \
      $round $target $per_buffer $added [llength $edges]]
    if {$added == 0} {
      break
    }
    detailed_placement
  }
  return [llength $tree_balance_buffers]
}
