source [file dirname [info script]]/../scripts/open.tcl

open_stage 2_1_floorplan

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps as in the lane, then M7 over everything and the
# M8 and M9 mesh under the bumps, VDD and VSS 25 um apart
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 23.0 -pitch 50 -offset 12.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50 -offset 12.5
# a second strap of each rail runs 12.5 um beside the bumped one, because the
# spine's SRAMs drew their current along single M8 straps to the bumps. 2.0 um
# is the widest strap that pdngen takes on M8 and M9 (PDN-0107).
add_pdn_stripe -grid core -layer M8 -nets VSS -width 2.0 -pitch 50 -offset 25
add_pdn_stripe -grid core -layer M8 -nets VDD -width 2.0 -pitch 50 -offset 50
add_pdn_stripe -grid core -layer M9 -nets VSS -width 2.0 -pitch 50 -offset 25
add_pdn_stripe -grid core -layer M9 -nets VDD -width 2.0 -pitch 50 -offset 50
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays between these layers break the spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lane supply pins are their M6 straps
define_pdn_grid -name lanes -macro -cells bvh_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins on M4 reach the M5 straps
define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram7_64x28} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

# The command pins stand on M4 and M6 at the west edge of the lane channel,
# where the pin placer does not see the straps: run 63 put five pins on an M6
# strap pair there, which routing left as shorts. Blockages on M5 and M6 keep
# the grid 6 um back from that edge in the channel, and go once it is built.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set channel_bottom [$die yMin]
set channel_top [$die yMax]
foreach lane [find_instances bvh_lane] {
  set box [$lane getBBox]
  if {[$box xMax] < $middle_x && [$box yMin] > $middle_y} {
    set channel_top [$box yMin]
  } elseif {[$box xMax] < $middle_x} {
    set channel_bottom [$box yMax]
  }
}
set pin_keepouts {}
foreach layer {M5 M6} {
  lappend pin_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] $channel_bottom [expr {[$die xMin] + [dbu 6.0]}] $channel_top]
}

pdngen

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

# pdngen also makes pin shapes where the M6 and M8 straps meet the die edge,
# all in one pin with the M9 shapes; the bumps feed M9 only, so the pin is
# made again from its M9 shapes
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M9"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_pdn
