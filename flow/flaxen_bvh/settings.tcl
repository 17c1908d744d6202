# floorplan
set spine_width 100.0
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

# routing
set signal_layers {M1 M7}
