source [file dirname [info script]]/open.tcl

open_stage 3_2_global
source $project/flow/$level/scan.tcl
set block [ord::get_db_block]
set die [$block getDieArea]

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_[llength [$block getNets]]]
  }
  return $net
}

# Removes what drove a net that lost its last load: a tie cell, and buffers before it.
proc remove_dead {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      return
    }
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set inputs [input_terms $inst]
    if {[llength $inputs] > 1} {
      return
    }
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 0.27])}]
  return [list $x $y]
}

# Every port that switches gets a buffer next to its pin, as buffer_ports
# gave the others.
proc port_buffer {bterm {inside ""}} {
  set block [ord::get_db_block]
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}buffer]
  $buffer setLocation {*}[port_location $bterm]
  $buffer setPlacementStatus PLACED
  set old [$bterm getNet]
  $bterm disconnect
  remove_dead $old

  # write_verilog joins a port to the net of its name, so a net that still
  # carries the name, such as a tie shared by several ports, gives it up
  set holder [$block findNet [$bterm getName]]
  if {$holder ne "NULL"} {
    $holder rename [regsub -all {[][]} [$bterm getName] _]released
  }
  set outside [odb::dbNet_create $block [$bterm getName]]
  if {$inside eq ""} {
    set inside [new_net ${name}buffered]
  }
  $bterm connect $outside
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outside
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outside
  }
  return $inside
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains through the lanes
dict for {lane chains} $lane_chains {
  set inst [$block findInst $lane]
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set scan_in [$inst findITerm "scan_in\[$index\]"]
    set old [$scan_in getNet]
    $scan_in disconnect
    remove_dead $old
    $scan_in connect [port_buffer [$block findBTerm "scan_in\[$chain\]"]]
    set scan_out [$inst findITerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dead $old
    $scan_out connect [port_buffer [$block findBTerm "scan_out\[$chain\]"] [new_net ${lane}_scan_out_$index]]
    puts "chain $chain: through $lane"
  }
}

# The flops of a domain are cut into strips along the edge that holds the
# scan pins, one strip a chain. Each chain runs away from the edge in the
# near half of its strip and back in the far half, in rows of 3 um.
set box [[lindex [[$block findBTerm "scan_in\[[lindex [dict values $chain_plan] 0 0]\]"] getBPins] 0] getBBox]
if {[$box xMax] >= [$die xMax]} {
  lassign [list 1 [$die xMax]] across edge
} elseif {[$box xMin] <= [$die xMin]} {
  lassign [list 1 [$die xMin]] across edge
} elseif {[$box yMax] >= [$die yMax]} {
  lassign [list 0 [$die yMax]] across edge
} else {
  lassign [list 0 [$die yMin]] across edge
}
set row [dbu 3.0]

proc snake {flops outward} {
  global across edge row
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set position [expr {$across ? $y : $x}]
    set depth [expr {abs(($across ? $x : $y) - $edge) / $row}]
    if {!$outward} {
      set depth [expr {100000 - $depth}]
    }
    set key [expr {$depth % 2 ? -$position : $position}]
    lappend keyed [list $depth $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

dict for {domain chains} $chain_plan {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_port [$inst findITerm CLK]] eq $domain} {
      lassign [$inst getLocation] x y
      lappend flops [list [expr {$across ? $y : $x}] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $chains]
  set ports {}
  foreach chain $chains {
    lappend ports [list [lindex [pin_centre "scan_in\[$chain\]"] $across] $chain]
  }
  set ports [lsort -integer -index 0 $ports]

  for {set strip 0} {$strip < $count} {incr strip} {
    set from [expr {$strip * [llength $flops] / $count}]
    set to [expr {($strip + 1) * [llength $flops] / $count - 1}]
    set members {}
    foreach item [lrange $flops $from $to] {
      lappend members [lindex $item 1]
    }
    set half [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]

    # a chain must not end on the first stage of a synchroniser
    if {[is_sync_first_stage [lindex $order end]]} {
      set index [expr {[llength $order] - 2}]
      while {[is_sync_first_stage [lindex $order $index]]} {
        incr index -1
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set chain [lindex $ports $strip 1]
    set net [port_buffer [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net [$flop findITerm QN] "[$flop getName]_scan"]
    }
    port_buffer [$block findBTerm "scan_out\[$chain\]"] $net
    puts "chain $chain: $domain, [llength $order] flops"
  }
}

save_stage 3_3_stitch
