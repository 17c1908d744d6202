source [file dirname [info script]]/open.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
read_timing
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "sdc: $line"
  }
}

# unconstrained endpoints and unclocked registers
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the registers behind the gates are untimed here and the check
# is left to sign-off.
if {$::env(MODE) eq "func"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  sta::redirect_string_begin
  set clean [check_setup -verbose]
  set messages [sta::redirect_string_end]
  if {!$clean} {
    fail "timing setup:\n$messages"
  }
}

# macros placed on the grid, inside the die, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

if {$failures} {
  error "$failures checks failed on $stage"
}
puts "checks passed on $stage with [file tail $::env(SDC)]"
