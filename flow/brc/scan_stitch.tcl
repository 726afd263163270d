# Top scan chains, stitched by location after global placement
# Chain 10 takes every scan flop whose clock comes from clk, through the root
# gates or not, and chain 11 every one on ring_clk. Each chain leaves its pins
# along the lower half of its flops and comes back along the upper half, in
# columns of SCAN_COLUMN um that alternate up and down. SDFH has only QN, so
# every stage inverts the shifted data.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set column [expr {$::env(SCAN_COLUMN) * $dbu}]

# The port a clock pin's net comes from, through gates, buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc snake {flops column outward} {
  set bins {}
  foreach flop $flops {
    dict lappend bins [expr {int(floor([lindex $flop 1] / $column))}] $flop
  }
  set keys [lsort -integer [dict keys $bins]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set up 1
  foreach key $keys {
    set members [lsort -integer -index 2 [dict get $bins $key]]
    if {!$up} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set up [expr {!$up}]
  }
  return $ordered
}

# scan flops by clock
set groups [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $groups $source]} {
    utl::error FLW 741 "[$inst getName]: clock from '$source', neither clk nor ring_clk"
  }
  set box [$inst getBBox]
  dict lappend groups $source [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {chain clock} {10 clk 11 ring_clk} {
  set flops [lsort -integer -index 2 [dict get $groups $clock]]
  if {[llength $flops] < 2} {
    utl::error FLW 742 "chain $chain: [llength $flops] scan flops on $clock"
  }

  # The chain starts on the side of the die nearer its pins.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set pin_x [[$scan_in getBBox] xMin]
  set x_values [lmap flop $flops {lindex $flop 1}]
  set centre [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
  set outward [expr {$pin_x < $centre}]
  set half [expr {[llength $flops] / 2}]
  set order [concat [snake [lrange $flops 0 [expr {$half - 1}]] $column $outward] \
                    [snake [lrange $flops $half end] $column [expr {!$outward}]]]

  # A synchronizer's first stage may not drive the scan output, which is no
  # scan mux and so would read the metastable node in functional mode.
  while {[string match *meta_q* [[lindex $order end 0] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # scan_in -> SI ... QN -> SI ... QN -> scan_out
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low: the tie goes, the last QN drives it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }

  # a port buffer beside the last flop, as at every other switching output
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 743 "chain $chain on $clock: [llength $order] flops, last [$last getName]"
}

# supplies of the new port buffers
global_connect
