# Abstract views of a partition from its database: the LEF, or the Liberty of one corner

set name $::env(ABSTRACT_NAME)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The model would count the port driving cell into every arc, and the top
# applies its own derates to the model's arcs, so both are left out here.
set stream [open $::env(ABSTRACT_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    lappend kept $line
  }
}
set sdc_file $out/${name}_$corner.sdc
set stream [open $sdc_file w]
puts $stream [join $kept "\n"]
close $stream
read_sdc $sdc_file

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Behind a built tree the clock pins carry their insertion delay, which the
# top's tree balances against. A placed partition's clocks stay ideal.
if {[regexp {^([0-9])_} [file tail $::env(ABSTRACT_DB)] -> stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
