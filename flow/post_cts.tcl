# After the clock tree: port budgets against the built tree, then repair
# The constraints are read again with the tree marked as built, so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
