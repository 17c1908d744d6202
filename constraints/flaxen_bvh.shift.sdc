create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# scan muxes and clock-gate test enables are on throughout shift mode
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# fabric and command ports
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 650 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core -max 650 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core -max 450 [get_ports {cmd_valid cmd_desc*}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_desc*}]
set_output_delay {*}$core -max 450 [get_ports {cmd_ready cmd_done}]
set_output_delay {*}$core -min 0 [get_ports {cmd_ready cmd_done}]

# scan ports
# Chains 0 to 19 shift core registers; chain 20 shifts the register ring's
# and is timed against ring_clk (the first tree run on the top timed it
# against clk's 1 ns insertion).
set core_scan_ports {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_scan_ports]
set core_scan_out [get_ports -filter "direction == output" $core_scan_ports]
set_input_delay {*}$core -max 5000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# resets
# at the clock's edge at the port, without the tree's latency: the bound
# below ignores clock latency, and the first tree run on the top (scratch,
# without repair) read -497 ps on rst_n when the port was referenced to a
# register at the mean arrival (about 1.17 ns)
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# The reset pins are asynchronous and reach only the first stages of their
# synchronisers, so they are bounded to one core cycle with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register accesses cross between clk and ring_clk by a handshake through
# two-flop synchronisers, with address and data held stable while they are
# sampled, so every crossing is bounded to one core cycle with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
