source [file dirname [info script]]/../../flow/scripts/open.tcl
read_db $::env(ODB)
# sheet and cut resistances from the platform's layer rc (per um times the
# minimum width), with M8 and M9 as M7
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.8322 M3 0.6539 M4 0.4874 M5 0.4632 M6 0.3796 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)
set net [$block findNet $net_name]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power as signoff's run 42 read it, with the macro adders
set stream [open power.txt]
while {[gets $stream line] >= 0} {
  set watts([lindex $line 0]) [lindex $line 1]
}
close $stream
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists watts($name)]} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts($name)
    incr count
  }
}
puts "power set on $count instances"

# the solver feeds a net over its pins, so the pin shapes become wires and
# the bump feed points become the pin
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      # edge pin stubs on M6 and M8 from before the grid was rebuilt
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set stream [open sources_$net_name.txt]
set half [dbu 0.8]
while {[gets $stream line] >= 0} {
  lassign $line layer x y
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {[dbu $x] - $half}] [expr {[dbu $y] - $half}] [expr {[dbu $x] + $half}] [expr {[dbu $y] + $half}]
}
close $stream
$bpin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(OUT).$net_name.voltage.csv
