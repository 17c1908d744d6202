read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
set block [ord::get_db_block]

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
    if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "QN"} {
      incr flops
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain: [$inst getName] ($master) on the path"
    }
  }
  if {$source ne "scan_in\[$chain\]"} {
    error "chain $chain: scan_out\[$chain\] does not trace back to scan_in\[$chain\]"
  }
  set parity [expr {$inversions % 2}]
  puts "chain $chain: $flops flops, [expr {$parity ? "inverting" : "not inverting"}]"
  puts $chain_file "$chain $flops $parity"
}
close $chain_file
