# Stepping C in metal: the resync flag in a spare flop, joined to the
# boundary flag where the swap flags choose the bank
# The flops have QN only, so each net below carries the complement of its
# register. The flag's next state is running_step & resync_load, a NOR of the
# two complements. The bank choice and the swap-at-wrap data read
# wrap_boundary | resync_beat, whose complement is an AND of the two QNs, put
# between wrap_boundary and its old loads. The scan link from wrap_boundary
# stays on its QN, so the chain shifts as before.

set running_step [register u_sequencer.running_step]
set resync_load [register u_sequencer.resync_load]
set wrap_boundary [register u_sequencer.wrap_boundary]
set running_net [[$running_step findITerm QN] getNet]
set resync_net [[$resync_load findITerm QN] getNet]
set boundary_net [[$wrap_boundary findITerm QN] getNet]

# the boundary flag's scan link and its logic loads
set scan_link {}
set loads {}
foreach iterm [$boundary_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend scan_link $iterm
  } else {
    lappend loads $iterm
  }
}

set flop [take_spare flop [list [$running_step findITerm QN] [$resync_load findITerm QN] [$wrap_boundary findITerm QN]] $wrap_boundary]
set nor [take_spare nor2 [list [$running_step findITerm QN] [$resync_load findITerm QN] [$flop findITerm D]]]
# The AND's output takes over the flag's old net, whose wire starts at the
# flag's pin, so the AND goes near the flag and the spare flop.
set and [take_spare ao22 [list [$wrap_boundary findITerm QN] [$flop findITerm QN]]]

# resync flag
set flag_next [new_net resync_beat_next]
move_pin $nor A $running_net
move_pin $nor B $resync_net
move_pin $nor Y $flag_next
move_pin $flop D $flag_next
move_pin $and A2 [[$flop findITerm QN] getNet]

# The AND takes over the boundary flag's net and its loads; the flag and its
# scan link move to a net of their own.
set boundary_own [new_net wrap_boundary_flag]
move_pin $wrap_boundary QN $boundary_own
foreach iterm $scan_link {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $boundary_own
}
move_pin $and A1 $boundary_own
move_pin $and Y $boundary_net
