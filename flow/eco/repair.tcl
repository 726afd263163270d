# Timing repair of the ECO on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/layout.tcl
load_design 5_1_edit.odb 5_1_edit.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_2_repair.rpt w]

figures $report "after edit"

# the ECO's own cells and nets, by the patch
# Every other cell and net is held, and every other cell locked, so that the
# repair can only size the ECO's cells and buffer the ECO's nets.
set own {}
set ends {}
foreach line [split [string trim [read [open $::env(RESULTS_DIR)/eco.patch]]] "\n"] {
  lassign [split $line "\t"] kind name pin
  set name [string map {[ \\[ ] \\]} $name]
  if {$kind in {cell flop}} {
    lappend own $name
  } elseif {$kind eq "connect"} {
    lappend ends [list $name $pin]
  }
}
set eco_nets [dict create]
foreach name $own {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach end $ends {
  lassign $end name pin
  dict set eco_nets [[[[$block findInst $name] findITerm $pin] getNet] getName] 1
}
set before [dict create]
set held {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[lsearch -exact $own [$inst getName]] >= 0} { continue }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

global_route -start_incremental

# ECO loads far from a base driver
# A base net that the ECO gives loads far from its driver keeps its own wire
# and loads: the far ECO loads go behind a buffer beside the driver, so that
# the repair's buffering of the new branch cannot slow the base's paths.
set isolation_reach [expr {15 * [$block getDbUnitsPerMicron]}]
set isolated {}
foreach net_name [lsort [dict keys $eco_nets]] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $own [[$driver getInst] getName]] >= 0} { continue }
  lassign [centre [$driver getInst]] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $own [[$iterm getInst] getName]] < 0} { continue }
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $isolation_reach} {
      lappend far "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $far]} { continue }
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $far] \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name eco_isolate -net_name eco_isolate]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend own [$buffer getName]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
  lappend isolated "$net_name ([llength $far] loads)"
}
puts $report "isolated: [join $isolated {, }]"

# electrical limits, then setup
# A setup fix may cost hold, and a hold fix keeps the setup slack it finds,
# so hold comes last.
repair_design
repair_timing -setup -skip_last_gasp
figures $report "after setup" 0

# setup plus hold screen
# Delay added at an end moves slack from setup to hold one for one, so an
# end whose sum is below the hold margin needs a change of logic instead.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set short 0
set screened 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![dict exists $eco_nets [get_full_name [get_nets -of_objects $pin]]]} { continue }
  set hold [get_property $path slack]
  set setup [get_property $pin slack_max]
  set verdict [expr {$setup + $hold >= $hold_margin ? "delay" : "logic"}]
  incr screened
  if {$verdict eq "logic"} { incr short }
  puts $report [format "screen %-60s hold %7.1f setup %7.1f sum %7.1f %s" [get_full_name $pin] $hold $setup \
    [expr {$setup + $hold}] $verdict]
}
puts $report "screen: $screened ends of the ECO below the hold margin, $short of them need more than delay"

# hold
repair_timing -hold -hold_margin $hold_margin

foreach item $held {
  $item setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new, resized and moved cells
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name] && [lsearch -exact $own $name] < 0} {
    utl::error FLW 811 "repair changed $name of the base: [dict get $before $name] to [[$inst getMaster] getName] [$inst getLocation]"
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts $report "repair: $name [[$inst getMaster] getName]"
}
if {[llength $changed]} {
  set cleared [place_cells $block $changed]
  reroute $block [dict keys $touched] $::env(REPORTS_DIR)/5_2_repair_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  puts $report "repair cells [llength $changed], fill cells given up $cleared, nets rerouted [dict size $touched]"
} else {
  global_route -end_incremental
  puts $report "repair changed no cell"
}
figures $report "after repair"
close $report

# the repair's cells, for the sign-off's frozen exceptions and the picture
set cells [open $::env(REPORTS_DIR)/5_2_repair_cells.txt w]
foreach inst $changed {
  set kind [expr {[dict exists $before [$inst getName]] ? "resized" : "buffer"}]
  lassign [$inst getLocation] x y
  puts $cells [format "%s %s %s %.3f %.3f" $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
close $cells

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
