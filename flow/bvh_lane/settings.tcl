# floorplan
set utilisation 0.53
# the specification's largest lane die area, which caps the core height
set max_die_area 31925.0
set macro_halo 2.0
set pin_channel 16.0

# pins
# M4 only, since no mirrored placement puts pins on both M4 and M6 on the top's tracks
set pin_layers {M4}
set pin_spacing_tracks 2

# placement
set place_density 0.62
set repair_tns_percent 100
set placed_repair_rounds 1

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# hold inside a block reads 4 to 6 ps worse in flat timing
set hold_margin 15
# options of clock_tree_synthesis beyond the flow's own
set tree_options {}

# setup repair after the clock tree, at global route and in the routed ECO:
# the arguments of repair_timing -setup, or none for no repair
set routed_setup_repair {-repair_tns 100}
# hold repair at global route and in the routed ECO (1), or at the clock
# tree only (0)
set routed_hold_repair 1

# routing
set signal_layers {M2 M6}
set clock_layers {M3 M6}
set routing_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2}
# the scan enable's tree as repaired at placement met its slew limits at
# sign-off (run 26)
set route_scan_enable_repair 0
set supply_pin_layer M6

# fill, without decaps, whose shapes can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
