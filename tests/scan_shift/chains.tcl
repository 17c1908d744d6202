read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN)} {
  error "$::env(DATABASE) holds [$block getName], not $::env(DESIGN)"
}
write_verilog $::env(NETLIST)

# write_verilog leaves an input port unconnected when its net has another
# name, and joins any other net of the port's name to the port
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set other [$block findNet $name]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] ne $name} {
    puts "port $name: on net [$net getName], so the written netlist leaves it open"
    incr faults
  }
  if {$other ne "NULL" && $other ne $net && [llength [$other getITerms]] > 0} {
    puts "net $name: not on port $name but carries its name, so the written netlist joins them"
    incr faults
  }
}
if {$faults > 0} {
  error "$faults faults at the ports of $::env(DATABASE)"
}

# lane chains: index, length in flops, inversion parity
set lane_chains {}
if {[info exists ::env(LANE_CHAIN_FILE)] && $::env(LANE_CHAIN_FILE) ne ""} {
  set lane_file [open $::env(LANE_CHAIN_FILE)]
  foreach line [split [string trim [read $lane_file]] \n] {
    dict set lane_chains [lindex $line 0] [lrange $line 1 2]
  }
  close $lane_file
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# walk back from each scan output to its scan input
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend outputs [list $chain $bterm]
  }
}
if {[llength $outputs] == 0} {
  error "no scan_out ports in $::env(DATABASE)"
}

set chain_file [open $::env(CHAIN_FILE) w]
foreach item [lsort -integer -index 0 $outputs] {
  lassign $item chain bterm
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set steps 0
  set source ""
  set lanes {}
  while {$net ne "NULL"} {
    set port [input_port $net]
    if {$port ne ""} {
      set source $port
      break
    }
    set iterm [driver $net]
    if {$iterm eq "" || [incr steps] > 1000000} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDFH} $master] && $pin eq "QN"} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "bvh_lane" && [regexp {^scan_out\[(\d+)\]$} $pin -> lane_chain]} {
      if {![dict exists $lane_chains $lane_chain]} {
        error "chain $chain: passes [$inst getName] chain $lane_chain, which has not been traced"
      }
      lassign [dict get $lane_chains $lane_chain] length parity
      incr flops $length
      incr inversions $parity
      lappend lanes "[$inst getName] chain $lane_chain"
      set net [[$inst findITerm "scan_in\[$lane_chain\]"] getNet]
    } else {
      error "chain $chain: [$inst getName] ($master) on the path"
    }
  }
  if {$source ne "scan_in\[$chain\]"} {
    error "chain $chain: scan_out\[$chain\] does not trace back to scan_in\[$chain\]"
  }
  set parity [expr {$inversions % 2}]
  set through [expr {[llength $lanes] ? ", through [join $lanes {, }]" : ""}]
  puts "chain $chain: $flops flops, [expr {$parity ? "inverting" : "not inverting"}]$through"
  puts $chain_file "$chain $flops $parity"
}
close $chain_file
