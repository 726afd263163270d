# The top's share of the window paths: from each front end window pin to the
# slice pins that it drives, at SS, against half the core period
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(BRC_STAGE)] ? $::env(BRC_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set budget [expr {0.5 * $::env(CORE_PERIOD_PS)}]
set report [open $::env(REPORTS_DIR)/${stage}_window_budget.rpt w]
puts $report [format "top wire budget %.1f ps (half of %s ps)" $budget $::env(CORE_PERIOD_PS)]

# The front end pin that drives a slice pin, back through the top's buffers
proc front_end_source {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [get_cells -of_objects $driver]
    if {[get_full_name $inst] eq "u_fe"} {
      return $driver
    }
    set pin [get_pins -quiet [get_full_name $inst]/A]
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set worst -1e9
  set worst_pin ""
  set count 0
  foreach pin [get_pins $slice/win_*] {
    set source [front_end_source $pin]
    if {$source eq ""} continue
    incr count
    foreach edge {rise fall} {
      set delay [expr {[get_property $pin arrival_max_$edge] - [get_property $source arrival_max_$edge]}]
      if {$delay > $worst} {
        set worst $delay
        set worst_pin "[get_full_name $source] to [get_full_name $pin] ($edge)"
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 781 "$slice: no window pin reached from u_fe"
  }
  puts $report [format "%s: %d window pins, longest top delay %.1f ps (%.0f%% of the budget), %s" \
    $slice $count $worst [expr {100.0 * $worst / $budget}] $worst_pin]
}
close $report
