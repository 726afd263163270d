# Scan chains, stitched by location after the first global placement
# The scan flops are split into SCAN_CHAINS groups across SCAN_SPLIT (x or y).
# Each chain leaves its pins' side along one half of its group and comes back
# along the other, in columns of SCAN_COLUMN um that alternate up and down.
# SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set chains $::env(SCAN_CHAINS)
set split $::env(SCAN_SPLIT)
set column [expr { $::env(SCAN_COLUMN) * $dbu }]

set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $flops] < $chains } { error "scan_stitch: [llength $flops] scan flops for $chains chains" }

# A synchronizer's first stage must not drive a scan output.
set not_last [expr { [info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {} }]

# groups of equal size across the split axis
set axis [expr { $split eq "x" ? 1 : 2 }]
set other [expr { 3 - $axis }]
set flops [lsort -integer -index $axis $flops]
set per_chain [expr { int(ceil(double([llength $flops]) / $chains)) }]

# Order of one lane: columns along the far axis, alternating direction.
proc snake { flops along across column outward } {
  set ordered {}
  set bins {}
  foreach flop $flops {
    dict lappend bins [expr { int(floor([lindex $flop $along] / $column)) }] $flop
  }
  set keys [lsort -integer [dict keys $bins]]
  if { !$outward } { set keys [lreverse $keys] }
  set up 1
  foreach key $keys {
    set members [lsort -integer -index $across [dict get $bins $key]]
    if { !$up } { set members [lreverse $members] }
    lappend ordered {*}$members
    set up [expr { !$up }]
  }
  return $ordered
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set group [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]

  # The chain runs along the far axis; its lanes lie across it.
  set along $other
  set across $axis
  set group [lsort -integer -index $across $group]
  set half [expr { [llength $group] / 2 }]
  set out_lane [lrange $group 0 [expr { $half - 1 }]]
  set back_lane [lrange $group $half end]
  set outward [expr { $::env(SCAN_FAR_SIDE) in {left bottom} ? 0 : 1 }]
  set order [concat [snake $out_lane $along $across $column $outward] \
                    [snake $back_lane $along $across $column [expr { !$outward }]]]

  # Move a synchronizer's first stage away from the end.
  set last [lindex $order end 0]
  foreach pattern $not_last {
    if { [string match $pattern [$last getName]] } {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      break
    }
  }

  # scan_in -> SI ... QN -> SI ... QN -> scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output was tied low in the RTL: drop the tie and take the last QN.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  if { $out_net ne "NULL" } {
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
    }
    $scan_out disconnect
    if { [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0 } { odb::dbNet_destroy $out_net }
  }
  $scan_out connect $previous

  puts "scan_stitch: chain $chain, [llength $order] flops, last [[lindex $order end 0] getName]"
}
