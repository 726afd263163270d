# Constraints, macros and supplies of a placed level, from the flow's DEF
# (CHECK_DEF) and the flow's own views. Each fault is one line, and any fault
# ends the run with exit status 1.
set faults {}
proc fault { text } {
  lappend ::faults $text
}

proc names { objects } {
  set shown [lmap object [lrange $objects 0 2] { get_full_name $object }]
  if { [llength $objects] > 3 } { lappend shown ... }
  return [join $shown " "]
}

# views: technology, cells, macros and the slow Liberty
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" } {
  set libs $::env(SLOW_LIB_FILES)
} else {
  set libs $::env(LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# object queries of the constraints
# Every query is counted while the SDC is read. read_sdc sources the file in
# the timer's namespace, so the wrappers go there, and the global names are
# pointed at them too.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set empty_queries {}
foreach query $queries {
  rename ::sta::$query ::sta::${query}_unchecked
  proc ::sta::$query { args } [format {
    set found [uplevel 1 [list ::sta::%1$s_unchecked {*}$args]]
    if { ![llength $found] } {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $query]
  if { [info commands ::$query] ne "" } { rename ::$query {} }
  interp alias {} ::$query {} ::sta::$query
}
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  fault "constraints: [file tail $::env(SDC_FILE)] stops: $message"
}
foreach query $empty_queries {
  fault "constraints: '$query' matches nothing"
}

# timing endpoints
# The timer's own setup check, every category: unconstrained endpoints,
# unclocked registers, ports without a delay, loops and clock clashes.
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  fault "timing: [string trim [lindex $problem 0]] [names [lrange $problem 1 end]]"
}

# macros
# A macro must be fixed inside the core on the manufacturing grid, and clear
# of every other macro and its halo. A macro without a halo of its own takes
# the rows' halo of the flow.
set dbu [$block getDefUnits]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set default_halo [list [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }] [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? $inst : "" }
}] ""]
set outlines {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set status [$macro getPlacementStatus]
  if { $status ni {FIRM LOCKED COVER} } {
    fault "macro $name: [string tolower $status], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fault [format "macro %s: (%.3f %.3f) (%.3f %.3f) lies outside the core (%.3f %.3f) (%.3f %.3f)" $name \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }] \
      [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
      [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
  }
  lassign [$macro getLocation] x y
  if { $grid > 0 && ($x % $grid || $y % $grid) } {
    fault "macro $name: origin ($x $y) off the manufacturing grid of $grid units"
  }
  set halo [$macro getHalo]
  if { $halo eq "NULL" } {
    lassign $default_halo halo_x halo_y
    set halo [list $halo_x $halo_y $halo_x $halo_y]
  } else {
    set halo [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend outlines [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo]
}
foreach first $outlines {
  lassign $first name x0 y0 x1 y1
  foreach second $outlines {
    lassign $second other u0 v0 u1 v1 halo
    if { $other eq $name } { continue }
    lassign $halo left bottom right top
    if { $x0 < $u1 + $right && $x1 > $u0 - $left && $y0 < $v1 + $top && $y1 > $v0 - $bottom } {
      if { $x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0 } {
        fault "macro $name: overlaps macro $other"
      } else {
        fault "macro $name: lies in the halo of macro $other"
      }
    }
  }
}

# supplies
# Every power and ground pin of every instance is on a supply net, and every
# supply net reaches an instance, has a pin of the level and carries wires.
set open_pins {}
set wrong_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif { [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      lappend wrong_pins "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
if { [llength $open_pins] } {
  fault "supply: [llength $open_pins] power or ground pins on no net: [lrange $open_pins 0 2]"
}
if { [llength $wrong_pins] } {
  fault "supply: [llength $wrong_pins] power or ground pins on a net of another kind: [lrange $wrong_pins 0 2]"
}
set supplies [lsearch -all -inline -not [lmap net [$block getNets] {
  expr { [$net getSigType] in {POWER GROUND} ? $net : "" }
}] ""]
if { ![llength $supplies] } {
  fault "supply: the level has no power or ground net"
}
foreach net $supplies {
  if { ![llength [$net getITerms]] } {
    fault "supply [$net getName]: reaches no instance pin"
  }
  if { ![llength [$net getBTerms]] } {
    fault "supply [$net getName]: has no pin on the level"
  }
  if { ![llength [$net getSWires]] && ![llength [$net getWire]] } {
    fault "supply [$net getName]: carries no wire"
  }
}

# verdict
set subject "[file tail $::env(CHECK_DEF)] of [$block getName]"
foreach text $faults {
  puts "check_place: FAIL $text"
}
if { [llength $faults] } {
  puts "check_place: [llength $faults] faults in $subject"
  exit 1
}
puts "check_place: PASS $subject ([llength $macros] macros, [llength $supplies] supply nets, [llength [$block getInsts]] instances)"
