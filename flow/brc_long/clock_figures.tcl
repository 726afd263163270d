# Core clock insertion and skew over the registers of all levels, at SS
# The first figures are late arrivals. The top's registers count by their own
# clock pins. A partition's registers count as the late arrival at its clock
# pin plus the shortest and the longest clock tree path of its slow view,
# which carry no derate and take the earliest and the latest sink inside.
# This is the base top's script with the partitions' masters taken from
# BRC_PARTITION_MASTERS, since the derivative's front end is brc_fe_long.
# The last line takes the top's registers and the partition pins midway
# between early and late arrival instead, as the clock tree check does, so it
# estimates the figure handed to chip integration. It reads about 1.5 ps more
# skew than that check, because a view gives no midway path inside.

foreach lib $::env(BRC_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(BRC_CLOCK_DB)
read_sdc $::env(BRC_CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(BRC_CLOCK_SPEF)] && [file exists $::env(BRC_CLOCK_SPEF)]} {
  read_spef $::env(BRC_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# The view's shortest and longest clock tree path behind clk, for a rising
# edge of the given slew, from its tables by linear interpolation
proc view_insertion {cell slew} {
  set stream [open $::env(BRC_VIEWS)/${cell}_slow.lib]
  set text [read $stream]
  close $stream
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $clock_pin -> template values]} {
      utl::error FLW 751 "$cell: no $kind behind clk in its view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend result [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $template]
    regexp $pattern $text -> index
    set index [split $index ,]
    set last [expr {[llength $index] - 2}]
    set at 0
    while {$at < $last && $slew > [lindex $index [expr {$at + 1}]]} {
      incr at
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $result
}

set report [open $::env(BRC_CLOCK_REPORT) w]

# the top's own registers
set arrivals {}
set middles {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] -filter "is_clock == 1"] {
  if {[get_property [get_property $pin instance] ref_name] in $::env(BRC_PARTITION_MASTERS)} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  lappend middles [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set arrivals [lsort -real -index 0 $arrivals]
set top_early [lindex $arrivals 0 0]
set top_late [lindex $arrivals end 0]
puts $report [format "top registers (%d): %.1f to %.1f ps" [llength $arrivals] $top_early $top_late]
foreach arrival [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
  puts $report [format "  %.1f ps %s" {*}$arrival]
}
set all_early $top_early
set all_late $top_late
set middles [lsort -real $middles]
set middle_early [lindex $middles 0]
set middle_late [lindex $middles end]

# the partitions' leaves
foreach inst {u_fe u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [get_pins $inst/clk]
  set pin_late [get_property $pin arrival_max_rise]
  lassign [view_insertion [get_property [get_cells $inst] ref_name] [get_property $pin slew_max_rise]] \
    inner_early inner_late
  set leaf_early [expr {$pin_late + $inner_early}]
  set leaf_late [expr {$pin_late + $inner_late}]
  puts $report [format "%-14s pin %.1f ps (slew %.1f ps), inside %.1f to %.1f ps, leaves %.1f to %.1f ps" \
    [get_full_name $pin] $pin_late [get_property $pin slew_max_rise] $inner_early $inner_late $leaf_early $leaf_late]
  set all_early [expr {min($all_early, $leaf_early)}]
  set all_late [expr {max($all_late, $leaf_late)}]
  set pin_middle [expr {([get_property $pin arrival_min_rise] + $pin_late) / 2}]
  set middle_early [expr {min($middle_early, $pin_middle + $inner_early)}]
  set middle_late [expr {max($middle_late, $pin_middle + $inner_late)}]
}
puts $report [format "all levels: insertion %.1f ps, skew %.1f ps" $all_late [expr {$all_late - $all_early}]]
puts $report [format "all levels, midway between early and late: insertion %.1f ps, skew %.1f ps" \
  $middle_late [expr {$middle_late - $middle_early}]]
close $report
