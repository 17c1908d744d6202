source [file dirname [info script]]/../flow/scripts/open.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {what condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $what: $message"
  } else {
    puts "FAIL $what: $message"
    incr failures
  }
}

proc box_um {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# utilisation and outline
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set stat [open $build/1_synth.stat]
regexp "Chip area for module '.$level': (\[0-9.\]+)" [read $stat] -> synth_area
close $stat
set start [expr {$synth_area / $core_area}]
check utilisation {abs($start - $utilisation) < 0.015} [format "%.3f at synthesis against %.2f" $start $utilisation]
set placed 0.0
# fillers of a final database are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  }
  set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
check utilisation {$placed / $core_area < 0.70} [format "%.3f placed" [expr {$placed / $core_area}]]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
check outline {$aspect <= 1.5} [format "%.1f x %.1f um, aspect ratio %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]

# macro row: upright, along the north edge, facing pairs
set rams [sort_by_name [find_instances fakeram_256x128]]
set columns {}
foreach ram $rams {
  lappend columns [list [[$ram getBBox] xMin] $ram]
}
set row {}
foreach item [lsort -integer -index 0 $columns] {
  lappend row [lindex $item 1]
}
set orientations {}
foreach ram $row {
  lappend orientations [$ram getOrient]
  check macros {[[$ram getBBox] yMax] == [$core yMax] || [[$ram getBBox] yMax] > [$core yMax] - [dbu 0.1]} \
    "[$ram getName] [$ram getOrient] at [box_um [$ram getBBox]], top on the core edge"
}
check macros {$orientations eq {MY R0 MY R0 MY R0}} "pairs face their channels ($orientations)"
foreach pair {0 2 4} {
  set gap [microns [expr {[[[lindex $row [expr {$pair + 1}]] getBBox] xMin] - [[[lindex $row $pair] getBBox] xMax]}]]
  check macros {abs($gap - $pin_channel) < 0.1} [format "pin channel %.2f um" $gap]
}
set sort_columns {}
foreach ram [lrange $row 2 end] {
  lappend sort_columns [string match *u_sort* [$ram getName]]
}
check macros {$sort_columns eq {1 1 1 1}} "sort SRAMs in the two pairs nearest the pin edge"

# keep-outs: no row and no cell in a macro halo
set halos {}
foreach ram $rams {
  set box [$ram getBBox]
  lappend halos [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}
proc inside_halo {x y} {
  global halos
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set rows_in_halo 0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr rows_in_halo
    }
  }
}
check keep-outs {$rows_in_halo == 0} "$rows_in_halo rows reach into a $macro_halo um macro halo"
set cells_in_halo 0
set off_rows 0
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[inside_halo [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr cells_in_halo
  }
  if {([$box yMin] - [$core yMin]) % [$site getHeight] || ([$box xMin] - [$core xMin]) % [$site getWidth]} {
    incr off_rows
  }
}
# before detailed placement, cells are not yet in the rows
if {$off_rows} {
  puts "note keep-outs: $off_rows cells off the rows, so cells in halos are judged after detailed placement"
} else {
  check keep-outs {$cells_in_halo == 0} "$cells_in_halo cells in a macro halo"
}

# pins: east edge, beside the logic band, on the pin layers, two tracks apart
set band_top [expr {[[[lindex $rams 0] getBBox] yMin] - [dbu $macro_halo]}]
set wrong_side {}
set wrong_layer {}
set lowest ""
set positions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] != [$die xMax] || $y < [$core yMin] || $y > $band_top} {
    lappend wrong_side [$bterm getName]
  }
  if {$layer ni $pin_layers} {
    lappend wrong_layer [$bterm getName]
  }
  dict lappend positions $layer $y
  if {$lowest eq "" || $y < [lindex $lowest 1]} {
    set lowest [list [$bterm getName] $y]
  }
}
check pins {[llength $wrong_side] == 0} "[llength $wrong_side] pins off the east edge window [lrange $wrong_side 0 4]"
check pins {[llength $wrong_layer] == 0} "[llength $wrong_layer] pins off $pin_layers [lrange $wrong_layer 0 4]"
check pins {[lindex $lowest 0] eq "clk"} "[lindex $lowest 0] is the pin nearest the die centre"
dict for {layer ys} $positions {
  if {[llength $ys] < 2} {
    continue
  }
  set pitch [[$tech findLayer $layer] getPitch]
  set closest 0
  set ys [lsort -integer $ys]
  for {set i 1} {$i < [llength $ys]} {incr i} {
    set step [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]]}]
    if {$closest == 0 || $step < $closest} {
      set closest $step
    }
  }
  check pins {$closest >= $pin_spacing_tracks * $pitch} [format "%s pins at least %.3f um apart" $layer [microns $closest]]
}

# routing and supply layers against the limits
set limits [open $project/signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "(M[0-9])"} $text -> top_layer
regexp {top_supply_layer = "(M[0-9])"} $text -> top_supply_layer
check layers {[lindex $signal_layers end] eq $top_layer} "signal layers [join $signal_layers -], limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check layers {$high_pins == 0} "$high_pins pin shapes above $top_layer"
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
        incr high_wires
      }
    }
  }
}
check layers {$high_wires == 0} "$high_wires supply shapes above $top_supply_layer"
foreach net {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  check layers {[dict keys $layers] eq $supply_pin_layer} "$net pins on [dict keys $layers]"
}

# scan: every flop a scan flop, on one chain, one clock domain a chain
proc chain_targets {net} {
  set targets {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend targets [list port $bterm]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$term getMTerm] getName] -> index]} {
        lappend targets [list block [$inst findITerm "scan_out\[$index\]"]]
      } elseif {[is_scan_flop $inst]} {
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend targets [list flop $inst]
        }
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $targets
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    dict set flops [$inst getName] 0
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
check scan {$plain == 0} "$plain flip-flops without scan"
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set domains {}
  set count 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      set end [$target getName]
      break
    }
    if {$kind eq "block"} {
      set net [$target getNet]
      continue
    }
    dict incr flops [$target getName]
    dict set domains [clock_port [$target findITerm CLK]] 1
    set last $target
    incr count
    set net [[$target findITerm QN] getNet]
  }
  if {$count} {
    dict lappend lengths [dict keys $domains] $count
  }
  check scan {$end eq "scan_out\[$chain\]"} "chain $chain: $count flops from scan_in\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}]"
  check scan {[dict size $domains] <= 1} "chain $chain: clock domains [dict keys $domains]"
  check scan {$last eq "" || ![is_sync_first_stage $last]} "chain $chain: ends on [expr {$last eq "" ? "a block" : [$last getName]}]"
}
set missed 0
set repeated 0
dict for {name uses} $flops {
  incr missed [expr {$uses == 0}]
  incr repeated [expr {$uses > 1}]
}
check scan {$missed == 0 && $repeated == 0} "[dict size $flops] scan flops, $missed on no chain, $repeated on several"
dict for {domain counts} $lengths {
  check scan {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 2} "$domain chain lengths $counts"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
