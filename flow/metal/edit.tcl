# Metal-only change on a copy of stepping B's final database
# The change script (METAL_CHANGE) moves pins between nets, with spares
# picked by the procs below. No instance is added, removed, moved or
# resized. The nets that the change touched are listed for the routing step,
# which keeps every other wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances_before [llength [$block getInsts]]

proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# the one register whose name starts with the RTL's name
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [plain [$inst getName]]
    if {[string first "$name\$" $inst_name] == 0 || $inst_name eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 811 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# where a pin's clock comes from: the first gate, or the port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 812 "no clock root for [[$iterm getInst] getName]"
}

# Every pin that the change moves is kept here with the net it left, and the
# spares that it takes.
set moved {}
set used_spares {}

# The nearest free spare of a kind to the centre of the given pins. A flop
# must share its clock root with the register given as like.
proc take_spare {kind pins {like ""}} {
  global used_spares
  set points [lmap pin $pins {centre $pin}]
  set target [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName]] || [lsearch $used_spares [$inst getName]] >= 0} {
      continue
    }
    if {$like ne "" && [clock_root [$inst findITerm CLK]] ne [clock_root [$like findITerm CLK]]} {
      continue
    }
    set gap [distance [centre $inst] $target]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 813 "no free spare $kind"
  }
  lappend used_spares [$best getName]
  # A used spare is logic from here on: dont_touch would stop its pins moving.
  $best setDoNotTouch 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 814 [format "%s takes %s, %.1f um from its pins" $kind [$best getName] [expr {$best_gap / $dbu}]]
  return $best
}

proc move_pin {inst pin net} {
  global moved
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend moved [list [$inst getName] $pin [expr {$old eq "NULL" ? "" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

source $::env(METAL_CHANGE)

if {[llength [$block getInsts]] != $instances_before} {
  utl::error FLW 815 "the change added or removed instances"
}

# The routing step reads each moved pin with the nets on both sides.
set list [open $::env(RESULTS_DIR)/5_1_moved.tsv w]
puts $list "# instance\tpin\tleft\tjoined"
foreach entry $moved {
  puts $list [join $entry "\t"]
}
close $list
set list [open $::env(REPORTS_DIR)/spares_used.txt w]
puts $list [join $used_spares "\n"]
close $list
utl::info FLW 816 "[llength $moved] pins moved, [llength $used_spares] spares used"
write_def $::env(RESULTS_DIR)/5_1_edit.def
