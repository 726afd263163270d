# Figures of a placed partition: cells, utilization, setup and hold, worst
# paths, and a DEF and netlist for the picture, the floorplan check and
# the equivalence check
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set report [open $::env(REPORTS_DIR)/3_place_figures.rpt w]

# cells and area
set cells 0
set taps 0
set flops 0
set buffers 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  set name [$master getName]
  if { [string match TAPCELL* $name] } { incr taps; continue }
  incr cells
  if { [string match SDFH* $name] || [string match DFF* $name] } { incr flops }
  if { [string match BUF* $name] || [string match HB* $name] } { incr buffers }
  if { [string match *_SL $name] } { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr { ([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu }]
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr { [$die dx] / $dbu }] [expr { [$die dy] / $dbu }] [expr { [$core dx] / $dbu }] [expr { [$core dy] / $dbu }]]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr { 100.0 * $slvt / $cells }]]
puts $report "cells $cells (flops $flops, buffers $buffers), taps $taps, macros [llength [lsearch -all [lmap i [$block getInsts] { [$i getMaster] isBlock }] 1]]"
puts $report [format "cell area %.1f um2, macro area %.1f um2, core area %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr { 100 * ($cell_area + $macro_area) / $core_area }]]

# setup and hold
puts $report [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold wns %.1f ps, tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_electrical.rpt
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# What must hold at placement: every endpoint constrained, a legal placement
# (macros included), and every supply pin on a connected grid
set faults {}
if { [file size $::env(REPORTS_DIR)/3_place_check_setup.rpt] > 0 } {
  lappend faults "unconstrained or unclocked points (3_place_check_setup.rpt)"
}
if { [catch { check_placement -verbose } result] || ($result ne "" && $result != 0) } {
  lappend faults "illegal placement: $result"
}
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } { lappend faults "$net grid not connected" }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } { incr open_supplies }
  }
}
if { $open_supplies } { lappend faults "$open_supplies supply pins unconnected" }
if { [llength $faults] } { error "placement check: [join $faults {, }]" }
