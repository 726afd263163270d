# Top pins by edge and order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_bits {names} {
  set bits {}
  foreach name $names {
    set bus {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits $name
      } elseif {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $name} {
        lappend bus [list $index $bterm_name]
      }
    }
    foreach bit [lsort -integer -index 0 $bus] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

set horizontal_layer M4
set vertical_layers {M5 M7}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# band inputs: west edge, each in line with its front end pin
set fe [$block findInst u_fe]
set fe_box [$fe getBBox]
set band_ports [port_bits {band_a_valid band_a_data band_b_valid band_b_data}]
set count [llength $band_ports]
set step [expr {([$fe_box yMax] - [$fe_box yMin]) / double($count)}]
set index 0
foreach port $band_ports {
  set y [expr {[$fe_box yMin] + ($index + 0.5) * $step}]
  set layer $horizontal_layer
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm getInst] ne $fe} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$pin_layer getDirection] eq "HORIZONTAL"} {
      set layer [$pin_layer getName]
    }
  }
  place_pin -pin_name $port -layer $layer -location [list 0 [microns $y]] -force_to_die_boundary
  incr index
}

# samples: east edge across the middle row, bit 0 at the south end
set sample_ports [port_bits {sample_data sample_valid}]
set count [llength $sample_ports]
set step [expr {([$fe_box yMax] - [$fe_box yMin]) / double($count)}]
set index 0
foreach port $sample_ports {
  set y [expr {[$fe_box yMin] + ($index + 0.5) * $step}]
  place_pin -pin_name $port -layer $horizontal_layer \
    -location [list [microns [$die xMax]] [microns $y]] -force_to_die_boundary
  incr index
}

# Ring, control, clock and scan pins: south edge, in the mouth of the channel
# between the two south slices. They are too many for one layer there, so they
# alternate between the two vertical layers.
set west_box [[$block findInst u_slice2] getBBox]
set east_box [[$block findInst u_slice3] getBBox]
set x_min [expr {[$west_box xMax] + $dbu / 2}]
set x_max [expr {[$east_box xMin] - $dbu / 2}]
set south_ports [port_bits {
  scan_in scan_en rst_n run resync clk
  ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data scan_out
}]
set count [llength $south_ports]
set step [expr {($x_max - $x_min) / double($count)}]
set index 0
foreach port $south_ports {
  set x [expr {$x_min + ($index + 0.5) * $step}]
  place_pin -pin_name $port -layer [lindex $vertical_layers [expr {$index % 2}]] \
    -location [list [microns $x] 0] -force_to_die_boundary
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 721 "pins without an edge: $unplaced"
}
utl::info FLW 722 "[llength $band_ports] west, [llength $sample_ports] east, [llength $south_ports] south pins"
