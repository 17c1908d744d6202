source [file dirname [info script]]/../../flow/scripts/open.tcl
read_db base.odb
set block [ord::get_db_block]
set variant $::env(VARIANT)

# take the old grid off both rails
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
set mesh_width [expr {$variant eq "control" ? 1.6 : 2.0}]
set mesh_spacing [expr {25.0 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 50 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 50 -offset 12.5
if {$variant ne "control"} {
  add_pdn_stripe -grid core -layer M9 -nets VSS -width $mesh_width -pitch 50 -offset 25
  add_pdn_stripe -grid core -layer M9 -nets VDD -width $mesh_width -pitch 50 -offset 50
  if {[string match mesh2* $variant]} {
    add_pdn_stripe -grid core -layer M8 -nets VDD -width $mesh_width -pitch 50 -offset 25
    add_pdn_stripe -grid core -layer M8 -nets VSS -width $mesh_width -pitch 50 -offset 50
  } else {
    add_pdn_stripe -grid core -layer M8 -nets VSS -width $mesh_width -pitch 50 -offset 25
    add_pdn_stripe -grid core -layer M8 -nets VDD -width $mesh_width -pitch 50 -offset 50
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name lanes -macro -cells bvh_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram7_64x28} -halo {2 2 2 2} -voltage_domains CORE
if {[string match *_ram $variant]} {
  add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
  add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.5
  add_pdn_connect -grid rams -layers {M4 M5}
  add_pdn_connect -grid rams -layers {M5 M6}
  add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid rams -layers {M7 M8}
} else {
  add_pdn_connect -grid rams -layers {M4 M5}
}

pdngen -dont_add_pins

# stubs that pdngen leaves where channel straps meet the die edge
set die [$block getDieArea]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getDX] < 100 && ([$sbox xMin] == [$die xMin] || [$sbox xMax] == [$die xMax])} {
        puts "removed stub [$sbox xMin] [$sbox yMin] [[$sbox getTechLayer] getName]"
        odb::dbSBox_destroy $sbox
      }
    }
  }
}

foreach name {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    incr count [llength [$swire getWires]]
  }
  puts "$name special shapes $count"
}
write_db $variant.odb
