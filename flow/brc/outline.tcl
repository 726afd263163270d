# Die from the partition abstracts and the channels

if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
  source $::env(TOOL_SETTINGS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fe [[$block findInst u_fe] getMaster]
set slice [[$block findInst u_slice0] getMaster]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set fe_width [expr {[$fe getWidth] / double($dbu)}]
set fe_height [expr {[$fe getHeight] / double($dbu)}]

# Two slices side by side with the vertical channel between them, and two
# slice rows with the middle row and two horizontal channels between them.
# The channels are whole sites and rows, so that the partitions stay on the
# row grid, rounded down because their widths are upper limits.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set channel_x [expr {floor($::env(BRC_CHANNEL_X) / $site_width) * $site_width}]
set channel_y [expr {floor($::env(BRC_CHANNEL_Y) / $row_height) * $row_height}]
set core_width [expr {ceil((2 * $slice_width + $channel_x) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil((2 * $slice_height + $fe_height + 2 * $channel_y) / $row_height - 1e-6) * $row_height}]

# The core sits a margin inside the die, so that the rails and straps at its
# edges stay inside the die.
set margin $::env(BRC_DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set top_width [expr {$die_width - $::env(BRC_WEST_MARGIN) - $fe_width - $channel_x - $margin}]
if {$top_width < 40} {
  utl::error FLW 701 "front end too wide: [format %.1f $top_width] um left for the top logic"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 702 "die $::env(DIE_AREA), slices [format %.2fx%.2f $slice_width $slice_height],\
  front end [format %.2fx%.2f $fe_width $fe_height], top logic [format %.1f $top_width] um wide"
