# Close-up of a metal-only change from its final DEF: the spares, those that
# the change used, and the nets on their pins

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(METAL_PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set used [split [string trim [read [open $::env(METAL_SPARES_USED)]]] "\n"]
set highlights {}
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch $used $name] >= 0} {
    lappend highlights "gui::highlight_inst {$name} 1"
    lappend boxes [$inst getBBox]
  } elseif {[string match spare_* $name]} {
    lappend highlights "gui::highlight_inst {$name} 0"
  }
}

# the nets on the used spares' pins, but for the ties and the wide nets that
# a branch only joined
foreach name $used {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_tie_lo [$net getName]]
        || [llength [$net getITerms]] > 8} {
      continue
    }
    lappend highlights "gui::highlight_net {[$net getName]} 3"
    foreach other [$net getITerms] {
      lappend boxes [[$other getInst] getBBox]
    }
  }
}

set margin 3.0
set x_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / $dbu - $margin}]
set y_low [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / $dbu - $margin}]
set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / $dbu + $margin}]
set y_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / $dbu + $margin}]
set view [format {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  %s
  save_image -area {%s %s %s %s} -width 1000 %s
} [join [lsort -unique $highlights] "\n"] $x_low $y_low $x_high $y_high $::env(METAL_PICTURE_PNG)]
gui::show $view false
