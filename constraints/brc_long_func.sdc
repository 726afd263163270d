# brc_long top, functional mode (ps, fF)

# clocks
# core clock period of the grade, in ps: 943 at 1.06 GHz, 889 at the fast
# grade's 1.125 GHz. It is taken from one place, the variable CORE_PERIOD_PS,
# which each sign-off mode sets and the flow's make exports, and every figure
# below that follows the period is derived from it.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# Functional mode holds scan_en low, which also leaves the root gates to their
# enables. The flow leaves it free instead (SCAN_EN_FREE=1), so that repair
# sees the shift paths, and times it as an input further down.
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

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# band streams from the deserializers
# The zero minimum needs hold delay on every band input bit.
set band_inputs [get_ports {band_a_valid band_a_data* band_b_valid band_b_data*}]
set_input_delay {*}$core -max 330 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs

# acquisition controller
set control_inputs [get_ports {run resync}]
set_input_delay {*}$core -max 470 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# acquisition memory writer
set sample_outputs [get_ports {sample_valid sample_data*}]
set_output_delay {*}$core -max 510 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# They carry data only in shift. Here they take the budgets of the control
# inputs and sample outputs of the core clock, and of the ring for chain 11.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 510 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# scan enable in the flow
# It is timed at the functional period with no delay outside, counted from the
# mean clock arrival of each clock whose scan flops it reaches, so that setup
# and hold repair see its tree. That leaves the tree and the partitions the
# period less its setup uncertainty, against about 6 ns in shift (4 ns outside of 10 ns).
if { [info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) } {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$ring -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
}

# resets
# Both resets are asynchronous at the pins and enter through synchronizers.
# Bounding them to one core period keeps the release skew between the
# synchronizer stages small; hold has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $core_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock domain crossings
# Ring and core are asynchronous. Every path between them ends at a
# synchronizer or at a register that one qualifies, so we bound each to one
# core period, which keeps the bits of a word within one core cycle of each
# other, and drop the hold check, which no common edge defines.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# partition inputs in the flow
# The partitions' minimums count from their registers in flat timing, which
# the top's repair does not see. In the flow only, every input of a
# partition gets a minimum delay that keeps it the guard of 15 ps after the
# partition's minimum, derived from one routed layout by
# flow/brc_long/partition_guard.py.
if { [info exists ::env(BRC_PARTITION_GUARD)] } {
  source $::env(BRC_PARTITION_GUARD)
}
