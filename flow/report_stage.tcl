# Figures of a partition after the clock tree, global route or routing:
# cells, setup and hold at each corner, the clock tree, and the worst paths
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Routed stages are extracted; the others take the global routes if any,
# else the placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match 5_route* $stage] || [string match 6_* $stage] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set report [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]

# cells
set cells 0
set buffers 0
set flops 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name] } continue
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [string match SDFH* $name] || [string match DFF* $name] } { incr flops }
  if { [string match BUF* $name] || [string match HB* $name] } { incr buffers }
  if { [string match *_SL $name] } { incr slvt }
}
puts $report [format "cells %d (flops %d, buffers %d), cell area %.1f um2, SLVT %.1f%%" \
  $cells $flops $buffers $cell_area [expr { 100.0 * $slvt / $cells }]]

# setup and hold at each corner
foreach corner $::env(CORNERS) {
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/${stage}_figures.rpt
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/${stage}_figures.rpt
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_setup_ends.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/${stage}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_electrical.rpt
