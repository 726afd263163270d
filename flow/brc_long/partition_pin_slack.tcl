# Hold slack at every partition input of the routed top, as the flow's own repair
# sees it: the final database and SPEF with the constraints alone
# The constraints are read from their copy at the start of the flow, without
# the slices' guard, so that the slack is the same whether or not the layout
# was built with it. Port delays count from the built tree.
unset -nocomplain ::env(BRC_PARTITION_GUARD)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set pins [get_pins {u_slice*/win_* u_slice*/lane_addr* u_slice*/rst_n u_slice*/scan_in* u_slice*/coef_* u_fe/band_* u_fe/rst_n u_fe/accept u_fe/cfg_* u_fe/scan_in*}]
set out [open $::env(REPORTS_DIR)/6_partition_pin_slack.tsv w]
puts $out "pin\thold_slack_ps"
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack eq ""} continue
  puts $out "[get_full_name $pin]\t[format %.2f $slack]"
}
close $out
