# Before global routing: SRAM pin access and layer capacity

# SRAM pin access
# Every SRAM pin is an M4 square on the macro's edge, 0.024 um from the end
# of the macro's own M4 supply bars, and a third of the pins lie level with
# a bar. A via dropped onto such a pin has an M4 enclosure that reaches the
# bar, so the router is kept off M5 along the pin edge and has to come in
# along M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m5 [[[ord::get_db] getTech] findLayer M5]
set reach [expr { round(0.1 * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  odb::dbObstruction_create $block $m5 [expr { $edge - $reach }] [$box yMin] [expr { $edge + $reach }] [$box yMax]
}

# Capacity held back from global routing, by layer. In the front end every
# horizontal wire between the two ends of the core crosses the SRAMs, on M6
# or in the thirteen rows below them, and the stock 25% on every layer left
# 394 tracks of overflow there. The router fills M4 to M6 closer than that.
if { [info exists ::env(GLOBAL_ROUTE_ADJUSTMENTS)] } {
  foreach {layers share} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
  }
}

# hold delay cells, as after the clock tree
# The stage bars DONT_USE_CELLS again after this hook, so the list is
# written out here without the delay cells.
if { [info exists ::env(HOLD_DELAY_CELLS)] } {
  set delay_cells [lmap cell [get_lib_cells $::env(HOLD_DELAY_CELLS)] { get_name $cell }]
  set barred {}
  foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    if { [get_name $cell] ni $delay_cells } { lappend barred [get_name $cell] }
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $barred]
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
