# Figures of the placed top: outline as placed, cells, setup and hold at
# each corner, the paths across the channels, the clock arrivals at the
# partitions once the tree is built, and a DEF for the picture
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(BRC_STAGE)] ? $::env(BRC_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline and channels
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um (%.2f:1)" [microns [$die dx]] [microns [$die dy]] \
  [expr {double([$die dx]) / [$die dy]}]]
foreach name {u_fe u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set box_$name $box
  puts $report [format "%-9s %-3s %8.3f %8.3f to %8.3f %8.3f (%.3f x %.3f um)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [microns [$box dx]] [microns [$box dy]]]
}
puts $report [format "channels: north %.3f, south %.3f, between slices %.3f and %.3f um, front end to east edge %.3f um" \
  [microns [expr {[$box_u_slice0 yMin] - [$box_u_fe yMax]}]] \
  [microns [expr {[$box_u_fe yMin] - [$box_u_slice2 yMax]}]] \
  [microns [expr {[$box_u_slice1 xMin] - [$box_u_slice0 xMax]}]] \
  [microns [expr {[$box_u_slice3 xMin] - [$box_u_slice2 xMax]}]] \
  [microns [expr {[$die xMax] - [$box_u_fe xMax]}]]]

# the top's own cells
set cells 0
set slvt 0
set flops 0
set buffers 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    incr buffers
  }
}
puts $report [format "top cells %d (flops %d, buffers %d, SLVT %.1f%%), taps %d, cell area %.1f um2" \
  $cells $flops $buffers [expr {100.0 * $slvt / $cells}] $taps $cell_area]

# setup and hold by corner
foreach corner {slow fast} {
  puts $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# the buses that cross the channels
proc worst_slack_through {pins} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -through $pins] 0]
  return [get_property $path slack]
}
puts $report [format "slow setup slack: windows %.1f ps, lane addresses %.1f ps, slice outputs %.1f ps" \
  [worst_slack_through [get_pins {u_fe/win_a* u_fe/win_b* u_fe/win_valid}]] \
  [worst_slack_through [get_pins u_slice*/lane_addr*]] \
  [worst_slack_through [get_pins u_slice*/out_*]]]

# clock arrival at each partition's clock pin, against the top's own registers
if {$stage ne "3_place"} {
  set arrivals {}
  foreach pin [get_pins {u_fe/clk u_slice*/clk}] {
    lappend arrivals [format "%s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  puts $report "latest clock arrival (ps): [join $arrivals {, }]"
  report_clock_skew -corner slow > $::env(REPORTS_DIR)/${stage}_skew.rpt
  report_clock_latency -corner slow > $::env(REPORTS_DIR)/${stage}_latency.rpt
}
close $report

set paths $::env(REPORTS_DIR)/$stage
report_checks -path_delay max -corner slow -group_path_count 10 -format end > ${paths}_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > ${paths}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > ${paths}_hold_ends.rpt

# the buses across the channels
report_checks -path_delay max -corner slow -through [get_pins {u_fe/win_a* u_fe/win_b* u_fe/win_valid}] \
  -group_path_count 3 -digits 1 -fields {cap fanout} > ${paths}_window_paths.rpt
report_checks -path_delay max -corner slow -to [get_pins u_slice*/lane_addr*] \
  -group_path_count 3 -digits 1 -fields {cap fanout} > ${paths}_lane_paths.rpt
report_checks -path_delay max -corner slow -through [get_pins u_slice*/out_*] \
  -group_path_count 3 -digits 1 -fields {cap fanout} > ${paths}_output_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${paths}_electrical.rpt
check_setup -verbose > ${paths}_check_setup.rpt

write_def $::env(RESULTS_DIR)/$stage.def
