# Ordered rows of pins at an even pitch along part of one die edge
# place_pin takes each to the nearest free track of its layer. The span is
# given as shares of the edge, from the lower left corner.
proc place_pin_row { pins edge from to } {
  set block [ord::get_db_block]
  set dbu [expr { double([$block getDefUnits]) }]
  set die [$block getDieArea]
  set width [expr { [$die dx] / $dbu }]
  set height [expr { [$die dy] / $dbu }]
  set length [expr { $edge in {top bottom} ? $width : $height }]
  set layer [expr { $edge in {top bottom} ? "M5" : "M4" }]
  set start [expr { $from * $length }]
  set pitch [expr { ($to - $from) * $length / [llength $pins] }]
  set index 0
  foreach pin $pins {
    set along [expr { $start + ($index + 0.5) * $pitch }]
    switch $edge {
      bottom { set location [list $along 0] }
      top { set location [list $along $height] }
      left { set location [list 0 $along] }
      right { set location [list $width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
