# Scan chains reordered after the clock tree, ahead of hold repair
# Stitching by location makes each link a flop's QN straight into its
# neighbour's SI. Where the launching flop is fast (SLVT) or clocked ahead of
# the receiver, such a link holds by only a few ps and takes a hold buffer.
# Reversing a short run of the chain (at most SCAN_REORDER_WINDOW flops)
# often turns a fast link into a slower one at a few um of wire. A run is
# reversed only when it leaves fewer links below the hold margin, and the
# first and last flop of every chain stay where they are. A link between two
# leaves of the tree loses part of the common-path credit that a link on one
# leaf has, so the estimate takes it off again.

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set ::scan_threshold $::env(HOLD_SLACK_MARGIN)
set window $::env(SCAN_REORDER_WINDOW)
set extra_wire [expr { $::env(SCAN_REORDER_WIRE) * $dbu }]

# the SI pin behind a net, straight or through repair buffers or inverters
proc next_si { net depth } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } { return [list $iterm 1] }
  }
  if { $depth == 0 } { return {} }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { ![string match {[BI][UN][FV]*} [[$inst getMaster] getName]] } continue
    set found [next_si [[$inst findITerm Y] getNet] [expr { $depth - 1 }]]
    if { [llength $found] } { return [list [lindex $found 0] 0] }
  }
  return {}
}

# chains, from each scan input to its scan output
# A link through buffers or inverters is kept as it is.
set chains {}
for { set chain 0 } { [set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } { incr chain } {
  set order {}
  set direct {}
  set net [$scan_in getNet]
  while { $net ne "NULL" } {
    set found [next_si $net 8]
    if { ![llength $found] } break
    lassign $found si link
    set inst [$si getInst]
    lappend order $inst
    lappend direct [expr { [llength $order] > 1 && $link }]
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $order $direct]
}

# clock tree above each flop
# The common-path credit of a link is the gap between the late and early
# clock arrival where the two flops' branches part, at the fast corner,
# where hold binds.
set ::scan_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
foreach scene [sta::scenes] {
  if { [$scene name] eq "fast" } { set ::scan_scene fast }
}
proc arrival_gap { pin } {
  with_output_to_variable text { report_arrival -scene $::scan_scene -digits 6 $pin }
  if { [regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } { return [expr { $late - $early }] }
  return 0.0
}

set ::scan_branch_gap [dict create]
proc branches { inst } {
  set names {}
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } break
    set name [$net getName]
    if { ![dict exists $::scan_branch_gap $name] } {
      dict set ::scan_branch_gap $name [arrival_gap [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    }
    lappend names $name
    set input ""
    foreach pin {A CLK} {
      set iterm [[$driver getInst] findITerm $pin]
      if { $iterm ne "NULL" } { set input $iterm; break }
    }
    if { $input eq "" } break
    set net [$input getNet]
  }
  return $names
}

proc common_gap { a b } {
  set above [dict get $::scan_tree [$b getName]]
  foreach name [dict get $::scan_tree [$a getName]] {
    if { $name in $above } { return [dict get $::scan_branch_gap $name] }
  }
  return 0.0
}

# launch and capture times of every direct link
# The hold slack of a link from a to b is taken as L(a) - C(b) plus the
# common-path credit of a and b, where L(a) is the data arrival at its
# present receiver and C(b) the required time at b's SI without the credit.
set ::scan_tree [dict create]
foreach entry $chains {
  foreach inst [lindex $entry 0] { dict set ::scan_tree [$inst getName] [branches $inst] }
}
set ::scan_launch [dict create]
set ::scan_capture [dict create]
foreach entry $chains {
  lassign $entry order direct
  foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] link [lrange $direct 1 end] {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins [$inst getName]/SI]] 0]
    if { $path eq "" } continue
    dict set ::scan_launch [$previous getName] [get_property $path arrival]
    dict set ::scan_capture [$inst getName] [expr { [get_property $path required] + [common_gap $previous $inst] }]
  }
}

proc link_slack { a b } {
  set key_a [$a getName]
  set key_b [$b getName]
  if { ![dict exists $::scan_launch $key_a] || ![dict exists $::scan_capture $key_b] } { return -1e9 }
  expr { [dict get $::scan_launch $key_a] - [dict get $::scan_capture $key_b] + [common_gap $a $b] }
}

proc link_wire { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr { abs($ax - $bx) + abs($ay - $by) }
}

proc links_below { order from to } {
  set count 0
  for { set k $from } { $k < $to } { incr k } {
    if { [link_slack [lindex $order $k] [lindex $order [expr { $k + 1 }]]] < $::scan_threshold } { incr count }
  }
  return $count
}

proc links_wire { order from to } {
  set total 0
  for { set k $from } { $k < $to } { incr k } {
    incr total [link_wire [lindex $order $k] [lindex $order [expr { $k + 1 }]]]
  }
  return $total
}

# reversals, a few passes over each chain
set chain 0
foreach entry $chains {
  lassign $entry order direct
  set last [expr { [llength $order] - 1 }]
  set before [links_below $order 0 $last]
  set wire_before [links_wire $order 0 $last]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set changed 0
    for { set i 1 } { $i < $last - 1 } { incr i } {
      for { set j [expr { $i + 1 }] } { $j <= min($i + $window - 1, $last - 1) } { incr j } {
        set allowed 1
        for { set k $i } { $k <= $j + 1 } { incr k } {
          if { ![lindex $direct $k] } { set allowed 0 }
        }
        if { !$allowed } continue
        set reversed [concat [lrange $order 0 [expr { $i - 1 }]] [lreverse [lrange $order $i $j]] [lrange $order [expr { $j + 1 }] end]]
        set from [expr { $i - 1 }]
        set to [expr { $j + 1 }]
        if { [links_below $reversed $from $to] < [links_below $order $from $to]
             && [links_wire $reversed $from $to] <= [links_wire $order $from $to] + $extra_wire } {
          set order $reversed
          incr changed
          break
        }
      }
    }
    if { !$changed } break
  }

  # SI of each flop from the QN of the one before it
  for { set k 1 } { $k <= $last } { incr k } {
    if { ![lindex $direct $k] } continue
    set inst [lindex $order $k]
    set net [[[lindex $order [expr { $k - 1 }]] findITerm QN] getNet]
    set si [$inst findITerm SI]
    if { [$si getNet] ne $net } {
      $si disconnect
      $si connect $net
    }
  }
  puts "scan_reorder: chain $chain, [expr { $last + 1 }] flops, links below $::scan_threshold ps $before -> [links_below $order 0 $last],\
 wire [format %.1f [expr { $wire_before / $dbu }]] -> [format %.1f [expr { [links_wire $order 0 $last] / $dbu }]] um"
  incr chain
}
