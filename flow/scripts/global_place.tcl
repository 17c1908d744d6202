source [file dirname [info script]]/open.tcl

open_stage 3_1_pins

set_routing_layers -signal [join $signal_layers -]

remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design

save_stage 3_2_global
