source [file dirname [info script]]/../scripts/open.tcl

read_physical
read_timing
read_verilog $build/1_synth.v
link_design flaxen_bvh
read_sdc $::env(SDC)

# one tie cell for each constant pin
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout [get_full_name [lindex [get_lib_pins */$tie] 0]]
}

# outline: two lane columns beside the spine, two lane rows beside the channel
set lane_master [[ord::get_db] findMaster bvh_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set die_width [expr {2 * $lane_width + $spine_width}]
set die_height [expr {2 * $lane_height + $channel_height}]
puts [format "top outline: lanes %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Lanes sit in the corners, mirrored so that every lane's pins face the
# spine and its clock pin lies next to the die centre.
set lanes [sort_by_name [find_instances bvh_lane]]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set east [expr {$die_width - $lane_width}]
set north [expr {$die_height - $lane_height}]
foreach lane $lanes location [list [list 0 $north] [list $east $north] {0 0} [list $east 0]] \
    orientation {R0 MY MX R180} {
  place_macro -macro_name [$lane getName] -location $location -orientation $orientation
}

# Output buffers face each other across a pin channel on the spine axis,
# above the band of fabric registers. The stack sits west of them with its
# pins toward the open spine.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [microns [$ram_master getWidth]]
set centre [expr {$die_width / 2}]
set bottom [expr {ceil(($fabric_band + $macro_halo) / 0.048) * 0.048}]
set buffers [sort_by_name [find_instances fakeram_256x128]]
if {[llength $buffers] != 2} {
  error "expected two output buffer SRAMs, found [llength $buffers]"
}
set left [expr {$centre - $pin_channel / 2 - $ram_width}]
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $left $bottom] -orientation MY
place_macro -macro_name [[lindex $buffers 1] getName] -location [list [expr {$centre + $pin_channel / 2}] $bottom] -orientation R0
set stack [find_instances fakeram7_64x28]
set stack_width [microns [[[lindex $stack 0] getMaster] getWidth]]
place_macro -macro_name [[lindex $stack 0] getName] \
  -location [list [expr {$left - $macro_halo - $stack_width}] $bottom] -orientation R0

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows in the channel keep their spine part only
set block [ord::get_db_block]
set channel_bottom [dbu $lane_height]
set channel_top [dbu [expr {$die_height - $lane_height}]]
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

# soft blockage over the buffer pin channel
set core [[ord::get_db_block] getCoreArea]
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [dbu [expr {$centre - $pin_channel / 2}]] [dbu $bottom] [dbu [expr {$centre + $pin_channel / 2}]] \
  [dbu [expr {$bottom + [microns [$ram_master getHeight]]}]]]
$blockage setSoft

save_stage 2_1_floorplan
