# Long-delay front-end pins, on the sides and in the order of the base front
# end: band inputs west, windows north and south (slices 0 and 2 at the west
# end, 1 and 3 at the east end), configuration, clock, reset and scan east

set block [ord::get_db_block]

proc bits { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index] } {
      lappend names [list [$bterm getName] [expr { $index eq "" ? 0 : $index }]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $names] { lindex $entry 0 }]
}

# band inputs, in bus order at an even pitch
source $::env(FLOW_ROOT)/flow/pin_rows.tcl
set bands [concat [bits $block band_a_valid] [bits $block band_a_data] [bits $block band_b_valid] [bits $block band_b_data]]
place_pin_row $bands left 0.02 0.98

# windows, slice s taking bits [s x WIN_BITS +: WIN_BITS] of each band, in bus order at an even pitch
set window_a [bits $block win_a]
set window_b [bits $block win_b]
set window_bits [expr { [llength $window_a] / 4 }]
foreach {slice edge from to} {0 top 0.01 0.20 1 top 0.80 0.99 2 bottom 0.01 0.20 3 bottom 0.80 0.99} {
  set first [expr { $slice * $window_bits }]
  set last [expr { $first + $window_bits - 1 }]
  set pins [concat [lrange $window_a $first $last] [lrange $window_b $first $last]]
  if { $slice == 0 } { set pins [concat [bits $block win_valid] $pins] }
  place_pin_row $pins $edge $from $to
}

# configuration, accept, clock, reset and scan from the top logic
set control [concat [bits $block clk] [bits $block rst_n] [bits $block accept] \
  [bits $block cfg_valid] [bits $block cfg_addr] [bits $block cfg_data] \
  [bits $block scan_en] [bits $block scan_in] [bits $block scan_out]]
set_io_pin_constraint -pin_names $control -region right:*
