source [file dirname [info script]]/../flow/scripts/open.tcl

set stage $::env(STAGE)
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

proc present {path} {
  set found [file exists $path]
  check file {$found} $path
  return $found
}

if {![present $build/$stage.odb]} {
  error "no database to check"
}
read_db $build/$stage.odb
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# lanes: one in each corner
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set corners {}
foreach lane [sort_by_name [find_instances bvh_lane]] {
  set box [$lane getBBox]
  set row [expr {[$box yMin] + [$box yMax] > 2 * $middle_y ? "north" : "south"}]
  set column [expr {[$box xMin] + [$box xMax] < 2 * $middle_x ? "west" : "east"}]
  dict lappend corners $row-$column [$lane getName]
}
set orientations {north-west R0 north-east MY south-west MX south-east R180}
set count [llength [find_instances bvh_lane]]
check lanes {$count == 4 && [lsort [dict keys $corners]] eq [lsort [dict keys $orientations]]} "$count lanes, in the corners $corners"
if {$failures} {
  error "the lanes are not 2x2, so channels, spine and pin windows can't be measured"
}
set lanes {}
dict for {corner name} $corners {
  dict set lanes $corner [$block findInst [lindex $name 0]]
}

proc edge_of {corner side} {
  global lanes
  return [[[dict get $lanes $corner] getBBox] $side]
}

# spine and channel, also the pin windows
set spine_west [expr {max([edge_of north-west xMax], [edge_of south-west xMax])}]
set spine_east [expr {min([edge_of north-east xMin], [edge_of south-east xMin])}]
set channel_bottom [expr {max([edge_of south-west yMax], [edge_of south-east yMax])}]
set channel_top [expr {min([edge_of north-west yMin], [edge_of north-east yMin])}]

set aligned [expr {[edge_of north-west xMin] == [edge_of south-west xMin] && [edge_of north-west xMax] == [edge_of south-west xMax]
  && [edge_of north-east xMin] == [edge_of south-east xMin] && [edge_of north-east xMax] == [edge_of south-east xMax]
  && [edge_of north-west yMin] == [edge_of north-east yMin] && [edge_of south-west yMax] == [edge_of south-east yMax]}]
check lanes {$aligned && $spine_east > $spine_west} \
  [format "two columns and two rows, aligned, with a %.2f um spine between the columns" [microns [expr {$spine_east - $spine_west}]]]

# mirrored so that the pins face the spine
set distances {}
foreach corner {north-west north-east south-west south-east} {
  set lane [dict get $lanes $corner]
  set box [$lane getBBox]
  set spine_side [expr {[string match *west $corner] ? [$box xMax] : [$box xMin]}]
  set pins 0
  set away 0
  foreach term [$lane getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set pin_box [$term getBBox]
    if {[$pin_box xMin] != $spine_side && [$pin_box xMax] != $spine_side} {
      incr away
    }
  }
  check lanes {[$lane getOrient] eq [dict get $orientations $corner] && $pins > 0 && $away == 0} \
    "[$lane getName] $corner in [$lane getOrient], $away of $pins pins off the edge facing the spine"
  set clock_box [[$lane findITerm clk] getBBox]
  lappend distances [microns [expr {abs([$clock_box xCenter] - $middle_x) + abs([$clock_box yCenter] - $middle_y)}]]
}
set spread [expr {[tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances]}]
check lanes {$spread < 0.2} "lane clk pins [join [lmap distance $distances {format %.2f $distance}]] um from the die centre"

# channels: a gap with no rows and no cells is a plain channel, and only the
# spine between the columns may hold either
proc contents {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr rows [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bvh_lane" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    incr cells [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
  }
  return [list $rows $cells]
}

set channel_limit 10.0
foreach {first second direction} {
  south-west north-west north-south
  south-east north-east north-south
  north-west north-east east-west
  south-west south-east east-west
} {
  set near [[dict get $lanes $first] getBBox]
  set far [[dict get $lanes $second] getBBox]
  if {$direction eq "north-south"} {
    set x0 [expr {max([$near xMin], [$far xMin])}]
    set x1 [expr {min([$near xMax], [$far xMax])}]
    set y0 [$near yMax]
    set y1 [$far yMin]
    set gap [expr {$y1 - $y0}]
  } else {
    set x0 [$near xMax]
    set x1 [$far xMin]
    set y0 [expr {max([$near yMin], [$far yMin])}]
    set y1 [expr {min([$near yMax], [$far yMax])}]
    set gap [expr {$x1 - $x0}]
  }
  lassign [contents $x0 $y0 $x1 $y1] rows cells
  set plain [expr {$rows == 0 && $cells == 0}]
  check channels {$gap >= 0 && ($plain ? $gap <= [dbu $channel_limit] : $direction eq "east-west")} \
    [format "%s to %s, %s: %.2f um, %d rows, %d cells" [[dict get $lanes $first] getName] [[dict get $lanes $second] getName] \
    [expr {$plain ? "plain channel" : "spine"}] [microns $gap] $rows $cells]
}

# spine: all of the top's own cells and SRAMs
set macros 0
set cells 0
set unplaced 0
set macros_outside 0
set cells_outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bvh_lane"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set outside [expr {[$box xMin] < $spine_west || [$box xMax] > $spine_east}]
  if {[$master isBlock]} {
    incr macros
    incr macros_outside $outside
  } else {
    incr cells
    incr cells_outside $outside
  }
}
check spine {$macros > 0 && $macros_outside == 0} "$macros_outside of $macros SRAMs outside the spine"
# tie cells are placed at the floorplan, beside loads that are not placed yet
if {$unplaced} {
  puts "note spine: $unplaced cells not placed at $stage, so cells are judged after global placement"
} else {
  check spine {$cells_outside == 0} "$cells_outside of $cells cells outside the spine"
}

# pins: edge, window and layers of each port
set plan {
  l2_* {south spine}
  cmd_* {west channel}
  ring_* {west channel}
  clk {west channel}
  rst_n {west channel}
  scan_* {north spine}
}
set unplanned {}
set counts {}
set misplaced {}
set off_layer {}
set positions {}
set west_top ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  foreach {pattern place} $plan {
    if {[string match $pattern $name]} {
      set group $pattern
      break
    }
  }
  if {$group eq ""} {
    lappend unplanned $name
    continue
  }
  lassign [dict get $plan $group] edge window
  dict incr counts $group
  if {[llength [$bterm getBPins]] == 0} {
    dict lappend misplaced $group $name
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east"
    : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$window eq "spine"} {
    set inside [expr {$x >= $spine_west && $x <= $spine_east}]
  } else {
    set inside [expr {$y >= $channel_bottom && $y <= $channel_top}]
  }
  if {$side ne $edge || !$inside} {
    dict lappend misplaced $group $name
  }
  set layer [[$box getTechLayer] getName]
  set layers [expr {$edge in {west east} ? $pin_layers_side : $pin_layers_edge}]
  if {$layer ni $layers} {
    dict lappend off_layer $group $name
  }
  dict lappend positions "$side $layer" [expr {$side in {west east} ? $y : $x}]
  if {$side eq "west" && ($west_top eq "" || $y > [lindex $west_top 1])} {
    set west_top [list $name $y]
  }
}
check pins {[llength $unplanned] == 0} [string trim "[llength $unplanned] pins outside the pin plan [lrange $unplanned 0 4]"]
if {[dict size $positions] == 0} {
  puts "note pins: no pins placed at $stage, so pins are judged from 3_1_pins on"
} else {
  foreach {group place} $plan {
    lassign $place edge window
    set layers [expr {$edge in {west east} ? $pin_layers_side : $pin_layers_edge}]
    set wrong_place [expr {[dict exists $misplaced $group] ? [dict get $misplaced $group] : {}}]
    set wrong_layer [expr {[dict exists $off_layer $group] ? [dict get $off_layer $group] : {}}]
    set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    check pins {$count > 0 && [llength $wrong_place] == 0 && [llength $wrong_layer] == 0} [string trim \
      "$group: $count pins, [llength $wrong_place] off the $edge edge within the $window, [llength $wrong_layer] off $layers\
      [lrange [lsort -unique [concat $wrong_place $wrong_layer]] 0 2]"]
  }
  check pins {[lindex $west_top 0] eq "clk"} "[lindex $west_top 0] is the west pin nearest the north lanes"
  dict for {key places} $positions {
    if {[llength $places] < 2} {
      continue
    }
    set pitch [[$tech findLayer [lindex $key 1]] getPitch]
    set places [lsort -integer $places]
    set closest [expr {[lindex $places 1] - [lindex $places 0]}]
    for {set i 2} {$i < [llength $places]} {incr i} {
      set closest [expr {min($closest, [lindex $places $i] - [lindex $places [expr {$i - 1}]])}]
    }
    check pins {$closest >= $pin_spacing_tracks * $pitch} [format "%s pins at least %.3f um apart" $key [microns $closest]]
  }
}

# routing and supply layers against the limits
if {[present $project/signoff/$level.limits.toml]} {
  set limits [open $project/signoff/$level.limits.toml]
  set text [read $limits]
  close $limits
  regexp {top_layer = "(M[0-9])"} $text -> top_layer
  regexp {top_supply_layer = "(M[0-9])"} $text -> top_supply_layer
  check layers {[lindex $signal_layers end] eq $top_layer} "signal layers [join $signal_layers -], limit $top_layer"
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_pins
        }
      }
    }
  }
  check layers {$high_pins == 0} "$high_pins signal pin shapes above $top_layer"

  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set supply_layers {}
  set high_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        dict set supply_layers [$layer getName] 1
        if {[$layer getRoutingLevel] > $supply_level} {
          incr high_wires
        }
      }
    }
  }
  if {[dict size $supply_layers] == 0} {
    puts "note layers: no supply shapes at $stage, so the grid is judged from 2_2_pdn on"
  } else {
    check layers {$high_wires == 0} "$high_wires supply shapes above $top_supply_layer"
    check layers {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]} \
      "supply shapes on [lsort [dict keys $supply_layers]]"
    foreach net {VDD VSS} {
      set layers {}
      set bterm [$block findBTerm $net]
      if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
          foreach box [$pin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
      }
      check layers {[dict keys $layers] eq $top_supply_layer} "$net pins on [dict keys $layers]"
    }
  }
}

# threshold voltage mix, well taps left out
proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
  return [list $slvt $cells]
}

set slvt_limit 0.28
lassign [slvt_share $block] slvt cells
check slvt {$cells > 0 && $slvt <= $slvt_limit * $cells} \
  [format "%s: %d of %d cells, %.1f%%" $level $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# the lane, from its own database
if {[present $lane_build/$stage.odb]} {
  set lane_database [odb::dbDatabase_create]
  odb::read_db $lane_database $lane_build/$stage.odb
  set lane_block [[$lane_database getChip] getBlock]
  lassign [slvt_share $lane_block] slvt cells
  check slvt {$cells > 0 && $slvt <= $slvt_limit * $cells} \
    [format "bvh_lane: %d of %d cells, %.1f%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

  # same rule as the lane's floorplan check
  if {[present $lane_build/1_synth.stat]} {
    set lane_settings [interp create]
    $lane_settings eval [list source $project/flow/bvh_lane/settings.tcl]
    set lane_utilisation [$lane_settings eval {set utilisation}]
    interp delete $lane_settings
    set stat [open $lane_build/1_synth.stat]
    set synth_area 0.0
    regexp {Chip area for module '.bvh_lane': ([0-9.]+)} [read $stat] -> synth_area
    close $stat
    set core [$lane_block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set start [expr {$synth_area / $core_area}]
    check utilisation {abs($start - $lane_utilisation) < 0.015} \
      [format "bvh_lane: %.3f at synthesis against %.2f" $start $lane_utilisation]
  }
}

if {$failures} {
  error "$failures top checks failed"
}
