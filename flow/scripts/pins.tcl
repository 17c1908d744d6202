source [file dirname [info script]]/open.tcl

open_stage 2_3_scan

# A first pass without pins puts the cells near their nets, so the pin
# placer can order the ports by their loads.
global_placement -skip_io -density $place_density
source $project/flow/$level/pins.tcl

save_stage 3_1_pins
