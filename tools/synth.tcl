# gatesyn script for every level; tools.mk passes the level's settings in the environment
proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } { return [string trim $::env($name)] }
  if { $default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 7]

# libraries
# LVT comes first, so it sets the units (ps, fF) and gives the flops. The
# macros' Liberty (ns, pF) must come last for the same reason.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their names and values, so that the equivalence check and
# the sign-off RTL check can pair them, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_args [list -top $top -ignore_assertions]
foreach dir [setting SYNTH_INCLUDE .] { lappend read_args -include $dir }
foreach module [setting SYNTH_BLACKBOXES none] {
  if { $module ne "none" } { lappend read_args -blackbox $module }
}
read_rtl {*}$read_args {*}[setting SYNTH_SOURCES]

# constraints
# Port budgets use sign-off's helper, which sits beside the signoff command.
read_sdc -read_dir [setting SIGNOFF_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT high] -stages $out/stages

# results
report_results > $out/results.rpt
report_checks -path_count 20 -digits 1 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt
write_register_record $out/registers.txt
write_netlist $out/netlist.v
