# floorplan
set utilisation 0.53
set macro_halo 2.0
set pin_channel 16.0

# pins
# M4 only, since no mirrored placement puts pins on both M4 and M6 on the top's tracks
set pin_layers {M4}
set pin_spacing_tracks 2

# placement
set place_density 0.62
set repair_tns_percent 100

# routing
set signal_layers {M2 M6}
set supply_pin_layer M6
