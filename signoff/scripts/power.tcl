# Power of the flat design over one window of a simulated workload (run by idle_power.py)

proc env_value { name } {
  if { ![info exists ::env($name)] } { error "power: $name is not set" }
  return $::env($name)
}

# design
foreach lib [env_value POWER_LIBS] { read_liberty $lib }
foreach netlist [env_value POWER_NETLISTS] { read_verilog $netlist }
link_design [env_value POWER_TOP]

# parasitics, each level by its own SPEF
foreach entry [env_value POWER_SPEF] {
  lassign [split $entry =] instance spef
  if { ![file readable $spef] } { error "power: no SPEF $spef" }
  if { $instance eq "." } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# constraints
set ::clock_tree_built [env_value POWER_PROPAGATED]
read_sdc [env_value POWER_SDC]
if { $::clock_tree_built } { set_propagated_clock [all_clocks] }

# activity of the window
# Nets are dumped, not cell pins, so each net's activity is given to its pins.
read_vcd -nets -scope [env_value POWER_SCOPE] -begin_time [env_value POWER_BEGIN] -end_time [env_value POWER_END] \
  [env_value POWER_VCD]
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

with_output_to_variable groups { report_power -format json -digits 4 }
puts $groups
report_power

set figures [open [env_value POWER_FIGURES] w]
puts $figures $groups
close $figures
set stream [open [env_value POWER_FIGURES].annotation w]
puts $stream $annotation
close $stream
