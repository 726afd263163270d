# Global route of the placed top, for a trial of the channels
# The route uses the flow's layer settings and leaves the database as it was.
# Its guides, and the outlines and track pitches that the channel figures
# need, are written beside the stage's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -guide_file $::env(RESULTS_DIR)/3_route_trial.guide \
  -congestion_report_file $::env(REPORTS_DIR)/3_route_trial_congestion.rpt

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $::env(RESULTS_DIR)/3_route_trial.outline w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach name {u_fe u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  puts $stream [format "instance %s %.3f %.3f %.3f %.3f" $name \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  puts $stream [format "layer %s %s %.4f" [$layer getName] [$layer getDirection] [expr {[$layer getPitch] / $dbu}]]
}
puts $stream "units $dbu"
close $stream
