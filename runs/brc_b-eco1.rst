brc_b-eco1: the stepping B ECO on the base top's final database
================================================================

This is the first run of the ECO stage (``make eco-brc_b``) on the base top's
final database of the current build, with the patched RTL that the source
step writes into ``build/eco/src`` from ``eco/rtl.patch``.

What changed
------------

The patched top was synthesized with the base top's settings and compared
with the base synthesis end by end. Eleven register next states differ in
simulation, and the SMT solver (Z3) found one more that simulation cannot
reach, ``ring_out_data[5]``, which differs only when the ring reads STATUS
while a swap waits. Another 1,228 ends are built differently by the new synthesis
and were proved unchanged. The new registers are the two that the patch
adds, ``u_sequencer.swap_armed`` and ``u_sequencer.wrap_boundary``, and
``u_config.swap_done_q`` now has a next state of its own.

Each changed cone was copied from the new netlist until it met a net that
the routed design already carries. That took 75 gates, mostly the prefix of
the lane wrap bits and the bank bit muxes, and reused 110 nets of the base,
among them the lane wrap bits and the loop's wrap select. The 33 gates of
the old next states were left unloaded and removed. The stage's own report
gives the flops and chains::

    new flop u_sequencer.swap_armed$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L): clock leaf clknet_leaf_11_clk
      of clkbuf_leaf_11_clk, chain 10 ahead of u_config.inc\[15\]$_SDFFE_PP0P_
    new flop u_sequencer.wrap_boundary$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L): clock leaf clknet_leaf_11_clk
      of clkbuf_leaf_11_clk, chain 10 ahead of u_config.lane_step_wrap\[49\]$_DFF_P_
    chain 10: 831 flops before, 833 after
    chain 11: 566 flops before, 566 after

Both flops sit on the ungated core clock like the sequencer, on an existing
leaf, so the tree has no new buffer. Every base cell was locked while the
new ones were legalized, and the router rerouted only the 244 nets that the
patch touched. It ended with no violation.

Timing repair
-------------

Right after the edit the slow corner missed setup by 7.8 ps. The worst path
runs from the accumulator through lane 7's wrap bit and the new prefix into
``u_config.active_bank``, which the synthesis estimate already put 8.9 ps
from the period. We repaired in the order that *Why do setup and hold fixes pull in opposite
directions?* gives (section "Technical Explanation": electrical limits, then
setup, then hold), with the screen of setup plus hold slack at each short end
before the hold fix, as *Crosstalk and ECO questions* explains (Q4 and Q5):
delay added at an end costs setup one for one, so an end whose sum is below
the margin needs other logic. No end
of the ECO was in that case::

    after edit   slow: setup -7.8 ps (tns -13.9), hold 13.8 ps (tns 0.0)
    after setup  slow: setup 4.7 ps (tns 0.0), hold 13.8 ps (tns 0.0)
    screen u_sequencer.wrap_boundary$_SDFF_PP0_/SI   hold   0.8 setup 794.2 sum 795.0 delay
    screen u_sequencer.swap_armed$_SDFF_PP0_/SI      hold   4.7 setup 795.0 sum 799.7 delay
    screen: 2 ends of the ECO below the hold margin, 0 of them need more than delay

The two short ends are the scan inputs of the new flops, which the flow
times with the scan enable free, against the flow's hold margin of 15 ps.
The repair could touch only the ECO's own cells and nets. It sized 8 of the
new gates and added 20 buffers (12 for slew and long wires, 8 for hold), and
a second incremental route left no violation. The router's lines are in
``tools/logs/brc_b-eco1.txt``.

Results
-------

Sign-off figures come from an ``--only`` run of the checks frozen, equiv,
rtl, structure, crossings, slack, clocks, electrical, placement, routing and
goals on ``signoff/brc_b.toml``, and for the base from an ``--only slack``
run of ``signoff/brc.toml`` on the same base database. The flow's figures
come from the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Stepping B
   * - Setup slack, SS (sign-off)
     - +132.6 ps
     - +26.7 ps
   * - Setup slack, TT (sign-off)
     - +233.8 ps
     - +233.9 ps
   * - Setup slack, FF (sign-off)
     - +266.7 ps
     - +265.8 ps
   * - Hold slack, SS (sign-off)
     - +33.3 ps
     - +33.3 ps
   * - Hold slack, TT (sign-off)
     - +21.3 ps
     - +21.3 ps
   * - Hold slack, FF (sign-off)
     - +13.3 ps
     - +13.4 ps
   * - Setup / hold, slow corner (flow)
     - +118.6 / +33.4 ps
     - +8.9 / +33.4 ps
   * - Setup / hold, fast corner (flow)
     - +255.1 / +13.5 ps
     - +255.0 / +13.6 ps
   * - Top cells placed
     - 9,451
     - 9,515
   * - Cells added, moved, removed, resized
     - none
     - 97, 0, 33, 0
   * - Chain 10 / chain 11
     - 831 / 566
     - 833 / 566

The worst setup path of stepping B is ``u_sequencer.acc[3]`` to
``u_config.active_bank``, the path that missed after the edit. The hold
figures are those of the base's own ends at every corner. The goal of at
most 200 added or moved cells reads 97, and the frozen check passes with the
two new flops (new sinks of the clock tree) and the 33 removed gates listed
as its exceptions.
The equivalence job proved the ECO's netlist equal to the patched RTL, with
the partitions compared at their pins and scan_en held at 0, and sign-off's
equiv and rtl checks prove every register, output and macro input.

.. image:: ../doc/figures/brc_b_eco.png
   :width: 600
   :alt: the changed region of the top

The picture shows the region between x = 121 and 192 um and y = 44 and
77 um, with the new gates and flops, the repair's buffers, the rewired
registers and the nets that the new cells drive.

Open
----

The crossings check failed in shift mode on the two reset synchronizers,
whose entry held for the functional mode only. The base configuration had
the same entry and failed the same way once shift timed scan_en, and both
now have a reset entry for shift. The
bench, gate simulation, mutants, coverage, drop, power, DRC and LVS were not
run, and neither was a whole sign-off run. The goals for the workload's
throughput and latency have no figure in an ``--only`` run. The setup
margin at SS, 26.7 ps, is a fifth of the base's: the ECO's wrap prefix is
the top's critical path now.
