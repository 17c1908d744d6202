source [file dirname [info script]]/../flow/scripts/open.tcl

open_stage frozen_final

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# incremental routing from the frozen routes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# registers by their RTL names, which synthesis keeps ahead of a $ suffix
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    set registers([string map {\\ {}} [lindex [split [$inst getName] \$] 0]]) $inst
  }
}

# A flop has only QN, so the net of a register holds the register's
# complement.
proc inverted {name} {
  global registers
  return [[$registers($name) findITerm QN] getNet]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point 3 um out from a macro pin
proc pin_position {term} {
  lassign [centre [$term getBBox]] x y
  lassign [centre [[$term getInst] getBBox]] macro_x
  set offset [expr {$x < $macro_x ? -[dbu 3.0] : [dbu 3.0]}]
  return [list [expr {$x + $offset}] $y]
}

# where a net starts: its driver, or the macro pin that drives it
proc net_position {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      return [pin_position $term]
    }
    return [centre [$inst getBBox]]
  }
  error "net [$net getName] has no driver"
}

set touched {}
set added {}
set wanted {}

# A new gate stands at the mean of its inputs' positions and drives a net of
# its own; the legaliser moves it to a free site later.
proc gate {master name inputs} {
  global db block touched added wanted
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  set x 0
  set y 0
  foreach net $inputs term [input_terms $cell] {
    $term connect $net
    lassign [net_position $net] net_x net_y
    set x [expr {$x + $net_x}]
    set y [expr {$y + $net_y}]
    lappend touched $net
  }
  $cell setLocation [expr {$x / [llength $inputs]}] [expr {$y / [llength $inputs]}]
  $cell setPlacementStatus PLACED
  dict set wanted $cell [$cell getLocation]
  set output [odb::dbNet_create $block ${name}_y]
  foreach term [$cell getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  lappend touched $output
  lappend added $cell
  return $output
}

# exclusive OR of a list of nets, the last gate given
proc parity_tree {name nets last {master XOR2x2_ASAP7_75t_R}} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    for {set index 0} {$index + 1 < [llength $nets]} {incr index 2} {
      if {[llength $nets] == 2} {
        set master $last
      }
      lappend next [gate $master ${name}_${level}_[expr {$index / 2}] [lrange $nets $index [expr {$index + 1}]]]
    }
    if {[llength $nets] % 2} {
      lappend next [lindex $nets end]
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Write parity goes in bits 103 to 100 in place of their tie cells. The
# write data reach the multiplexer's outputs late (its select fans out to 100
# bits), so the trees start there, ahead of any buffer towards the pins, and
# use SLVT cells.
proc source_net {net} {
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[lindex [input_terms $driver] 0] getNet]
  }
}

foreach slot {0 1} {
  set ram [$block findInst u_refit.u_node$slot.u_ram]
  for {set field 0} {$field < 4} {incr field} {
    set write_bits {}
    for {set bit [expr {25 * $field}]} {$bit < 25 * $field + 25} {incr bit} {
      lappend write_bits [source_net [pin_net $ram "wd_in\[$bit\]"]]
    }
    set write_pin [$ram findITerm "wd_in\[[expr {100 + $field}]\]"]
    set tie_net [$write_pin getNet]
    $write_pin disconnect
    foreach term [$tie_net getITerms] {
      if {![string match TIELO* [[[$term getInst] getMaster] getName]]} {
        error "[[$write_pin getMTerm] getName] of [$ram getName] shares its tie net"
      }
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie_net
    set parity [parity_tree u_refit.write_parity_${slot}_$field $write_bits XNOR2x2_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL]
    $write_pin connect $parity

    # the last gate goes to the pin
    foreach term [$parity getITerms] {
      if {[$term isOutputSignal]} {
        set root [$term getInst]
      }
    }
    $root setLocation {*}[pin_position $write_pin]
    dict set wanted $root [$root getLocation]
  }
}

# read check of every field, parity bit included
set field_fail {}
foreach slot {0 1} {
  set ram [$block findInst u_refit.u_node$slot.u_ram]
  set fails {}
  for {set field 0} {$field < 4} {incr field} {
    set read_bits {}
    for {set bit [expr {25 * $field}]} {$bit < 25 * $field + 25} {incr bit} {
      lappend read_bits [pin_net $ram "rd_out\[$bit\]"]
    }
    set read_pin [$ram findITerm "rd_out\[[expr {100 + $field}]\]"]
    set parity_net [$read_pin getNet]
    if {$parity_net eq "NULL"} {
      set parity_net [odb::dbNet_create $block u_refit.node_parity_${slot}_$field]
      $read_pin connect $parity_net
    }
    lappend read_bits $parity_net
    lappend fails [parity_tree u_refit.field_fail_${slot}_$field $read_bits XNOR2x2_ASAP7_75t_R]
  }
  lappend field_fail [gate OR4x1_ASAP7_75t_R u_refit.any_fail_$slot $fails]
}

# reads that return this cycle: partner reads of each slot, and pack reads
# of the SRAM that node_select names
set not_pack_valid [inverted pack_valid\[0\]]
set not_select [inverted u_refit.node_select]
set node_return [list \
  [gate NOR2x1_ASAP7_75t_R u_refit.node_return_0 [list $not_pack_valid [gate INVx1_ASAP7_75t_R u_refit.node_select_true [list $not_select]]]] \
  [gate NOR2x1_ASAP7_75t_R u_refit.node_return_1 [list $not_pack_valid $not_select]]]
set read_return {}
foreach slot {0 1} {
  set prefix u_refit.g_slot\[$slot\].u_slot
  set either [gate NAND2x1_ASAP7_75t_R u_refit.partner_first_or_hit_$slot [list [inverted $prefix.m_first] [inverted $prefix.m_hit]]]
  set partner [gate NOR2x1_ASAP7_75t_R u_refit.partner_return_$slot [list [inverted $prefix.m_valid] $either]]
  lappend read_return [gate OR2x2_ASAP7_75t_R u_refit.read_return_$slot [list $partner [lindex $node_return $slot]]]
}
set not_fail [gate AOI22x1_ASAP7_75t_R u_refit.parity_fail_n \
  [list [lindex $read_return 0] [lindex $field_fail 0] [lindex $read_return 1] [lindex $field_fail 1]]]

# The sticky flop sits beside the register on the ungated clock nearest to
# the checker and takes its clock net. It follows the nearest flop on that
# net whose output feeds a scan input directly, in that flop's chain, since
# a flop on a gated branch missed hold on the new scan input by 10 ps.
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [input_terms $driver] 0] getNet]
  }
  return 0
}

proc scan_load {flop} {
  foreach term [[pin_net $flop QN] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  return ""
}

proc nearest {x y test} {
  global block
  set best ""
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || ![{*}$test $inst]} {
      continue
    }
    lassign [centre [$inst getBBox]] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      lassign [list $inst $distance] best best_distance
    }
  }
  puts "eco: [$best getName] at [format %.1f [microns $best_distance]] um"
  return $best
}

proc on_ungated_clock {inst} {
  return [ungated [pin_net $inst CLK]]
}

proc in_chain {clock inst} {
  return [expr {[pin_net $inst CLK] eq $clock && [scan_load $inst] ne ""}]
}

lassign [net_position $not_fail] check_x check_y
set clocked [nearest $check_x $check_y on_ungated_clock]
set previous [nearest {*}[centre [$clocked getBBox]] [list in_chain [pin_net $clocked CLK]]]

set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {parity_error$_SDFFE_PP0P_}]
$flop setLocation {*}[$clocked getLocation]
$flop setPlacementStatus PLACED
dict set wanted $flop [$flop getLocation]
lappend added $flop
set not_parity_error [odb::dbNet_create $block parity_error_n]
[$flop findITerm QN] connect $not_parity_error
foreach pin {CLK SE} {
  [$flop findITerm $pin] connect [pin_net $clocked $pin]
  lappend touched [pin_net $clocked $pin]
}
set next [scan_load $previous]
[$flop findITerm SI] connect [pin_net $previous QN]
$next disconnect
$next connect $not_parity_error
lappend touched [pin_net $previous QN] $not_parity_error

# next state: cleared by reset and at the start of load, else set by a
# failing read and held
set not_reset [inverted reset_n]
set start_load [gate AND3x1_ASAP7_75t_R parity_start_load \
  [list [gate NOR2x1_ASAP7_75t_R parity_start_phase [list [inverted start] [inverted phase\[0\]]]] \
    [inverted phase\[1\]] [inverted phase\[2\]]]]
set keep [gate NOR2x1_ASAP7_75t_R parity_keep [list $not_reset $start_load]]
set raised [gate NAND2x1_ASAP7_75t_R parity_raised [list $not_parity_error $not_fail]]
[$flop findITerm D] connect [gate AND2x2_ASAP7_75t_R parity_next [list $keep $raised]]

# ctl_error takes the parity error as well, outside reset
set error_flop $registers(ctl_error)
set error_pin [$error_flop findITerm D]
set morton_next [$error_pin getNet]
$error_pin disconnect
set parity_next [gate NOR2x1_ASAP7_75t_R ctl_error_parity [list $not_reset $not_parity_error]]
$error_pin connect [gate OR2x2_ASAP7_75t_R ctl_error_next [list $morton_next $parity_next]]
puts "eco: [llength $added] cells added"

# Only the new cells are legalised: every other movable cell is locked and
# gets its own status back afterwards.
set status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend status $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $status {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $wanted $inst] wanted_x wanted_y
  set moved [expr {max($moved, abs($x - $wanted_x) + abs($y - $wanted_y))}]
}
puts "eco: new cells legalised within [format %.2f [microns $moved]] um of their positions"

# nets whose pins changed are routed again
set rerouted 0
foreach net [lsort -unique $touched] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_2_parity.congestion.rpt

# Routing only the changed nets can stop on an untouched pin that has lost
# every access point (DRT-1231), and routing its nets again only moved the
# stop to another pin. Every signal wire is then taken up and routed again
# along the guides, as in the frozen flow's routed repair.
set route_command [list detailed_route -output_drc $build/5_2_parity.drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch $route_command message]} {
  puts "eco: detailed route stopped ($message), so every signal wire is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  {*}$route_command
}
check_antennas -report_file $build/5_2_parity.antenna.rpt

save_stage 5_2_parity
