# Hold buffers of a partition by the endpoints that they feed
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# The final database has its own parasitics. The tree stage is timed on the
# placement estimate, as its repair saw it.
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_end { inst } {
  set master [$inst getMaster]
  expr { [$master isBlock] || [$master isSequential] }
}

# endpoints behind a net, through any combinational cell
array set ends_of {}
proc net_ends { net } {
  global ends_of
  set key [$net getName]
  if { [info exists ends_of($key)] } { return $ends_of($key) }
  set ends {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } { lappend ends port:[$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { [is_end $inst] } {
      lappend ends [$inst getName]/[[$iterm getMTerm] getName]
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        lappend ends {*}[net_ends [$out getNet]]
      }
    }
  }
  set ends_of($key) [lsort -unique $ends]
}

# whether an input port reaches a net through combinational cells alone
array set from_port {}
proc net_from_port { net } {
  global from_port
  set key [$net getName]
  if { [info exists from_port($key)] } { return $from_port($key) }
  set from_port($key) 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [set from_port($key) 1] }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    if { [is_end $inst] } continue
    foreach in [$inst getITerms] {
      if { [$in isInputSignal] && [$in getNet] ne "NULL" && [net_from_port [$in getNet]] } {
        return [set from_port($key) 1]
      }
    }
  }
  return 0
}

proc end_class { end } {
  if { [string match port:* $end] } { return "output port" }
  set at [string last / $end]
  set inst [[ord::get_db_block] findInst [string range $end 0 [expr { $at - 1 }]]]
  set pin [string range $end [expr { $at + 1 }] end]
  if { [[$inst getMaster] isBlock] } {
    if { [net_from_port [[$inst findITerm $pin] getNet]] } { return "SRAM from port" }
    return "SRAM from register"
  }
  switch -- $pin {
    SI { return "scan path" }
    SE { return "scan enable" }
    D {
      if { [net_from_port [[$inst findITerm D] getNet]] } { return "port register" }
      return "other"
    }
  }
  return "other"
}

# hold buffers and their endpoints
# The repair step names its buffers hold<N>. A buffer whose endpoints fall in
# several classes has a row of its own for that set of classes. The database
# escapes brackets in names where the timer does not, so each end also keeps
# the timer's name for it.
set order {"scan path" "scan enable" "SRAM from port" "SRAM from register" "port register" "other" "output port"}
array set buffers {}
array set row_ends {}
array set class_of {}
set total 0
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } continue
  incr total
  set ends {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend ends {*}[net_ends [$iterm getNet]]
    }
  }
  set classes {}
  foreach end $ends {
    if { ![info exists class_of($end)] } {
      set class_of($end) [end_class $end]
      if { [string match port:* $end] } {
        set timer_name($end) $end
      } else {
        set timer_name($end) [get_full_name [get_pins $end]]
      }
    }
    lappend classes $class_of($end)
  }
  set row [join [lmap class $order { expr { $class in $classes ? $class : [continue] } }] " + "]
  lappend buffers($row) [$inst getName]
  lappend row_ends($row) {*}$ends
}

# worst hold slack of every endpoint behind a hold buffer, at each corner
set pins {}
set ports {}
foreach end [array names class_of] {
  if { [string match port:* $end] } {
    lappend ports [string range $end 5 end]
  } else {
    lappend pins $end
  }
}
set targets [concat [get_pins -quiet $pins] [get_ports -quiet $ports]]
foreach corner {slow fast} {
  set slacks {}
  foreach path [find_timing_paths -to $targets -path_delay min -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { [get_property $pin is_port] } { set name port:$name }
    set slack [get_property $path slack]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
  }
  set slack_at($corner) $slacks
}

proc median { values } {
  set values [lsort -real $values]
  lindex $values [expr { [llength $values] / 2 }]
}

set report [open $::env(REPORTS_DIR)/${stage}_hold_buffers.rpt w]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match CORE* [$master getType]] } continue
  if { [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]] } continue
  incr cells
}
puts $report [format "%s: %d hold buffers among %d cells (%.1f%%)" $stage $total $cells [expr { 100.0 * $total / $cells }]]
puts $report [format "%-40s %7s %9s  %-20s  %-20s  %s" class buffers endpoints \
  "slow hold (ps)" "fast hold (ps)" "binding corner"]
puts $report [format "%-40s %7s %9s  %-20s  %-20s  %s" "" "" "" "worst, median" "worst, median" "slow/fast"]

set rows [lsort -decreasing -integer -index 1 [lmap row [array names buffers] { list $row [llength $buffers($row)] }]]
foreach entry $rows {
  lassign $entry row count
  set ends [lsort -unique $row_ends($row)]
  set columns {}
  foreach corner {slow fast} {
    set values {}
    foreach end $ends {
      set name $timer_name($end)
      if { [dict exists $slack_at($corner) $name] } { lappend values [dict get $slack_at($corner) $name] }
    }
    if { [llength $values] } {
      lappend columns [format "%.1f, %.1f" [tcl::mathfunc::min {*}$values] [median $values]]
    } else {
      lappend columns "no check"
    }
  }
  set binding_slow 0
  set binding_fast 0
  foreach end $ends {
    set name $timer_name($end)
    if { ![dict exists $slack_at(slow) $name] || ![dict exists $slack_at(fast) $name] } continue
    if { [dict get $slack_at(fast) $name] < [dict get $slack_at(slow) $name] } {
      incr binding_fast
    } else {
      incr binding_slow
    }
  }
  puts $report [format "%-40s %7d %9d  %-20s  %-20s  %d/%d" $row $count [llength $ends] {*}$columns $binding_slow $binding_fast]
}
close $report

# worst hold paths into the largest class, at each corner
set largest [lindex $rows 0 0]
set pins [get_pins -quiet [lsearch -all -inline -not [lsort -unique $row_ends($largest)] port:*]]
if { [llength $pins] } {
  foreach corner {slow fast} {
    report_checks -to $pins -path_delay min -scenes $corner -group_path_count 3 \
      -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${stage}_hold_buffers.rpt
  }
}
