# Slice pins, all on the south edge, which faces the middle row
# West to east: the windows (from the front end below), the lane addresses,
# clocks, reset, scan and the ring write bus (from the top logic), and the
# output samples at the east end.

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set width [expr { [[$block getDieArea] xMax] / $dbu }]

proc bits { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index] } {
      lappend names [list [$bterm getName] [expr { $index eq "" ? 0 : $index }]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] { lindex $entry 0 }]
}

proc span { from to } {
  upvar width width
  return [format "bottom:%.2f-%.2f" [expr { $from * $width }] [expr { $to * $width }]]
}

# windows, in bus order at an even pitch, so that they run straight across the channel
source $::env(FLOW_ROOT)/flow/pin_rows.tcl
set windows [concat [bits $block win_valid] [bits $block win_a] [bits $block win_b]]
place_pin_row $windows bottom 0.02 0.40

# lane addresses, clocks, reset, scan in and the ring write bus
set middle [concat [bits $block lane_addr0] [bits $block lane_addr1] \
  [bits $block clk] [bits $block rst_n] [bits $block scan_en] [bits $block scan_in] \
  [bits $block ring_clk] [bits $block coef_wen] [bits $block coef_waddr] [bits $block coef_wdata]]
set_io_pin_constraint -pin_names $middle -region [span 0.42 0.78]

# output samples and scan out
set outputs [concat [bits $block out_valid] [bits $block out_data] [bits $block scan_out]]
set_io_pin_constraint -pin_names $outputs -region [span 0.80 0.98]
