# Flat timing across both levels: the top's and the lanes' routed netlists,
# the top's SPEF and each lane instance's SPEF by -path, one mode and one
# corner a session, as sign-off times each level.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set lane_dir $::env(LANE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set project [file normalize [file dirname [info script]]/../..]
set session "FLAT $mode $corner"

set tag [dict get {slow SS fast FF} $corner]
foreach flavor {LVT RVT SLVT} {
  foreach group {AO_ OA_ SIMPLE_} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group${flavor}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib

read_verilog $lane_dir/6_final.v
read_verilog $build/flaxen_bvh/6_final.v
link_design flaxen_bvh

# clock gates in shift
# The gates' SE pins are held at 0 in shift, ahead of the SDC so that its port
# budgets count the gated registers too. With SE at 1 the gate's arc under
# "ENA + !ENA * SE" holds, and OpenSTA then drops the unconditional CLK to
# GCLK arc, the only rising one, so no register behind a gate would be timed.
# With SE at 0 and ENA free the gate passes the clock, as SE at 1 does in
# silicon, and the scan flops keep scan_en at 1 and are timed through SI. The
# warning that these pins differ from scan_en (1521) is suppressed.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {$mode eq "shift"} {
  set enables {}
  foreach gate $gates {
    lappend enables [$gate find_pin SE]
  }
  suppress_msg 1521
  set_case_analysis 0 $enables
}

set ::clock_tree_built 1
read_sdc $project/constraints/flaxen_bvh.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/flaxen_bvh/6_final.spef
set lanes [get_cells -filter "ref_name == bvh_lane" *]
if {[llength $lanes] != 4} {
  error "expected four lane instances, found [llength $lanes]"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_dir/6_final.spef
}

# setup and hold
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 20 -format end > $out/$check.rpt
  report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} >> $out/$check.rpt
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1} {
    error "no $check path was timed"
  }
  set total [sta::total_negative_slack_cmd $side]
  puts [format "%s %s worst %.1f ps total %.1f ps" $session $check [expr {1e12 * $worst}] [expr {1e12 * $total}]]
}

# nets without parasitics would be timed as ideal wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out/annotation.rpt w]
puts -nonewline $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers?} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers?} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts"
}

# A driver whose net has no other pin, such as an SRAM read bit that the lane
# leaves open or a descriptor bit that no logic reads, has no wire, so
# extraction writes no parasitics for it; it drives nothing that is timed.
# Such drivers are counted apart. A driver whose net reaches any other pin,
# a hierarchical one included, stays unannotated and fails the run, and a
# listed name that is not found stops the session.
set unannotated 0
set unloaded 0
set names {}
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated driver} $line]} {
    set in_list 1
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set in_list 0
  } elseif {$in_list && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {[llength $names] != $listed} {
  error "report_parasitic_annotation listed [llength $names] unannotated drivers for a count of $listed"
}
foreach name $names {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "unannotated port $name has no net of its name"
    }
    set self 0
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "unannotated driver $name is neither a port nor one pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set self 1
  }
  set others 0
  if {[llength $net] == 1} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] - $self}]
  }
  if {$others > 0} {
    incr unannotated
  } else {
    incr unloaded
  }
}
puts "$session parasitics unannotated $unannotated partial $partial unloaded $unloaded"

# unconstrained endpoints and the rest of check_setup
sta::redirect_string_begin
set clean [check_setup -verbose]
set messages [sta::redirect_string_end]
set file [open $out/check_setup.rpt w]
puts -nonewline $file $messages
close $file
set unconstrained 0
set other 0
foreach line [split $messages \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> count]} {
    incr unconstrained $count
  } elseif {[regexp {There (?:is|are) (\d+) } $line -> count]} {
    incr other $count
  }
}
if {!$clean && $unconstrained + $other == 0} {
  error "check_setup failed without a count:\n$messages"
}
puts "$session constraints unconstrained $unconstrained other $other"

# registers on their active clock edge
# A clock edge that a gate does not pass leaves a register without a check,
# yet check_setup lists only the endpoints downstream of it.
set gated {}
if {[llength $gates]} {
  set outputs {}
  foreach gate $gates {
    lappend outputs [$gate find_pin GCLK]
  }
  foreach pin [sta::find_fanout_pins $outputs 1 0 0 0 0 0] {
    dict set gated [get_full_name $pin] 1
  }
}
set active {}
set registers 0
set clocked 0
set gated_registers 0
set gated_clocked 0
set file [open $out/registers.rpt w]
foreach pin [all_registers -clock_pins] {
  set port [$pin liberty_port]
  set cell [[[$pin instance] liberty_cell] name]
  set key "$cell/[$port name]"
  if {![dict exists $active $key]} {
    set edges {}
    foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
      if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arcs from] name] eq [$port name]} {
        foreach arc [$arcs timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    dict set active $key [lsort -unique $edges]
  }
  set name [get_full_name $pin]
  set on_edge [expr {[llength [dict get $active $key]] > 0}]
  foreach edge [dict get $active $key] {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      set on_edge 0
    }
  }
  set behind_gate [dict exists $gated $name]
  incr registers
  incr gated_registers $behind_gate
  if {$on_edge} {
    incr clocked
    incr gated_clocked $behind_gate
  } else {
    puts $file "no [join [dict get $active $key] /] clock edge: $name ($cell)"
  }
}
close $file
puts "$session registers $registers clocked $clocked"
puts "$session gated registers $gated_registers clocked $gated_clocked gates [llength $gates]"
puts "$session done"
