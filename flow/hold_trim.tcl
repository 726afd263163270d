# Hold buffers beyond need, taken out after global routing
# Hold repair pads an end with whole buffers of 10 to 30 ps and sizes its
# input buffer as well, and after the clock tree it works on the placement
# estimate, which reads some ends up to 3 ps better than global routing.
# Many ends then hold by 15 to 25 ps against a margin of 6.5. A buffer goes
# where the worst end through it still meets the margin, with
# HOLD_TRIM_GUARD to spare, once its delay is taken off, corner by corner.

set margin $::env(HOLD_SLACK_MARGIN)
set guard $::env(HOLD_TRIM_GUARD)
set block [ord::get_db_block]

# hold slack of the worst end through a buffer, less the buffer's delay, at
# the scene that leaves the least
proc slack_without { name } {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set least 1e9
  foreach scene [sta::scenes] {
    set worst 1e9
    foreach path [find_timing_paths -path_delay min -through $output -scene [$scene name] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    if { $worst == 1e9 } continue
    with_output_to_variable arrival_in { report_arrival -scene [$scene name] -digits 4 $input }
    with_output_to_variable arrival_out { report_arrival -scene [$scene name] -digits 4 $output }
    set delay 0.0
    foreach edge {r f} {
      if { [regexp "$edge (\[-0-9.\]+):" $arrival_in -> early_in]
           && [regexp "$edge (\[-0-9.\]+):" $arrival_out -> early_out] } {
        set delay [expr { max($delay, $early_out - $early_in) }]
      }
    }
    set least [expr { min($least, $worst - $delay) }]
  }
  return $least
}

set names {}
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } { lappend names [$inst getName] }
}

global_route -start_incremental
set removed 0
foreach name [lsort -dictionary $names] {
  if { [slack_without $name] >= $margin + $guard } {
    remove_buffers $name
    incr removed
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "hold_trim: $removed of [llength $names] hold buffers taken out"
