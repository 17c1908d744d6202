# The top's own scan chains (the core chains and the ring's chain) are
# stitched at placement in strips, by location alone, so that neighbours in
# a chain hang on different leaves of the clock tree. Each scan input then
# sees the skew between two leaves on a path of one wire: the tree of
# run 53 needed 14,393 of its 18,499 hold buffers on scan inputs. Once the
# tree stands, each chain is stitched again in the same flops and the same
# length: the flops of one clock leaf follow one another, in the order that
# they had in the chain, and the leaves follow one another in the mean
# order of their flops. A scan input then sees another leaf only where the
# chain passes from one leaf to the next.

set block [ord::get_db_block]
# chain_plan: the chain numbers of each clock domain
source [file dirname [info script]]/scan.tcl

# the driver of a net, or an empty string
proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The chain's source of an input pin, through repair buffers: the flop
# whose output feeds it, or the net behind the chain's port buffer.
proc scan_source {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set input [[lindex [input_terms $inst] 0] getNet]
    if {[llength [$input getBTerms]]} {
      return [list port $net]
    }
    set net $input
  }
  return ""
}

# every top scan flop under the net or flop that feeds it
set next_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set source [scan_source [$inst findITerm SI]]
    if {[llength $source] == 0} {
      error "scan order: the scan input of [$inst getName] comes from no flop or scan port"
    }
    dict set next_of [lindex $source 1] $inst
  }
}

# A buffer left without loads once its scan inputs are taken away goes, and
# so do the buffers before it that fed only it. The chain's head, the net
# behind its scan-in port buffer, stays: without it the port would read
# nothing once the chain is stitched again.
proc remove_unloaded {net head} {
  set removed 0
  while {$net ne "NULL" && $net ne $head && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      break
    }
    set input [[lindex [input_terms $inst] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# groups of {position flop} pairs, or groups of such groups, by the mean
# position in the chain of the flops that they hold
proc group_positions {group} {
  if {[llength [lindex $group 0]] == 2 && [string is integer [lindex $group 0 0]]} {
    return [lmap member $group {lindex $member 0}]
  }
  return [concat {*}[lmap inner $group {group_positions $inner}]]
}

proc mean_sorted {groups} {
  set keyed {}
  foreach group $groups {
    set positions [group_positions $group]
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}] $group]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

# links in a chain between flops of two clock leaves
proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# A link of the chain that runs further than this from the flop that drives
# it gets a buffer beside that flop, so that the flop's functional loads do
# not take the long scan wire too: run 53's placement with its chains
# stitched again and no such buffer read -244.7 ps at SS on a context
# register, whose path starts at a flop with 19.9 fF and a 256 ps slew on
# its output (scratch clock run on commit 5f65cf2).
set scan_link_um 10.0
set scan_link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_links 0

# the net that a scan input or the scan-out port buffer is to take, from the
# output net of the flop before it in the chain
proc scan_link {driver net load} {
  global block scan_link_um scan_link_master scan_links
  if {$driver eq ""} {
    return $net
  }
  lassign [$driver getLocation] x y
  lassign [$load getLocation] load_x load_y
  if {[microns [expr {abs($x - $load_x) + abs($y - $load_y)}]] <= $scan_link_um} {
    return $net
  }
  set buffer [odb::dbInst_create $block $scan_link_master scan_link_buffer_$scan_links]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block scan_link_$scan_links]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link
  incr scan_links
  return $link
}

set removed_buffers 0
foreach chain [concat {*}[dict values $chain_plan]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # the chain as stitched, from the net behind its port buffer
  set head ""
  foreach term [[$scan_in getNet] getITerms] {
    set head [[[$term getInst] findITerm Y] getNet]
  }
  set order {}
  set key $head
  while {[dict exists $next_of $key]} {
    set flop [dict get $next_of $key]
    lappend order $flop
    set key $flop
  }
  if {[llength $order] == 0} {
    error "scan order: chain $chain has no flops behind its port buffer"
  }

  # the tail's output reaches the scan-out port buffer, through repair
  # buffers that may serve other loads too
  set tail_buffer ""
  foreach term [[$scan_out getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set tail_buffer [$term getInst]
    }
  }
  set tail_source [scan_source [$tail_buffer findITerm A]]
  if {[lindex $tail_source 1] ne [lindex $order end]} {
    error "scan order: chain $chain does not end at its scan-out port buffer"
  }

  # Flops by clock leaf, in chain order within a leaf; leaves by the tree
  # net that feeds their buffer, so that a chain passes mostly between
  # sibling leaves; both by the mean position of their flops in the chain.
  set leaves [dict create]
  set index 0
  foreach flop $order {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set parents [dict create]
  dict for {leaf members} $leaves {
    set parent $leaf
    set driver [scan_driver [$block findNet $leaf]]
    if {$driver ne "" && [llength [input_terms [$driver getInst]]] == 1} {
      set parent [[[lindex [input_terms [$driver getInst]] 0] getNet] getName]
    }
    dict lappend parents $parent $members
  }
  set new_order {}
  foreach item [mean_sorted [dict values $parents]] {
    foreach members [mean_sorted $item] {
      foreach member $members {
        lappend new_order [lindex $member 1]
      }
    }
  }

  # a chain must not end on the first stage of a synchroniser
  if {[is_sync_first_stage [lindex $new_order end]]} {
    set index [expr {[llength $new_order] - 2}]
    while {[is_sync_first_stage [lindex $new_order $index]]} {
      incr index -1
    }
    set new_order [concat [lreplace $new_order $index $index] [list [lindex $new_order $index]]]
  }

  # stitch again: scan inputs straight from the outputs, and the port
  # buffer from the new tail
  foreach flop $new_order {
    set old [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    incr removed_buffers [remove_unloaded $old $head]
  }
  set old [[$tail_buffer findITerm A] getNet]
  [$tail_buffer findITerm A] disconnect
  incr removed_buffers [remove_unloaded $old $head]
  set net $head
  set previous ""
  foreach flop $new_order {
    [$flop findITerm SI] connect [scan_link $previous $net $flop]
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  [$tail_buffer findITerm A] connect [scan_link $previous $net $tail_buffer]

  puts [format "scan order: chain %d, %d flops on %d clock leaves, %d leaf changes, %d before" \
    $chain [llength $new_order] [dict size $leaves] [leaf_changes $new_order] [leaf_changes $order]]
}
puts "scan order: $removed_buffers repair buffers on the old scan paths removed, $scan_links link buffers added"
