# Stepping B on a copy of the base top's final database
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/layout.tcl
load_design 5_0_start.odb 5_0_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_1_edit.rpt w]
set_propagated_clock [all_clocks]
figures $report "base"

set chain_before [dict create]
foreach chain {10 11} {
  dict set chain_before $chain [llength [chain_flops $block $chain]]
}

# cells and nets by their plain names
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}

# logic that loads nothing
proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isFiller] && ![$master isSequential]
    && ![string match TAPCELL* [$master getName]]}]
}
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
set unloaded_before {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [unloaded $inst]} {
    lappend unloaded_before [$inst getName]
  }
}

# Changes to nets are tracked from here for the incremental global route.
global_route -start_incremental

# patch
set touched [dict create]
set added {}
set flops {}
set rewired {}
proc net_named {name} {
  upvar nets nets block block touched touched
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block $name]
  }
  set net [dict get $nets $name]
  dict set touched [$net getName] 1
  return $net
}
proc join_pin {inst pin name} {
  upvar nets nets block block touched touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 801 "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect [net_named $name]
}

foreach line [split [string trim [read [open $::env(RESULTS_DIR)/eco.patch]]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name connections
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      dict set insts $name $inst
      lappend added $inst
      foreach connection $connections {
        lassign [split $connection =] pin net_name
        join_pin $inst $pin $net_name
      }
    }
    flop {
      # Every new register is a scan flop of the same size, like the rest.
      lassign $fields - name master_name output leaves
      regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> size flavour
      set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
      if {$master eq "NULL"} {
        utl::error FLW 802 "no scan flop for $master_name"
      }
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      dict set insts $name $inst
      lappend added $inst
      lappend flops [list $inst $leaves]
      lassign [split $output =] pin net_name
      join_pin $inst $pin $net_name
    }
    connect {
      lassign $fields - name pin net_name
      join_pin [dict get $insts $name] $pin $net_name
      if {[lsearch -exact $added [dict get $insts $name]] < 0} {
        lappend rewired [[dict get $insts $name] getName]
      }
    }
    port {
      lassign $fields - name net_name
      set bterm [$block findBTerm $name]
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
      $bterm connect [net_named $net_name]
    }
    remove {
      lassign $fields - name
      set inst [dict get $insts $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
      }
      puts $report "removed register $name"
      odb::dbInst_destroy $inst
      dict unset insts $name
    }
  }
}

# dead gates
# A gate that loads nothing goes, until none is left. Flops, clock gates and
# gates that loaded nothing in the base stay.
set swept {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst] || ![unloaded $inst] || [lsearch -exact $unloaded_before [$inst getName]] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    set again 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts $report "swept [llength $swept] gates: [lsort $swept]"

# first places
# Each new cell starts at the mean of its nets' centres, each centre being
# the mean place of the net's other cells, placed ones where they stand and
# new ones at their last estimate, until the estimates settle. Nets of more
# than 16 cells, such as the resets, pull only a cell that has no other.
proc mean {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
               [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / $count}]]
}
set places [dict create]
set pinned {}
proc settle {} {
  upvar added added places places pinned pinned
  for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {[lsearch -exact $pinned $inst] >= 0} { continue }
    set centres {}
    set wide {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      set points {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        if {[dict exists $places [$neighbour getName]]} {
          lappend points [dict get $places [$neighbour getName]]
        } elseif {[lsearch -exact $added $neighbour] < 0 && [$neighbour isPlaced]} {
          lappend points [centre $neighbour]
        }
      }
      if {![llength $points]} { continue }
      if {[llength [$net getITerms]] > 16} {
        lappend wide [mean $points]
      } else {
        lappend centres [mean $points]
      }
    }
    if {![llength $centres]} { set centres $wide }
    if {[llength $centres]} {
      dict set places [$inst getName] [mean $centres]
    }
  }
  }
}
settle

# the boundary flag's readers
# Stepping C joins the resync flag to the boundary flag through the spare AND
# of the loop's group (group 14), which its metal change puts between the
# flag and the new gates that read it, and each spare that it uses must stand
# within 10 um of the nearest other pin of every net that it joins (the spare
# inventory). The reader stands far from that AND where it settles, among the
# swap logic, so each new gate on the flag's net is drawn to 5 um from the
# AND, on the line to its settled place, and the other new cells settle again
# around it. Its own wires grow by up to that distance.
set join_reach [expr {5.0 * $dbu}]
set boundary ""
set anchor ""
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match {u_sequencer.wrap_boundary$*} $name]} {
    set boundary $inst
  } elseif {[regexp {^spare_14_ao22_[0-9]+$} $name]} {
    set anchor [centre $inst]
  }
}
if {$boundary eq "" || $anchor eq ""} {
  utl::error FLW 806 "no boundary flag or no spare AND of the loop's group in the base"
}
foreach iterm [[[$boundary findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $added $inst] >= 0 && [is_gate $inst]} {
    lappend pinned $inst
  }
}
if {![llength $pinned]} {
  utl::error FLW 807 "no new gate reads the boundary flag"
}
lassign $anchor ax ay
foreach inst $pinned {
  lassign [dict get $places [$inst getName]] x y
  set gap [expr {hypot($x - $ax, $y - $ay)}]
  if {$gap > $join_reach} {
    set x [expr {$ax + ($x - $ax) * $join_reach / $gap}]
    set y [expr {$ay + ($y - $ay) * $join_reach / $gap}]
    dict set places [$inst getName] [list $x $y]
  }
  puts $report [format "boundary flag reader %s starts %.1f um from the loop group's spare AND, settled %.1f um from it" \
    [$inst getName] [expr {hypot($x - $ax, $y - $ay) / $dbu}] [expr {$gap / $dbu}]]
}
settle
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y)}]
}

# clock and scan of the new flops
# Each takes the nearest leaf net of its clock, and goes into the top chain
# of that clock just ahead of the chain's nearest flop, whose scan enable it
# shares.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set chain_of [dict create]
foreach chain {10 11} {
  foreach flop [chain_flops $block $chain] {
    dict set chain_of [$flop getName] $chain
  }
}
foreach entry $flops {
  lassign $entry inst leaves
  set spot [dict get $places [$inst getName]]

  set leaf ""
  foreach name $leaves {
    set net [dict get $nets $name]
    set gap [distance [centre [[$net getFirstOutput] getInst]] $spot]
    if {$leaf eq "" || $gap < $best} {
      set leaf $net
      set best $gap
    }
  }
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1

  set chain ""
  foreach iterm [$leaf getITerms] {
    if {[dict exists $chain_of [[$iterm getInst] getName]]} {
      set chain [dict get $chain_of [[$iterm getInst] getName]]
      break
    }
  }
  set next ""
  foreach flop [chain_flops $block $chain] {
    set gap [distance [centre $flop] $spot]
    if {$next eq "" || $gap < $best} {
      set next $flop
      set best $gap
    }
  }
  set scan_in [[$next findITerm SI] getNet]
  set scan_enable [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect $scan_enable
  dict set touched [$scan_in getName] 1
  dict set touched [$scan_enable getName] 1
  puts $report "new flop [$inst getName] ([[$inst getMaster] getName]): clock leaf [$leaf getName]\
    of [[[$leaf getFirstOutput] getInst] getName], chain $chain ahead of [$next getName]"
}
global_connect

# placement, routing and fill
set cleared [place_cells $block $added]
foreach inst $pinned {
  lassign [centre $inst] x y
  puts $report [format "boundary flag reader %s placed %.1f um from the loop group's spare AND" \
    [$inst getName] [expr {hypot($x - $ax, $y - $ay) / $dbu}]]
}
reroute $block [dict keys $touched] $::env(REPORTS_DIR)/5_1_edit_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the ECO's cells, for the sign-off's frozen exceptions and the picture
set cells [open $::env(REPORTS_DIR)/5_1_edit_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  set kind [expr {[[$inst getMaster] isSequential] ? "flop" : "gate"}]
  puts $cells [format "%s %s %s %.3f %.3f" $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $swept {
  puts $cells "swept $name"
}
foreach name $rewired {
  puts $cells "rewired $name"
}
close $cells
foreach chain {10 11} {
  puts $report "chain $chain: [dict get $chain_before $chain] flops before, [llength [chain_flops $block $chain]] after"
}
puts $report "cells added [llength $added], gates swept [llength $swept], fill cells given up $cleared, nets rerouted [dict size $touched]"
close $report

write_db $::env(RESULTS_DIR)/5_1_edit.odb
write_sdc $::env(RESULTS_DIR)/5_1_edit.sdc
