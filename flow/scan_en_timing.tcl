# Paths from scan_en under the given constraints, and the cells that drive it

define_corners slow fast
foreach lib $::env(SCAN_EN_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SCAN_EN_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(SCAN_EN_DB)

# The port delays count from the mean clock arrival, which needs the
# parasitics, so they are read first. They are read again afterwards, since
# a load that the constraints set after them is otherwise timed wrongly.
set spef $::env(SCAN_EN_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set report [open $::env(SCAN_EN_REPORT) w]
set port [get_ports scan_en]

# worst slack from scan_en by side and corner, over all its ends and by
# the kind of pin at the end
foreach corner {slow fast} {
  foreach side {max min} {
    set check [expr { $side eq "max" ? "setup" : "hold" }]
    set paths [find_timing_paths -from $port -path_delay $side -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts $report [format "%-4s %-5s no path" $corner $check]
      continue
    }
    set kinds {}
    set reached {}
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set at [string last / $name]
      set cell [get_property [get_cells [string range $name 0 [expr { $at - 1 }]]] ref_name]
      regsub {_ASAP7.*} $cell {} cell
      set kind $cell/[string range $name [expr { $at + 1 }] end]
      set slack [get_property $path slack]
      if { ![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0] } {
        dict set kinds $kind [list $slack $name]
      }
      dict set reached $name 1
    }
    set worst [lindex $paths 0]
    puts $report [format "%-4s %-5s worst %.1f ps at %s, %d ends" $corner $check \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]] [dict size $reached]]
    dict for {kind entry} $kinds {
      puts $report [format "  %-20s %8.1f ps at %s" $kind {*}$entry]
    }
  }
}

# cells between the port and the pins that it reaches
# Buffers and inverters are followed, every other input pin is an end.
set block [ord::get_db_block]
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set hold_buffers 0
set ends {}
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
          incr hold_buffers
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$depth + 1}]]
          }
        }
        continue
      }
      regsub {_ASAP7.*} $master {} master
      dict lappend ends "$master/[[$iterm getMTerm] getName]" $depth
    }
  }
  set front $next
}
puts $report "cells on the scan_en tree: $buffers buffers and inverters, $hold_buffers of them hold buffers"
dict for {pin depths} $ends {
  puts $report [format "  %-22s %5d pins, %d to %d cells from the port" $pin [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
close $report

# clock arrival at the registers, and the worst paths
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $::env(SCAN_EN_REPORT)
}
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -from $port -path_delay $side -scenes $corner -fields {slew cap fanout} -digits 1 \
      >> $::env(SCAN_EN_REPORT)
  }
}
