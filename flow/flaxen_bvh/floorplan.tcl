source [file dirname [info script]]/../scripts/open.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design flaxen_bvh
read_sdc $::env(SDC)

# one tie cell for each constant pin
foreach {tie port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout $library/$tie/$port
}

# outline: two lane columns beside the spine, two lane rows beside the
# channel, and the spine as wide as the top's own cells need
set lane_master [[ord::get_db] findMaster bvh_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# The lanes' pins are on M4. The north lanes start on the M4 pitch and the
# mirrored south lanes end half a pitch off it, so that every pin lies on a
# track of the top.
set pitch 0.048
set south [expr {(ceil(($lane_height - $pitch / 2) / $pitch) * $pitch + $pitch / 2) - $lane_height}]
set north [expr {floor(($south + $lane_height + $channel_height) / $pitch) * $pitch}]
set die_height [expr {ceil(($north + $lane_height) / 0.27) * 0.27}]

set cell_area 0.0
set ram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "bvh_lane"} {
    continue
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The spine takes the width at which the top's own area fills $utilisation
# of it, and no more than the die area that the specification allows.
set spine_for_cells [expr {ceil(($cell_area + $ram_area) / $utilisation / $die_height / 0.054) * 0.054}]
set spine_for_die [expr {floor(($max_die_area / $die_height - 2 * $lane_width) / 0.054) * 0.054}]
set spine_width [expr {min($spine_for_cells, $spine_for_die)}]
set die_width [expr {2 * $lane_width + $spine_width}]
puts [format "top outline: cells %.1f um2, SRAMs %.1f um2, lanes %.3f x %.3f um, spine %.3f um (%.3f for %.0f%%, %.3f for %.0f um2), die %.3f x %.3f um, %.1f%% of the spine" \
  $cell_area $ram_area $lane_width $lane_height $spine_width $spine_for_cells [expr {100 * $utilisation}] \
  $spine_for_die $max_die_area $die_width $die_height [expr {100 * ($cell_area + $ram_area) / ($spine_width * $die_height)}]]

# Rows stop three rows short of the south and north edges, so the edge rails
# get their vias to the straps.
set margin [expr {3 * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Lanes sit in the corners, mirrored so that every lane's pins face the
# spine and its clock pin lies next to the die centre.
set lanes [sort_by_name [find_instances bvh_lane]]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set east [expr {$die_width - $lane_width}]
foreach lane $lanes location [list [list 0 $north] [list $east $north] [list 0 $south] [list $east $south]] \
    orientation {R0 MY MX R180} {
  $lane setOrient $orientation
  $lane setLocation [dbu [lindex $location 0]] [dbu [lindex $location 1]]
  $lane setPlacementStatus FIRM
}

# Output buffers stand on the south edge against the lanes, their pins
# facing each other across the spine, so that the fabric band and the open
# spine lie between them and no net has to cross a buffer. They end below the
# south lanes' pins. The stack stands between them at their top, its pins
# toward the west buffer.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set bottom [expr {ceil($margin / 0.048) * 0.048}]
set buffers [sort_by_name [find_instances fakeram_256x128]]
if {[llength $buffers] != 2} {
  error "expected two output buffer SRAMs, found [llength $buffers]"
}
set west_buffer [expr {$lane_width + $macro_halo}]
set east_buffer [expr {$east - $macro_halo - $ram_width}]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $west_buffer $bottom] -orientation MY -exact
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $east_buffer $bottom] -orientation R0 -exact
set lowest_pin $die_height
foreach iterm [[lindex $lanes 2] getITerms] {
  if {[$iterm getSigType] eq "SIGNAL"} {
    set lowest_pin [expr {min($lowest_pin, [microns [[$iterm getBBox] yMin]])}]
  }
}
if {$bottom + $ram_height + $macro_halo > $lowest_pin} {
  error "output buffers reach the south lanes' pins at $lowest_pin um"
}
set stack [find_instances fakeram7_64x28]
set stack_master [[lindex $stack 0] getMaster]
set centre [expr {$die_width / 2}]
set stack_bottom [expr {$bottom + $ram_height - [microns [$stack_master getHeight]]}]
place_macro -macro_name [[lindex $stack 0] getName] \
  -location [list [expr {$centre - [microns [$stack_master getWidth]] / 2}] $stack_bottom] -orientation R0 -exact

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows in the channel keep their spine part only
set block [ord::get_db_block]
set channel_bottom [dbu [expr {$south + $lane_height}]]
set channel_top [dbu $north]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set from [expr {int(ceil(double([dbu [expr {$lane_width + $macro_halo}]]) / $step)) * $step}]
  set to [dbu [expr {$east - $macro_halo}]]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $from [$box yMin] $orient HORIZONTAL [expr {($to - $from) / $step}] $step
}

# hard blockages over the macro halos and the channel, so that global
# placement leaves them empty too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
      [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]
  }
}
foreach west [list 0 $east] {
  odb::dbBlockage_create $block [dbu $west] $channel_bottom [dbu [expr {$west + $lane_width}]] $channel_top
}

# soft blockages over the buffer pin channels
set west_channel [expr {$west_buffer + $ram_width + $macro_halo}]
set east_channel [expr {$east_buffer - $macro_halo - $pin_channel}]
foreach from [list $west_channel $east_channel] {
  set blockage [odb::dbBlockage_create $block [dbu $from] [dbu $bottom] \
    [dbu [expr {$from + $pin_channel}]] [dbu [expr {$bottom + $ram_height}]]]
  $blockage setSoft
}

save_stage 2_1_floorplan
