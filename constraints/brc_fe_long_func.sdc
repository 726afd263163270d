# brc_fe_long, functional mode (ps, fF)

# clock
# core clock period of the grade, in ps: 943 at 1.06 GHz, 889 at the fast
# grade's 1.125 GHz. It is taken from one place, the variable CORE_PERIOD_PS,
# which each sign-off mode sets and the flow's make exports, and every figure
# below that follows the period is derived from it.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# Functional mode holds scan_en low. The flow leaves it free instead
# (SCAN_EN_FREE=1), so that repair sees the shift paths, and times it as an
# input further down.
if { ![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE) } {
  set_case_analysis 0 [get_ports scan_en]
}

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

# Every port has a register within 20% of the period on this side, so the
# other 80% (the port budget below) stands outside. Where the top delivers
# less or more, the budget is the long top's own arrival at FF or SS in its
# final layout, with 15 ps to spare (run long-port-budgets-1).
set port_budget [expr {round(0.8 * $core_period)}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# band inputs, straight from the top's band pins (330 ps there)
# The earliest reaches its pin 5.8 ps after this side's clock at FF, so the
# minimum is below zero. The latest came at 400.8 ps at SS in the top's
# second layout (run long-port-budgets-2).
set band_inputs [get_ports {band_a_valid band_a_data* band_b_valid band_b_data*}]
set_input_delay {*}$core -max 416 $band_inputs
set_input_delay {*}$core -min -10 $band_inputs

# control and configuration from the top's registers
set control_inputs [get_ports {rst_n accept cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$core -max $port_budget $control_inputs
set_input_delay {*}$core -min 17 $control_inputs

# scan chain inputs
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$core -max $port_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

# windows to the tap slices
set window_outputs [get_ports {win_valid win_a* win_b* scan_out*}]
set_output_delay {*}$core -max $port_budget $window_outputs
set_output_delay {*}$core -min 0 $window_outputs

# scan enable in the flow
# It is timed at the functional period with no delay outside, counted from the
# mean clock arrival, so that setup and hold repair see its tree. That leaves
# the tree the period less its setup uncertainty, against about 2 ns in
# shift (8 ns outside of 10 ns).
if { [info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) } {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
