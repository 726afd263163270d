# Arrivals at the partitions' input pins, one session a mode and corner (run by port_arrivals.py)

proc env_list { name } {
  if { ![info exists ::env($name)] } { error "port_arrivals: $name is not set" }
  return $::env($name)
}

# earliest and latest arrival of each clock's data over both edges and over
# some pins, in ps: {clock {early late}}. Only rising clock edges launch.
proc extremes { pins } {
  set found {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    foreach line [split $text "\n"] {
      if { ![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late] } continue
      set early [lsearch -all -inline -not -exact [list $rise_early $fall_early] ---]
      set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
      if { ![llength $early] } continue
      if { [dict exists $found $clock] } {
        lassign [dict get $found $clock] before_early before_late
        lappend early $before_early
        lappend late $before_late
      }
      dict set found $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  dict map {clock times} $found { lmap time $times { expr { $time * $::scale } } }
}

# the cell inputs on a port's own net, inside the level that the port belongs to
proc loads { net } {
  if { $net eq "" } { return {} }
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# design
foreach lib [env_list ARRIVALS_LIBS] { read_liberty $lib }
foreach netlist [env_list ARRIVALS_NETLISTS] { read_verilog $netlist }
link_design [env_list ARRIVALS_TOP]
set scale [expr { [sta::unit_scale time] / 1e-12 }]

# parasitics, each level by its own SPEF
foreach entry [env_list ARRIVALS_SPEF] {
  lassign [split $entry =] instance spef
  if { $instance eq "." } {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# constraints
# A level alone counts its port budgets from its own registers' mean clock
# arrival, as its sign-off does. The flat session leaves the top's input
# delays on the ideal edge, because the mean there would be taken over the
# registers of every level. The driver script adds the top's own reference.
set ::clock_tree_built [env_list ARRIVALS_FROM_TREE]
read_sdc [env_list ARRIVALS_SDC]
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they take 10% as in the partitions' own constraints.
foreach pattern [env_list ARRIVALS_TYPICAL_ONLY] {
  set cells [get_lib_cells -quiet */$pattern]
  if { [llength $cells] == 0 } continue
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

# The table is written under a name of its own and renamed at the end, so
# that a session which stops halfway leaves none.
set out [env_list ARRIVALS_OUT]
set table [open $out.part w]
puts $table [join {kind pin clock early_ps late_ps load_early_ps load_late_ps start hold_buffers inside_hold_buffers} "\t"]

# references of the port budgets
# Every '-clock CLOCK -reference_pin PIN' that the constraints kept in a
# variable, with the rising arrival at that pin.
set references {}
foreach name [info globals] {
  if { [array exists ::$name] } continue
  if { [catch { llength [set ::$name] } count] || $count != 4 } continue
  lassign [set ::$name] clock_key clock pin_key pin
  if { $clock_key ne "-clock" || $pin_key ne "-reference_pin" } continue
  set pin [get_full_name $pin]
  if { [dict exists $references $clock] && [dict get $references $clock] ne $pin } {
    error "port_arrivals: $clock counts from both [dict get $references $clock] and $pin"
  }
  dict set references $clock $pin
}
dict for {clock pin} $references {
  set found [extremes [get_pins $pin]]
  if { ![dict exists $found $clock] } { error "port_arrivals: no rising $clock at reference $pin" }
  lassign [dict get $found $clock] early late
  puts $table [join [list reference $pin $clock $early $late - - - - -] "\t"]
}

# clock arrival at named pins
foreach name [env_list ARRIVALS_PROBES] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } { set pin [get_ports -quiet $name] }
  if { $pin eq "" } { error "port_arrivals: no pin $name" }
  dict for {clock times} [extremes $pin] {
    lassign $times early late
    puts $table [join [list probe $name $clock $early $late - - - - -] "\t"]
  }
}

# the level's own input ports, and the first cell inputs behind each
# The driver script takes the wire from a port to those inputs from here.
if { [env_list ARRIVALS_PORTS] } {
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set inside [extremes [loads [get_nets -quiet -of_objects $port]]]
    dict for {clock times} [extremes $port] {
      lassign $times early late
      lassign [expr { [dict exists $inside $clock] ? [dict get $inside $clock] : {- -} }] load_early load_late
      puts $table [join [list port $name $clock $early $late $load_early $load_late - - -] "\t"]
    }
  }
}

# every input pin of the blocks
# Earliest and latest arrival over both edges of the data, for each clock
# that launches it, at the pin's driver and at the first cell inputs inside
# the block, with the kind of startpoint, the top's hold buffers on the way
# and the block's own behind the pin. A hierarchical pin has no arrival of
# its own, and the timer gives that of the net's driver. The fan-in walk
# stops at a partition's output pins. Every partition output is registered,
# so a pin that no input port reaches is launched by a register.
foreach block [env_list ARRIVALS_BLOCKS] {
  foreach pin [get_pins $block/*] {
    if { [get_property $pin direction] ne "input" } continue
    set name [get_full_name $pin]
    set ports 0
    set registers 0
    foreach start [get_fanin -to $pin -startpoints_only] {
      if { [sta::Pin_is_top_level_port $start] } { incr ports } else { incr registers }
    }
    set start [expr { $ports ? ($registers ? "port+register" : "port") : ($registers ? "register" : "none") }]
    set holds {}
    foreach cell [get_fanin -to $pin -only_cells] {
      set cell_name [get_full_name $cell]
      if { [regexp {^hold[0-9]+$} $cell_name] } { lappend holds $cell_name }
    }
    set holds [expr { [llength $holds] ? [join [lsort $holds] ,] : "-" }]
    set inside {}
    foreach cell [get_fanout -from $pin -only_cells] {
      set cell_name [get_full_name $cell]
      if { [regexp "^$block/hold\[0-9\]+\$" $cell_name] } { lappend inside $cell_name }
    }
    set inside [expr { [llength $inside] ? [join [lsort $inside] ,] : "-" }]
    set found [extremes $pin]
    if { ![dict size $found] } {
      puts $table [join [list pin $name - - - - - $start $holds $inside] "\t"]
      continue
    }
    set at_loads [extremes [loads [get_nets -quiet $name]]]
    dict for {clock times} $found {
      lassign $times early late
      lassign [expr { [dict exists $at_loads $clock] ? [dict get $at_loads $clock] : {- -} }] load_early load_late
      puts $table [join [list pin $name $clock $early $late $load_early $load_late $start $holds $inside] "\t"]
    }
  }
}
close $table
file rename -force $out.part $out
