# Clock gates pushed down into their subtrees.
#
# A gate at the head of a subtree takes its clock a whole subtree's delay
# before its registers, and its enable loses that time: in a read of run
# 61's tree with every register brought to one arrival (clock run 63,
# scratch), the assembler's stage gate took its clock at 416 ps against
# 688 ps at the register that launches its enable, and missed by 241 ps. A
# gate whose enable misses is replaced by copies at the deepest level of its
# subtree that has at most a given number of nets, one copy in front of the
# buffer that drives each of them, with the same enable and test enable;
# the gate's own place takes a clock buffer. The gated clock of every
# register is the same function as before. Copies at every leaf buffer
# spread the enables too far for the later repair to buffer them in time.
# Subtrees with registers above the chosen level, or with anything other
# than buffers and registers, are left as they are.

# The nets of a gate's subtree level by level, from the gate's own output
# net down; returns the deepest level that has at most max_copies nets and
# no register above it, or nothing where that is the gate's own net or the
# subtree holds anything other than buffers and registers.
proc gate_push_cut {net max_copies} {
  set levels [list [list $net]]
  set register_level ""
  for {set level 0} {$level < [llength $levels]} {incr level} {
    set next {}
    foreach current [lindex $levels $level] {
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[tree_balance_is_register $inst]} {
          if {$register_level eq ""} {
            set register_level $level
          }
        } else {
          return {}
        }
      }
    }
    if {[llength $next]} {
      lappend levels $next
    }
  }
  set cut {}
  for {set level 1} {$level < [llength $levels] && $level <= $register_level} {incr level} {
    if {[llength [lindex $levels $level]] <= $max_copies} {
      set cut [lindex $levels $level]
    }
  }
  return $cut
}

# the buffer that drives a net of the cut
proc gate_push_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# pushes every gate of clk whose enable slack at the slow corner is below
# the limit; returns the number of gates pushed
proc gate_push {limit max_copies} {
  global clock_buffer gate_push_copies
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gates {}
  foreach inst [find_instances ICG*] {
    set name [$inst getName]
    if {[tree_balance_arrival [get_pins $name/CLK]] eq ""} {
      continue
    }
    set slack [get_property [get_pins $name/ENA] slack_max]
    if {$slack ne "INF" && $slack < $limit} {
      lappend gates [list $inst $slack]
    }
  }
  set pushed 0
  set gate_push_copies 0
  foreach item $gates {
    lassign $item gate slack
    set name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    set leaves [gate_push_cut $output $max_copies]
    if {[llength $leaves] == 0} {
      puts [format "gate push: %s left, enable slack %.1f ps, no level of its subtree to take copies" $name $slack]
      continue
    }
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set master [$gate getMaster]
    foreach leaf $leaves {
      set driver [gate_push_driver $leaf]
      set input [$driver findITerm A]
      set clock [$input getNet]
      set copy [odb::dbInst_create $block $master gate_copy_$gate_push_copies]
      lassign [$driver getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set gated [odb::dbNet_create $block gate_copy_clock_$gate_push_copies]
      $gated setSigType CLOCK
      $input disconnect
      [$copy findITerm CLK] connect $clock
      [$copy findITerm GCLK] connect $gated
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      $input connect $gated
      incr gate_push_copies
    }
    set clock [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] x y
    odb::dbInst_destroy $gate
    set buffer [odb::dbInst_create $block $buffer_master gate_buffer_$pushed]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $output
    puts [format "gate push: %s, enable slack %.1f ps, %d copies" $name $slack [llength $leaves]]
    incr pushed
  }
  detailed_placement
  return $pushed
}
