brc_c-trial-1: stepping C on stepping B, by spares and metal alone
==================================================================

Stepping C serves a waiting swap at a running resync beat (*Jetty-BRC
interface*, section "Stepping C"). Its RTL patch adds a flag,
``resync_beat <= running_step & resync_load``, beside ``wrap_boundary``, and
reads ``wrap_boundary | resync_beat`` where the swap flags choose the bank
from registers alone (``bank_before_wrap`` and the data side of
``swap_wrap``). In metal (``eco/c/metal.tcl``) the flops have QN only, so:

- the flag is the loop group's spare flop, whose D takes a spare NOR2 of the
  two registers' QN nets;
- a spare AO22, with one pair tied low, ANDs ``wrap_boundary``'s QN with the
  flag's QN and takes over ``wrap_boundary``'s old net and its four logic
  loads, while ``wrap_boundary`` and its scan link move to a net of their
  own.

Nine pins move, three spares are used, and no instance is added, removed,
moved or resized. The routing step (``flow/metal``) holds every other net as
special wiring in a scratch design, cuts the tie net and the old
``wrap_boundary`` net at the pins that left them (11 of 83 and 6 of 34
paths go), routes the two new nets whole and joins each new pin of an old
net to the nearest point of that net's wire on M2 to M4 by a branch:

.. list-table::
   :header-rows: 1

   * - Branch
     - Net
     - From
     - To the old wire
   * - 0
     - ``running_step``'s QN
     - NOR2 A
     - 1.0 um, on M4
   * - 1
     - ``resync_load``'s QN
     - NOR2 B
     - 4.8 um, on M3
   * - 2
     - the spare flop's QN
     - AO22 A2
     - 2.2 um, on M2
   * - 3
     - ``wrap_boundary``'s old net
     - AO22 Y
     - 7.1 um, on M3, at the end that led to ``wrap_boundary``

The table gives each branch's anchor as the release run's metal plan
(``5_2_plan.json`` of ``brc_c``) holds it. Branch 3's anchor is the M3 pad
of an old via of ``wrap_boundary``'s net. Until commit 836705a the routing
step landed that branch on M2 beside the pad, which left the pad alone, and
since then it lands every branch on its anchor's layer (runs/signoff-2.rst).

The router left four minimum-area marks in the scratch design, each on a
branch's anchor, where the held wire was hidden so that the branch could
land; in the spliced layout the branch and the old wire are one shape.

Trials
------

A base is accepted only when the trial on its stepping B closes
``brc_c_fast``, flat timing included, with each used spare within about
10 um of the pins that it joins (the spare check's join figure: the distance
to the nearest other pin of each net on a used spare's pin). Sign-off at
0.889 ns, ``--only slack`` for setup at SS and hold over all corners:

.. list-table::
   :header-rows: 1

   * - Base
     - ``brc_b_fast`` setup / hold
     - ``brc_c_fast`` setup / hold
     - Farthest join
     - Verdict
   * - first candidate, loop group at 162.3, 66.4 um
     - +21.8 / +7.9 ps
     - +21.8 / +7.9 ps
     - 11.7 um (AO22 Y to the bank choice's loads)
     - rejected: the join
   * - accepted, loop group at 157.6, 68.6 um
     - +20.1 / +7.7 ps
     - +20.1 / +7.7 ps
     - 9.6 um (the same pin)
     - accepted

On both, stepping C's worst setup paths are stepping B's, path for path
(``u_sequencer.acc[2]`` to ``u_lanes.lane_addr[13]`` first at +20.1 ps, then
``u_config.active_bank`` at +21.2 ps), so the change leaves stepping B's
late path as it was (SC-1). The new early paths, from the spare flop
through the AO22 and the bank choice to the lane address registers, do not
appear among the worst.

On the first candidate, a run of ``brc_c_fast`` with ``--only
slack,frozen,routing,electrical,equiv,rtl,structure`` passed every one of
them: frozen 19 of 19 (the metal-only table on stepping B's DEF),
routing 6 of 6, equiv and rtl 6 of 6.

Function
--------

Stepping C's testbench patch, written from the interface section alone,
without the RTL or model patches at hand, adds a directed test for
every case of the interface's table and the worked example. On C's RTL the
bench passes 16 of 16, and the mutants catch 30 of 30 and 20 of 20 (two of
them in the new logic, ``resync_beat`` held at 1 and ``running_step &
resync_load`` held at 0, both caught; a second draw, ``--seed 2``, also
30 and 20). Coverage is 100% of 374 lines and 155 branches. The same bench
on stepping B's RTL fails: ``swap_wrap`` and ``golden``, and alone the worked
example fails on the eight lanes of the resync beat and lanes 0 to 2 of the
next, on "0 samples differ from stepping B, expected 11", and on the STATUS
read six ring edges after the serve. Three scratch copies of the RTL, each
without part of the new term, fail C's bench too.

Stepping C's final netlist is proved equal to its RTL (``make
equiv-brc_c``, 27 s), with the free spare cells taken off the checker's copy
(runs/spares-1.rst).

Open
----

- Writing the testbench from the interface section brought up four points
  where the section leaves room: with two resync beats in a row and the request first seen in
  the first one's lane cycle, the second serves only when the synchronizer
  does not resolve late; SWAP_DONE and SWAP_PENDING are read "within five
  ring_clk cycles" as from the sixth ring edge after the serve, which the
  RTL meets with no edge to spare; whether the cycle in which ``run`` rises
  counts as idle (the outputs are the same either way); and a resync beat
  lost in a core reset can only be seen indirectly. The parenthesis on the
  third point is wrong: the cycle in which ``run`` rises counts as idle, and
  a request first seen one cycle later waits for the first wrap point, so
  the outputs can differ. The long-delay derivative's interface section,
  which has stepping C's function, states all four points exactly, and its
  testbench tests them (run bench-long-1).
- The four-state simulator fails the ``programming`` test with unknown
  outputs on the base, stepping B and stepping C alike; sign-off runs the
  bench in Verilator, where it passes. The cause is the simulator's
  pessimism on products with unwritten coefficient words
  (runs/four-state-1.rst).
