# After the clock tree: SRAM clock pins, port budgets against the built tree, then repair

# SRAM clock pins that pre_cts.tcl took off hang on a buffer of their own
# beside the nearest leaf buffer of the register tree, fed from that buffer's
# input net, so that they are clocked like the registers around them. The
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
  set index 0
  dict for {key iterms} $taps {
    lassign $key inst_name leaf_name
    set leaf [$block findInst $leaf_name]
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set box [[lindex $iterms 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "post_cts: $inst_name clock on [$buffer getName], beside $leaf_name"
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
repair_timing_helper
detailed_placement
check_placement -verbose
