brc_b-eco2 and brc_b-eco3: the stepping B ECO on the released base
==================================================================

The ECO stage ran again on the final base: first once the slice's write bus
constraint was fixed, which gave the slice, and so the base top, a new
layout (brc_b-eco2, 102 cells added), and then once the east slices were set
back inside the core, which re-placed the top (brc_b-eco3). The figures
below are brc_b-eco3's. The stage and the patches are those of brc_b-eco1; only
its start database changed. This is the ECO that release 1.0 ships, and the
release run (release-2) rebuilt it from an empty build.

The patch found the same eleven changed next states, the same new flops and
the same 75 gates to copy. The base's repair buffers on the old next states
carry other names in each new base layout, so the frozen table of
``signoff/brc_b.toml`` now names ``load_slew4830``, ``rebuffer1996`` and
``rebuffer1999`` among the 33 removed gates. The stage's report::

    new flop u_sequencer.swap_armed$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L): clock leaf clknet_leaf_12_clk
      of clkbuf_leaf_12_clk, chain 10 ahead of u_sequencer.acc\[17\]$_SDFFE_PP0P_
    new flop u_sequencer.wrap_boundary$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L): clock leaf clknet_leaf_12_clk
      of clkbuf_leaf_12_clk, chain 10 ahead of u_config.lane_step_wrap\[13\]$_DFF_P_
    chain 10: 831 flops before, 833 after
    chain 11: 566 flops before, 566 after
    after edit   slow: setup -28.7 ps (tns -105.2), hold 25.3 ps (tns 0.0)
    after edit   fast: setup 241.5 ps (tns 0.0), hold 8.5 ps (tns 0.0)
    after setup  slow: setup 0.9 ps (tns 0.0), hold 25.3 ps (tns 0.0)
    screen u_sequencer.wrap_boundary$_SDFF_PP0_/SI   hold 8.5 setup 788.2 sum 796.7 delay
    screen: 1 ends of the ECO below the hold margin, 0 of them need more than delay
    after repair slow: setup 5.1 ps (tns 0.0), hold 25.4 ps (tns 0.0)
    after repair fast: setup 241.5 ps (tns 0.0), hold 13.6 ps (tns 0.0)

The repair ran in the same order as in brc_b-eco1: electrical limits, setup,
then the setup-plus-hold screen and hold. Setup repair took the slow corner
from -28.7 to +0.9 ps in the flow's own extraction. The one short end was the
scan input of a new flop, with ample setup, so delay served.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release-2)
     - Base
     - Stepping B
   * - setup slack, func at SS
     - +118.1 ps
     - +17.7 ps
   * - hold slack, worst corner (FF)
     - +12.6 ps
     - +12.7 ps
   * - setup slack, shift at SS
     - +3.94 ns
     - +3.94 ns
   * - top cells placed
     - 9,484
     - 9,546
   * - cells added, moved, removed, resized
     -
     - 95, 0, 33, 0
   * - chain 10 / chain 11
     - 831 / 566
     - 833 / 566
   * - flat timing over all levels, setup / hold
     - +25 / +13 ps
     - +5 / +13 ps

The flat figure is the project's own check, which times every level's
netlist together, with the flow's final SPEF of the top and sign-off's SPEF
of each partition. Its worst setup path in stepping B is the ECO's own, from
``u_sequencer.acc[20]`` through the wrap bits into the bank bit of lane 6
(``u_lanes.lane_addr[48]``), at +4.9 ps. Sign-off, which extracts the top
afresh, gives +17.7 ps at the top's worst path. The base's worst flat path
is elsewhere, at +25 ps. The picture in ``doc/figures/brc_b_eco.png`` is
drawn from this run's DEF.
