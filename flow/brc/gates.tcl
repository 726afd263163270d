# Root clock gates
# The six gates move to one column at the centre of the die, where the
# vertical channels meet the middle row, so that the branches to the five
# partition clock pins and to the top logic start from one point. Each
# enable register goes beside its gate. This is done after global placement,
# because gates fixed before it drew the top's gated registers toward them.

set block [ord::get_db_block]
set die [$block getDieArea]
set west_box [[$block findInst u_slice0] getBBox]
set east_box [[$block findInst u_slice1] getBBox]
set centre_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set index [lsearch -integer -sorted -bisect -index 0 $rows $centre_y]
set index [expr {$index - [llength $gates] / 2}]

foreach gate $gates {
  set row [lindex $rows $index 1]
  set y [[$row getBBox] yMin]
  set site [[$row getSite] getWidth]
  set x [expr {int(($centre_x - [[$gate getMaster] getWidth]) / $site) * $site}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The enable register reaches ENA through its output inverter, since the
  # flops have QN only. Both go beside the gate.
  set chain {}
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  while {$driver ne "NULL" && [llength $chain] < 3} {
    set cell [$driver getInst]
    set chain [linsert $chain 0 $cell]
    if {[[$cell getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  set cell_x [expr {$x + [[$gate getMaster] getWidth]}]
  foreach cell $chain {
    $cell setOrient [$row getOrient]
    $cell setLocation $cell_x $y
    set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
  }
  incr index
}
utl::info FLW 714 [format "%d root clock gates at %.1f %.1f um" [llength $gates] \
  [expr {$centre_x / double([$block getDbUnitsPerMicron])}] [expr {$centre_y / double([$block getDbUnitsPerMicron])}]]
