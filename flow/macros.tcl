# SRAMs in back-to-back pairs along the north edge of the core
# Every pin of these SRAMs is on the left edge, on M4, and the router reaches
# them only along M4, so they stay upright: the first of each pair unturned
# (R0, pins west) and the second mirrored (MY, pins east), each facing the
# logic on its side. Sorted by name, the SRAMs fill the pairs west to east;
# MACRO_PAIR_CENTRES gives each pair's centre as a share of the core width.

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
set centres $::env(MACRO_PAIR_CENTRES)
if { [llength $macros] != 2 * [llength $centres] } {
  error "macros: [llength $macros] SRAMs for [llength $centres] pairs"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [expr { [$master getWidth] / $dbu }]
set height [expr { [$master getHeight] / $dbu }]
set core_left [expr { [$core xMin] / $dbu }]
set core_width [expr { [$core dx] / $dbu }]
set core_top [expr { [$core yMax] / $dbu }]
if { $height > [$core dy] / $dbu } {
  error "macros: SRAMs of $height um do not fit a core of [expr { [$core dy] / $dbu }] um"
}

# The macro placer puts the pins on tracks, which can lift an SRAM past the
# core's edge: it then goes one M4 pitch lower.
proc place_on_track { name x y orient } {
  set block [ord::get_db_block]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [$block findInst $name]
  if { [[$inst getBBox] yMax] > [[$block getCoreArea] yMax] } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr { $y - 0.048 }]] -orientation $orient
  }
}

# The backs of a pair stand a row halo apart, so no row is left between them.
set back_gap $::env(MACRO_ROWS_HALO_X)
foreach centre $centres {first second} $macros {
  set middle [expr { $core_left + $centre * $core_width }]
  set y [expr { $core_top - $height }]
  place_on_track $first [expr { $middle - $back_gap / 2 - $width }] $y R0
  place_on_track $second [expr { $middle + $back_gap / 2 }] $y MY
}
