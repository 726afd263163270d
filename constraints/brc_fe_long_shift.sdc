# brc_fe_long, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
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
# The band delay SRAMs have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ports, 80% of the shift period outside as in functional mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 8000 $inputs
set_input_delay {*}$core -min 0 $inputs

# band inputs, with the functional mode's minimum
set band_inputs [get_ports {band_a_valid band_a_data* band_b_valid band_b_data*}]
set_input_delay {*}$core -max 8000 $band_inputs
set_input_delay {*}$core -min -10 $band_inputs

# control from the top's registers, as in functional mode
set control_inputs [get_ports {rst_n accept cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$core -max 8000 $control_inputs
set_input_delay {*}$core -min 17 $control_inputs

set outputs [get_ports {win_valid win_a* win_b* scan_out*}]
set_output_delay {*}$core -max 8000 $outputs
set_output_delay {*}$core -min 0 $outputs
