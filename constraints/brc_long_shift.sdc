# brc_long top, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port has 4 ns outside in shift, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core clock ports, core scan chains 0 to 10
set core_inputs [get_ports {band_a_valid band_a_data* band_b_valid band_b_data* run resync scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {sample_valid sample_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports, ring scan chain 11
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[11]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[11]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan enable
# It switches between shift and capture and reaches the scan flops of both
# clocks and the test enable of every root gate, so it is timed against each
# clock with the 4 ns of every other pin.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# resets
# Both resets are asynchronous at the pins and enter through synchronizers,
# bounded to 4 ns as the other pins; hold has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 4000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Both clocks run at 100 MHz in shift but stay asynchronous. The crossings
# are bounded as in functional mode, to one shift period here.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
