# Picture of the region that the ECO changed, from its final DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ECO_PARTITION_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PICTURE_DEF)

# the ECO's cells: new gates and flops, the repair's buffers and sizes, and
# the registers whose inputs it rewired
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set groups [dict create gate 0 flop 0 buffer 1 resized 1 rewired 2]
set x_low 1e9
set y_low 1e9
set x_high -1e9
set y_high -1e9
set highlights {}
foreach file $::env(ECO_PICTURE_CELLS) {
  foreach line [split [string trim [read [open $file]]] "\n"] {
    lassign [split $line] kind name
    if {![dict exists $groups $kind]} { continue }
    set inst [$block findInst $name]
    lappend highlights "gui::highlight_inst {$name} [dict get $groups $kind]"
    if {$kind eq "rewired"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend highlights "gui::highlight_net {[$net getName]} 3"
      }
    }
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin] / $dbu)}]
    set y_low [expr {min($y_low, [$box yMin] / $dbu)}]
    set x_high [expr {max($x_high, [$box xMax] / $dbu)}]
    set y_high [expr {max($y_high, [$box yMax] / $dbu)}]
  }
}

# cells and the nets that the ECO's cells drive, without fill, supplies or
# other wires
set margin 4.0
set area [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
set view [format {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  %s
  save_image -area {%s} -width 1000 %s
} [join [lsort -unique $highlights] "\n"] $area $::env(ECO_PICTURE_PNG)]
gui::show $view false
