# Setup repair at placement
# The stock flow repairs setup only after the clock tree. The partitions'
# port paths have 20% of the period, and the reset and valid fan-outs need
# buffer trees sized against it, so setup is repaired here already. Hold
# waits for the tree.

# settings of the place and route program, if it has any
if { [info exists ::env(TOOL_SETTINGS_TCL)] } { source $::env(TOOL_SETTINGS_TCL) }

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
