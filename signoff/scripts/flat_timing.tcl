# Flat timing of the top with every partition instance, one mode and corner a session (run by flat_timing.py)

proc env_list { name } {
  if { ![info exists ::env($name)] } { error "flat_timing: $name is not set" }
  return $::env($name)
}

# design
foreach lib [env_list FLAT_LIBS] { read_liberty $lib }
foreach netlist [env_list FLAT_NETLISTS] { read_verilog $netlist }
link_design [env_list FLAT_TOP]

# Every block instance must have been linked to its netlist, not left as a box.
set blocks {}
foreach inst [get_cells *] {
  if { [get_property $inst is_hierarchical] } { lappend blocks [get_full_name $inst] }
}
foreach block [env_list FLAT_BLOCKS] {
  if { $block ni $blocks } { error "flat_timing: $block is not linked to a netlist" }
}
foreach block $blocks {
  set leaves [llength [get_cells -quiet $block/*]]
  if { $leaves == 0 } { error "flat_timing: $block has no cells" }
  puts "flat_timing: block $block, $leaves cells"
}

# parasitics, each level by its own SPEF
set annotated {}
foreach entry [env_list FLAT_SPEF] {
  lassign [split $entry =] instance spef
  if { ![file readable $spef] } { error "flat_timing: no SPEF $spef" }
  set divider /
  set stream [open $spef]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } break
  }
  close $stream
  if { $divider ne "/" } { error "flat_timing: $spef divides its hierarchy with '$divider', not '/'" }
  if { $instance eq "." } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  lappend annotated $instance
}
if { [llength [env_list FLAT_SPEF]] } {
  foreach block $blocks {
    if { $block ni $annotated } { error "flat_timing: no SPEF for $block" }
  }
  if { "." ni $annotated } { error "flat_timing: no SPEF for the top" }
}

# A driver without parasitics counts only where its net has a load, since
# extraction leaves out nets that nothing reads (unused adder outputs).
set unannotated 0
if { [llength $annotated] } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation] } {
    error "flat_timing: no parasitic annotation report"
  }
  foreach line [split $annotation "\n"] {
    if { ![regexp {^\s+(\S+)$} $line -> name] } continue
    set pin [get_pins -quiet $name]
    if { $pin eq "" } { set pin [get_ports -quiet $name] }
    if { $pin eq "" } { error "flat_timing: unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      incr unannotated
      if { $unannotated <= 20 } { puts "flat_timing: no parasitics on the net of $name" }
    }
  }
}

# constraints
# The SDC counts port budgets from the mean register clock arrival once the
# tree is built, so it is told so before it is read.
set ::clock_tree_built [env_list FLAT_PROPAGATED]
read_sdc [env_list FLAT_SDC]
if { $::clock_tree_built } { set_propagated_clock [all_clocks] }

# The SRAMs have a typical view only, so they take 10% as in the partitions' own constraints.
foreach pattern [env_list FLAT_TYPICAL_ONLY] {
  set cells [get_lib_cells -quiet */$pattern]
  if { [llength $cells] == 0 } continue
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# Port paths are kept apart. Their budgets count from the mean arrival over
# every register of the flat design, not over the top's own as in the top's
# sign-off run, so they are reported here and judged there.
group_path -name ports_in -from [all_inputs]
group_path -name ports_out -to [all_outputs]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] { dict set ports [get_full_name $port] 1 }

# slack figures, in ns, inside the design and at its ports
set scale [expr { [sta::unit_scale time] / 1e-9 }]
set figures [open [env_list FLAT_FIGURES] w]
foreach side {max min} name {setup hold} {
  set worst(inside) 1e30
  set worst(ports) 1e30
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set where [expr { [dict exists $ports [lindex $ends 0]] || [dict exists $ports [lindex $ends 1]] ? "ports" : "inside" }]
    set worst($where) [expr { min($worst($where), $slack) }]
    if { $where eq "inside" && $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst(inside) == 1e30 } { error "flat_timing: no $name paths inside the design" }
  puts $figures "${name}_wns_ns\t[format %.4f [expr { $worst(inside) * $scale }]]"
  puts $figures "${name}_tns_ns\t[format %.4f [expr { $total * $scale }]]"
  puts $figures "${name}_failing_endpoints\t$failing"
  if { $worst(ports) < 1e30 } {
    puts $figures "port_${name}_wns_ns\t[format %.4f [expr { $worst(ports) * $scale }]]"
  }
}
puts $figures "cells\t[llength [get_cells -hierarchical *]]"
puts $figures "blocks\t[llength $blocks]"
puts $figures "annotated\t[llength $annotated]"
puts $figures "unannotated_drivers\t$unannotated"
close $figures

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2

# clock arrival at every register and SRAM clock pin, early and late
if { [info exists ::env(FLAT_CLOCK_PINS)] } {
  set sinks {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      # clock gates are part of the tree, not its sinks
      set gate 0
      foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if { [sta::is_clock $out] } { set gate 1 }
      }
      if { !$gate } { dict set sinks [get_full_name $pin] [list [get_name $clock] $pin] }
    }
  }
  foreach pattern [env_list FLAT_TYPICAL_ONLY] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if { ![sta::is_clock $pin] } continue
        foreach clock [get_property $pin clocks] {
          dict set sinks [get_full_name $pin] [list [get_name $clock] $pin]
        }
      }
    }
  }

  set pins [open $::env(FLAT_CLOCK_PINS) w]
  puts $pins "clock\tpin\tcell\tearly_ns\tlate_ns"
  dict for {name entry} $sinks {
    lassign $entry clock pin
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      error "flat_timing: no rising $clock arrival at $name"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $pins "$clock\t$name\t$master\t[format %.5f [expr { $early * $scale }]]\t[format %.5f [expr { $late * $scale }]]"
  }
  close $pins
}
