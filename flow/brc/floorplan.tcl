# Partition placement and channel blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
# The rows can run a little past the core's east edge, so the east column
# stands against the core that the die and its margin give.
set east [expr {[[$block getDieArea] xMax] / double($dbu) - $::env(BRC_DIE_MARGIN)}]
set north [expr {[$core yMax] / double($dbu)}]

set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set north_y [expr {$north - $slice_height}]
set east_x [expr {$east - $slice_width}]

# north row R0 with its SRAMs at the core edge, south row mirrored
place_macro -macro_name u_slice0 -location [list $west $north_y] -orientation R0
place_macro -macro_name u_slice2 -location [list $west $south] -orientation MX

# The placer snaps a macro's origin to its pins' tracks and may round it up,
# so an east slice is moved back until it ends inside the core.
proc place_east { name x y orientation east } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  while { [[$inst getBBox] xMax] > round($east * $dbu) } {
    set x [expr { $x - 0.004 }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}
place_east u_slice1 $east_x $north_y R0 $east
place_east u_slice3 $east_x $south MX $east

# front end in the middle of the core, its west edge set back for the band pins
set fe_height [expr {[[[$block findInst u_fe] getMaster] getHeight] / double($dbu)}]
place_macro -macro_name u_fe -orientation R0 \
  -location [list $::env(BRC_WEST_MARGIN) [expr {($south + $north - $fe_height) / 2}]]

foreach name {u_fe u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 711 [format "%s %s %.3f %.3f %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# The rows in the mouth of the south channel start above the pins, so that
# the rails' vias keep clear of them.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [$core yMin] + 1.08 * $dbu} {
    odb::dbRow_destroy $row
  }
}

# Each slice's window crosses one horizontal channel. The stretch between the
# front end's window pins and the slice's is kept free of placed logic. The
# blockage is soft because the rows there hold taps and end caps.
set fe_box [[$block findInst u_fe] getBBox]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slice [$block findInst $name]
  set slice_box [$slice getBBox]
  if {[$slice_box yMin] > [$fe_box yMin]} {
    set y_min [$fe_box yMax]
    set y_max [$slice_box yMin]
  } else {
    set y_min [$slice_box yMax]
    set y_max [$fe_box yMin]
  }

  set x_min [$slice_box xMax]
  set x_max [$slice_box xMin]
  foreach iterm [$slice getITerms] {
    if {![regexp {^win_[ab]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set box [$other getBBox]
      if {[[$other getInst] getName] in [list $name u_fe]} {
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
      }
    }
  }
  if {$x_min >= $x_max} {
    utl::error FLW 712 "no window pins found on $name"
  }

  set crossing [odb::dbBlockage_create $block [expr {$x_min - $dbu}] $y_min [expr {$x_max + $dbu}] $y_max]
  $crossing setSoft
  utl::info FLW 713 [format "%s window crosses at x %.1f to %.1f" $name \
    [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}]]
}
