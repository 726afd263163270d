# Die and core of a partition, from the synthesized netlist
# The core holds the macros plus the synthesized cell area grown by
# FLOORPLAN_GROWTH (scan, clock tree, hold and repair) at FLOORPLAN_UTILIZATION.
# Its height is the plan's FLOORPLAN_CORE_HEIGHT, and the width follows,
# unless FLOORPLAN_CORE_WIDTH freezes it.

# settings of the place and route program, if it has any
if { [info exists ::env(TOOL_SETTINGS_TCL)] } { source $::env(TOOL_SETTINGS_TCL) }

# The stock floorplan step sizes cells after this script but bars none, so
# the flow's list of barred cells is set here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set growth $::env(FLOORPLAN_GROWTH)
set utilization $::env(FLOORPLAN_UTILIZATION)
set core_area [expr { ($macro_area + $growth * $cell_area) / $utilization }]

# Snap the core to whole rows (0.270 um) and to the M5 and M6 pitch, which
# keeps the pins and straps on track.
set row_height 0.270
set width_step 0.192
set height [expr { round($::env(FLOORPLAN_CORE_HEIGHT) / $row_height) * $row_height }]
set width [expr { ceil($core_area / $height / $width_step) * $width_step }]

# A frozen outline keeps its core width, whatever a new netlist weighs.
if { [info exists ::env(FLOORPLAN_CORE_WIDTH)] } {
  set width [expr { round($::env(FLOORPLAN_CORE_WIDTH) / $width_step) * $width_step }]
}

# The margin leaves room for the pins and the edge cells.
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, growth %.2f, utilization %.2f (%.3f in this core)" \
  $cell_area $macro_area $growth $utilization [expr { ($macro_area + $growth * $cell_area) / ($width * $height) }]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
