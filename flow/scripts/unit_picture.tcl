read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDefUnits]

proc microns {box} {
  global micron
  format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $micron}
  }]
}

# first level of a flat hierarchical name, generate index dropped
proc unit_of {name} {
  if {[regexp {^[ug]_[^./\\\[]*} $name unit]} {
    return $unit
  }
  return ""
}

# cells, their nets and the units known from names
set inserted {^(place|rebuffer|clone|split|wire|load_slew|max_cap|max_length|fanout|input|output|hold|clkbuf|clkload|delay)\d+|^scan_\w+_buffer}
set count 0
set anonymous {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  set name [$inst getName]
  if {$type eq "BLOCK"} {
    lappend macros "macro [string map {\\ {}} $name] [microns [$inst getBBox]]"
    continue
  }

  set id [incr count]
  set bounds($id) [microns [$inst getBBox]]
  set nets($id) {}
  set unnamed [regexp {^_\d+_} $name]
  if {$unnamed} {
    set unit($id) ""
  } elseif {[regexp $inserted $name]} {
    set unit($id) repair
  } elseif {[string match CORE_TIE* $type]} {
    set unit($id) other
  } else {
    set unit($id) [unit_of $name]
    if {$unit($id) eq ""} {
      set unit($id) other
    }
  }
  set driven ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_id [$net getId]
    lappend nets($id) $net_id
    lappend members($net_id) $id
    if {$unnamed && [$iterm isOutputSignal]} {
      set driven [unit_of [$net getName]]
    }
  }
  if {$unnamed} {
    if {$driven ne ""} {
      set unit($id) $driven
    } else {
      lappend anonymous $id
    }
  }
}
set known [expr {$count - [llength $anonymous]}]

# Yosys flattens the netlist and keeps names only on registers and some
# nets, so an anonymous cell takes the unit most common among its
# neighbours, wave by wave out from the named cells. Nets above 32 pins
# (clock, reset, scan enable) are left out so that they join no units.
foreach net_id [array names members] {
  if {[llength $members($net_id)] > 32} {
    unset members($net_id)
  }
}
set pending $anonymous
set waves 0
while {[llength $pending] > 0} {
  set found {}
  set waiting {}
  foreach id $pending {
    set tally [dict create]
    foreach net_id $nets($id) {
      if {![info exists members($net_id)]} {
        continue
      }
      foreach neighbour $members($net_id) {
        set label $unit($neighbour)
        if {[string match {[ug]_*} $label]} {
          dict incr tally $label
        }
      }
    }
    if {[dict size $tally] == 0} {
      lappend waiting $id
      continue
    }
    set best ""
    set most 0
    dict for {label votes} $tally {
      if {$votes > $most} {
        set best $label
        set most $votes
      }
    }
    lappend found $id $best
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {id label} $found {
    set unit($id) $label
  }
  set pending $waiting
  incr waves
}
foreach id $pending {
  set unit($id) other
}

set output [open $::env(OUT) w]
puts $output "# [$block getName]: $count cells, $known by name, [expr {[llength $anonymous] - [llength $pending]}] by connectivity in $waves waves, [llength $pending] left as other"
puts $output "die [microns [$block getDieArea]]"
for {set id 1} {$id <= $count} {incr id} {
  puts $output "cell $unit($id) $bounds($id)"
}
foreach line $macros {
  puts $output $line
}

# block pins, supplies left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $output "pin [microns $box]"
    }
  }
}
close $output
puts "unit_picture: $count cells, $known by name, $waves waves, [llength $pending] left as other"
