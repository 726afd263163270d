# Constraints, macros and supplies of a placed level, from its DEF
set faults {}
proc fault { text } {
  lappend ::faults $text
}

proc first_names { names } {
  set shown [lrange $names 0 2]
  if { [llength $names] > 3 } { lappend shown ... }
  return [join $shown " "]
}

# views: technology, cells, macros and the slow Liberty
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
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
# Every query is counted while the SDC is read, and each pattern of a query
# with several must match on its own. read_sdc sources the file in the
# timer's namespace, so the wrappers go there, and the global names are
# pointed at them too.
set empty_queries {}
proc check_query { query arguments found } {
  if { ![llength $found] } {
    lappend ::empty_queries "$query $arguments"
    return
  }
  set options {}
  set patterns {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $word in {-filter -hsc -of_objects} } {
      lappend options $word [lindex $arguments [incr index]]
    } elseif { [string match -* $word] } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if { [llength $patterns] < 2 } { return }
  foreach pattern $patterns {
    if { [string match _*_p_* $pattern] } { continue }
    if { ![llength [::sta::${query}_unchecked {*}$options -quiet [list $pattern]]] } {
      lappend ::empty_queries "$query $pattern"
    }
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$query ::sta::${query}_unchecked
  proc ::sta::$query { args } [format {
    set found [uplevel 1 [list ::sta::%1$s_unchecked {*}$args]]
    check_query %1$s $args $found
    return $found
  } $query]
  if { [info commands ::$query] ne "" } { rename ::$query {} }
  interp alias {} ::$query {} ::sta::$query
}
# Inputs that the constraints bound by a maximum delay alone, the
# asynchronous resets, are noted while the SDC is read.
set bounded_inputs {}
rename ::sta::set_max_delay ::sta::set_max_delay_unchecked
proc ::sta::set_max_delay { args } {
  set at [lsearch -exact $args -from]
  if { $at >= 0 } {
    foreach object [lindex $args [expr { $at + 1 }]] {
      if { ![catch { get_full_name $object } name] && [llength [::sta::get_ports_unchecked -quiet $name]] } {
        lappend ::bounded_inputs $name
      }
    }
  }
  uplevel 1 [linsert $args 0 ::sta::set_max_delay_unchecked]
}
if { [info commands ::set_max_delay] ne "" } { rename ::set_max_delay {} }
interp alias {} ::set_max_delay {} ::sta::set_max_delay
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  fault "constraints: [file tail $::env(SDC_FILE)] stops: $message"
}
foreach query $empty_queries {
  fault "constraints: '$query' matches nothing"
}

# timing endpoints
# The timer's setup check for unconstrained endpoints, unclocked registers,
# loops and generated clocks. Ports without a delay are left out, because the
# asynchronous resets are bounded by set_max_delay alone, and an output
# without one shows up as an unconstrained endpoint anyway.
# An end that only those inputs reach, through buffers or inverters, has its
# maximum delay and, by design, no hold check, which the timer counts as
# unconstrained, so it is left out.
proc input_behind { name } {
  set iterm [$::block findITerm $name]
  for { set step 0 } { $iterm ne "NULL" && $step < 16 } { incr step } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set inputs {}
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      foreach other [[$driver getInst] getITerms] {
        if { [$other isInputSignal] } { lappend inputs $other }
      }
    }
    if { [llength $inputs] != 1 } { return "" }
    set iterm [lindex $inputs 0]
  }
  return ""
}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set text [string trim [regsub {^Warning: } [lindex $problem 0] {}]]
  set names [lrange $problem 1 end]
  if { [string match "*unconstrained endpoint*" $text] } {
    set kept [lmap name $names { expr { [input_behind $name] in $bounded_inputs ? [continue] : $name } }]
    if { ![llength $kept] } { continue }
    set text "There are [llength $kept] unconstrained endpoints."
    set names $kept
  }
  fault "timing: $text [first_names $names]"
}

# macros
# A macro must be fixed inside the core on the manufacturing grid, and clear
# of every other macro and its halo. A macro without a halo of its own takes
# the rows' halo of the flow. A DEF holds no core area, and the rows' outline
# shrinks where a floorplan removes rows, so the core is the die less the
# level's margin when the flow gives one (CHECK_CORE_MARGIN, um).
set dbu [$block getDefUnits]
set grid [[ord::get_db_tech] getManufacturingGrid]
if { [info exists ::env(CHECK_CORE_MARGIN)] && $::env(CHECK_CORE_MARGIN) ne "" } {
  set die [$block getDieArea]
  set margin [expr { round($::env(CHECK_CORE_MARGIN) * $dbu) }]
  set core [list [expr { [$die xMin] + $margin }] [expr { [$die yMin] + $margin }] \
    [expr { [$die xMax] - $margin }] [expr { [$die yMax] - $margin }]]
} else {
  set rows [$block getCoreArea]
  set core [list [$rows xMin] [$rows yMin] [$rows xMax] [$rows yMax]]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set default_halo [list [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }] [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set outlines {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set status [$macro getPlacementStatus]
  if { $status ni {FIRM LOCKED COVER} } {
    fault "macro $name: [string tolower $status], not fixed"
  }
  if { [$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1 } {
    set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$core] { expr { $value / double($dbu) } }]
    fault [format "macro %s: (%.3f %.3f) (%.3f %.3f) lies outside the core (%.3f %.3f) (%.3f %.3f)" $name {*}$microns]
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
  set outlines [lrange $outlines 1 end]
  lassign $first name x0 y0 x1 y1 halo
  lassign $halo left bottom right top
  foreach second $outlines {
    lassign $second other u0 v0 u1 v1 other_halo
    lassign $other_halo other_left other_bottom other_right other_top
    if { $x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0 } {
      fault "macro $name: overlaps macro $other"
    } elseif { ($x0 < $u1 + $other_right && $x1 > $u0 - $other_left && $y0 < $v1 + $other_top && $y1 > $v0 - $other_bottom)
               || ($u0 < $x1 + $right && $u1 > $x0 - $left && $v0 < $y1 + $top && $v1 > $y0 - $bottom) } {
      fault "macro $name: closer to macro $other than their halos allow"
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
  fault "supply: [llength $open_pins] power or ground pins on no net: [first_names $open_pins]"
}
if { [llength $wrong_pins] } {
  fault "supply: [llength $wrong_pins] power or ground pins on a net of another kind: [first_names $wrong_pins]"
}
set supplies {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { lappend supplies $net }
}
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
  if { ![llength [$net getSWires]] && [$net getWire] eq "NULL" } {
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
