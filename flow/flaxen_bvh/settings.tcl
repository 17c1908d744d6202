# floorplan
set utilisation 0.53
set channel_height 10.0
set fabric_band 20.0
set macro_halo 2.0
set pin_channel 16.0

# pins
set pin_layers_side {M4 M6}
set pin_layers_edge {M5 M7}
set pin_spacing_tracks 2

# placement
set place_density 0.55
# no setup repair, since the failing paths are logic depth in the packer
set repair_tns_percent 0

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
# hold inside a block reads 4 to 6 ps worse in flat timing
set hold_margin 15
# lane branch balance, in steps of one delay buffer
set delay_buffer BUFx4_ASAP7_75t_L
set balance_step 10

# routing
set signal_layers {M2 M7}
set clock_layers {M3 M7}

# fill, without decaps, whose shapes can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
