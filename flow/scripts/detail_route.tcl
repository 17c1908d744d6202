source [file dirname [info script]]/open.tcl

open_stage 5_1_grt

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/5_2_route.antenna.rpt

save_stage 5_2_route
