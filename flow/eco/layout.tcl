# Placement and routing of the ECO's cells on the frozen top

# The netlist names cells and nets plainly, where the database escapes the
# brackets inside a name.
proc plain {name} {
  return [string map [list "\\" ""] $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops of a top chain in order, from its scan input: each flop's scan
# input is reached from the last one's output through buffers alone.
proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next ""
    set front [list $net]
    while {$next eq "" && [llength $front]} {
      set further {}
      foreach item $front {
        foreach iterm [$item getITerms] {
          if {[$iterm isOutputSignal]} { continue }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend further $output }
          }
        }
      }
      set front $further
    }
    if {$next eq ""} { break }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Legal places for the given cells, which stand at their wanted places.
# Fill is taken out around them, every other cell is locked while they are
# legalized, and the locks are undone after. Fill that no cell now covers
# goes back under its own name and place, so that the rest of the fill is
# unchanged; filler_placement closes the gaps once routing is done.
proc place_cells {block cells} {
  set margin [expr {3 * [$block getDbUnitsPerMicron]}]
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set cleared {}
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} { continue }
    set box [$other getBBox]
    foreach window $windows {
      lassign $window x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend cleared [list [$other getName] [$other getMaster] [$other getLocation] [$other getOrient]]
        odb::dbInst_destroy $other
        break
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set boxes [lmap inst $cells {$inst getBBox}]
  set restored 0
  foreach entry $cleared {
    lassign $entry name master location orient
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation {*}$location
    set box [$fill getBBox]
    set covered 0
    foreach other $boxes {
      if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      odb::dbInst_destroy $fill
    } else {
      $fill setPlacementStatus PLACED
      incr restored
    }
  }
  check_placement -verbose
  return [expr {[llength $cleared] - $restored}]
}

# New wires for the given nets: the old ones go, the global router routes
# them again, and the detailed router keeps every other wire.
proc reroute {block names drc_report} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# Worst setup and hold slack at each corner, on parasitics extracted afresh
# from the routed wires, or on those at hand where wires are missing
proc figures {report label {extract 1}} {
  if {$extract} {
    set spef $::env(OBJECTS_DIR)/eco_figures.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
  foreach corner {slow fast} {
    puts $report [format "%-12s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  flush $report
}
