# Spare cell groups for metal-only changes
# Fourteen groups on a grid over the top's logic region east of the front
# end, one at the centroid of the sequencer-to-lane loop and one beside the
# ring node. Each group is one fixed mix with its own tie cell. Inputs are
# tied low and outputs left open; the gates are dont_touch so that no repair
# takes them. The flops stay free of dont_touch, since the tree builder stops
# on such a sink, and are stitched into their clock's chain after this.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_mix {
  nand2 NAND2x1  nand2 NAND2x1  nor2 NOR2x1  nor2 NOR2x1  inv INVx1  inv INVx1
  aoi21 AOI21x1  oai21 OAI21x1  xor2 XOR2x1  ao22 AO22x1  buf BUFx2  buf BUFx2
  flop SDFHx1
}
set grid_columns 7
set grid_rows 2

proc centre_of {boxes} {
  set x 0
  set y 0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $boxes]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc insts_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    # The database escapes the brackets of bus bits.
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    utl::error FLW 761 "no instance matches $pattern"
  }
  return $found
}

# region clocks
# The sequencer and the handshakes run on the core clock ahead of the root
# gates, the ring node on ring_clk, and the rest of the top's logic on the
# gated leaf of the lane stage.
proc clock_net {block pattern driver_kind} {
  set net NULL
  foreach inst [insts_matching $block $pattern] {
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      break
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 766 "no clocked instance matches $pattern"
  }
  set driver [$net getFirstOutput]
  if {$driver_kind eq "port"} {
    if {$driver ne "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 762 "[$net getName] at [$inst getName] is not a clock port's net"
    }
  } elseif {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 763 "[$net getName] at [$inst getName] is not a gated leaf"
  }
  return $net
}
set core_clock [clock_net $block {u_sequencer.running_step*} port]
set ring_clock [clock_net $block {u_ring_node.*} port]
set gated_clock [clock_net $block {u_lanes.lane_addr*} gate]
set scan_enable [[$block findBTerm scan_en] getNet]

# group places
# The grid spans the middle row from the front end's east edge to the core's,
# so the channels above and below it get no spare.
set fe_box [[$block findInst u_fe] getBBox]
set core [$block getCoreArea]
set region_x0 [$fe_box xMax]
set region_x1 [$core xMax]
set region_y0 [$fe_box yMin]
set region_y1 [$fe_box yMax]
set pitch_x [expr {($region_x1 - $region_x0) / double($grid_columns)}]
set pitch_y [expr {($region_y1 - $region_y0) / double($grid_rows)}]
set places {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    lappend places [list [expr {round($region_x0 + ($column + 0.5) * $pitch_x)}] \
      [expr {round($region_y0 + ($row + 0.5) * $pitch_y)}] $gated_clock]
  }
}

# The loop: the nets that running_step and resync_load drive, and the
# drivers of the wrap select and of lane 7's wrap bit. The wrap select is the
# input that the accumulator bits' data drivers share most, and lane 7's wrap
# bit the one that the data drivers of its six phase bits share.
proc shared_input_driver {block patterns} {
  set counts [dict create]
  foreach pattern $patterns {
    foreach flop [insts_matching $block $pattern] {
      set driver [[[$flop findITerm D] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict incr counts [[$iterm getNet] getName]
        }
      }
    }
  }
  set shared [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set driver [[$block findNet $shared] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 768 "no driver of $shared, shared by $patterns"
  }
  return [$driver getInst]
}

set loop_boxes {}
foreach pattern {u_sequencer.running_step* u_sequencer.resync_load*} {
  foreach flop [insts_matching $block $pattern] {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      lappend loop_boxes [$iterm getBBox]
    }
  }
}
set lane_patterns {}
for {set bit 49} {$bit <= 54} {incr bit} {
  lappend lane_patterns "u_lanes.lane_addr\\\[$bit\\\]*"
}
foreach patterns [list [list {u_sequencer.acc\[*}] $lane_patterns] {
  set driver [shared_input_driver $block $patterns]
  lappend loop_boxes [$driver getBBox]
  utl::info FLW 769 "loop driver [$driver getName] ([[$driver getMaster] getName]) for [lindex $patterns 0]"
}
lappend places [list {*}[centre_of $loop_boxes] $core_clock]

set ring_boxes {}
foreach inst [insts_matching $block {u_ring_node.*}] {
  lappend ring_boxes [$inst getBBox]
}
lappend places [list {*}[centre_of $ring_boxes] $ring_clock]

# rows by their lower edge, for the nearest row to a place
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

# groups
# Each group starts as one line of cells centred on its place; detailed
# placement then legalizes it with the rest, and the spares are fixed after.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group 0
foreach place $places {
  lassign $place x y clock
  set index [lsearch -integer -sorted -bisect -index 0 $rows $y]
  set row [lindex $rows [expr {max($index, 0)} ] 1]
  set site [[$row getSite] getWidth]

  set cells [list tielo TIELOx1]
  lappend cells {*}$spare_mix
  set width 0
  foreach {kind cell} $cells {
    set width [expr {$width + [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]}]
  }
  set cell_x [expr {(($x - $width / 2) / $site) * $site}]
  set tie_net [odb::dbNet_create $block "spare_${group}_tie_lo"]

  set counts [dict create]
  foreach {kind cell} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 764 "no master ${cell}_ASAP7_75t_L"
    }
    set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$number"]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + [$master getWidth]}]

    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
    } elseif {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 765 [format "spare group %d at %.2f %.2f um on %s" $group \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$clock getName]]
  incr group
}
global_connect
