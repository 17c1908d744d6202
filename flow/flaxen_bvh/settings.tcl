# floorplan
# The spine is sized for 44% of the top's synthesised area, since placement
# buffering adds a fifth to it and at 53% global routing overflowed.
set utilisation 0.44
# the specification's largest die area, which caps the spine
set max_die_area 180000.0
set channel_height 10.0
set macro_halo 2.0
set pin_channel 8.0

# pins
set pin_layers_side {M4 M6}
set pin_layers_edge {M5 M7}
set pin_spacing_tracks 2

# placement
set place_density 0.55
set repair_tns_percent 100
# One repair stops short on the packer's deep paths. A second one on the
# legal positions moved placement run 32 from -72.0 to -50.8 ps, and run 60
# (with the gates' lead) from -133.0 to -79.0 ps. A third round in run 60
# printed no iteration in 41 minutes and was stopped, so there are two.
set placed_repair_rounds 2

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# hold inside a block reads 4 to 6 ps worse in flat timing
set hold_margin 15
# options of clock_tree_synthesis beyond the flow's own
set tree_options {}

# No setup repair after the clock tree: at the top it made no progress in 18
# and 22 minutes (clock tree runs 28 and 29), and bounded to 1,000
# iterations it printed no row in 35 minutes from -212.0 ps (run 61).
# Hold is still repaired.
set routed_setup_repair {}
# Hold is repaired at the clock tree only. At global route, hold repair on
# the tree of clock run 33 ran 47 minutes without finishing (run 34), against
# misses that come from the tree's structure: the balance chain ahead of the
# ungated registers, and setup misses that stop hold buffers on the same
# paths (RSZ-0064). The routed ECO then has no repair to make, and the
# detailed routes stand.
set routed_hold_repair 0
# lane branch balance, in steps of one delay buffer
set delay_buffer BUFx4_ASAP7_75t_L
set balance_step 10

# routing
set signal_layers {M2 M7}
set clock_layers {M3 M7}
# M2 and M3 keep room for the cells' pin access
set routing_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
# The scan enable's tree is repaired again on the routed estimates, free of
# its case analysis: the tree's hold buffers move cells round the clock
# gates, and sign-off run 42 read 94 slew misses at their scan-enable pins.
set route_scan_enable_repair 1

# fill, without decaps, whose shapes can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
