# Worst hold slack of every endpoint below 40 ps, for comparing the repair's
# estimates with the final layout (make hold-ends-LEVEL)

if { ![info exists ::env(HOLD_ENDS_STAGE)] } {
  # after global routing, as a hook: the stage's own estimate is loaded
  set stage 5_1_grt
} else {
  set stage $::env(HOLD_ENDS_STAGE)
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb $stage.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

set stream [open $::env(REPORTS_DIR)/${stage}_hold_ends.tsv w]
foreach path [find_timing_paths -path_delay min -slack_max 40 -group_path_count 1000000 -endpoint_path_count 1] {
  puts $stream "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $stream
