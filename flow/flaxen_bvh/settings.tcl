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

# routing
set signal_layers {M2 M7}
