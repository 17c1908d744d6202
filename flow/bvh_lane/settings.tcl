# floorplan
set utilisation 0.53
set macro_halo 2.0
set pin_channel 16.0

# pins
set pin_layers {M4 M6}
set pin_spacing_tracks 2

# placement
set place_density 0.62

# routing
set signal_layers {M1 M6}
set supply_pin_layer M6
