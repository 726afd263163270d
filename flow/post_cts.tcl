# After the clock tree: SRAM clock pins, port budgets against the built tree, then repair

# SRAM clock pins that pre_cts.tcl took off hang on a buffer of their own
# beside the nearest leaf buffer of the register tree, fed from that buffer's
# input net or a net further up (below). The
# pins load it with 25 fF each, about as much as a whole leaf, so it is the
# tree's largest buffer.
if { [info exists ::sram_clock_pins] } {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        incr registers
      }
    }
    if { $driver ne "" && $registers } { lappend leaves $driver }
  }

  set taps {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    dict lappend taps "$inst_name [$best getName]" $iterm
  }

  # one buffer for each SRAM, placed at its clock pins
  # Fed from the leaf's own input net, the buffer clocks an SRAM some 20 ps
  # after the registers around it at FF, because it drives two 25 fF pins,
  # and every write bit then needs that much more hold delay. The SRAMs have
  # hundreds of ps of setup slack on both sides, so SRAM_CLOCK_TAP_UP takes
  # the buffer's input that many levels further up the tree. The buffer then
  # stands beside the tree buffer that drives that net. Fed from the root net
  # at the SRAM's edge of the core, it was the front end's worst point of
  # supply drop, 1.07% on VDD against 0.8%.
  set sram_tap_up [expr { [info exists ::env(SRAM_CLOCK_TAP_UP)] ? $::env(SRAM_CLOCK_TAP_UP) : 0 }]
  set index 0
  dict for {key iterms} $taps {
    lassign $key inst_name leaf_name
    set leaf [$block findInst $leaf_name]
    set parent [[$leaf findITerm A] getNet]
    set box [[lindex $iterms 0] getBBox]
    set location [list [$box xMin] [$box yMin]]
    for { set level 0 } { $level < $sram_tap_up } { incr level } {
      set driver ""
      foreach iterm [$parent getITerms] {
        if { [$iterm isOutputSignal] } { set driver [[$iterm getInst] findITerm A] }
      }
      if { $driver eq "" || $driver eq "NULL" } break
      set parent [$driver getNet]
      set location [[$driver getInst] getLocation]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts "post_cts: $inst_name clock on [$buffer getName], from [$parent getName]"
    incr index
  }
  global_connect
  detailed_placement
}

# The constraints are read again with the tree marked as built, so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains in an order that needs fewer hold buffers
if { [info exists ::env(SCAN_REORDER_WINDOW)] } {
  source [file join [file dirname [info script]] scan_reorder.tcl]
  estimate_parasitics -placement
}

# hold delay cells
# The platform bars every fractional-drive cell, the HB delay cells among
# them. Hold repair then pads an end with BUFx2 and BUFx4 at some 12 ps each
# at FF, where an HB4xp67 gives about 30 ps for the area of a BUFx4.
if { [info exists ::env(HOLD_DELAY_CELLS)] } {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

repair_timing_helper
detailed_placement
check_placement -verbose
