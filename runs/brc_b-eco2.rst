brc_b-eco2: the stepping B ECO on the released base
====================================================

The ECO stage ran again once the slice's write bus constraint was fixed,
since that gave the slice, and so the base top, a new layout. The stage and
the patches are those of brc_b-eco1; only its start database changed. This
is the ECO that release 1.0 ships, and the release run (release-1) rebuilt
it from an empty build with the same result.

The patch found the same eleven changed next states, the same new flops and
the same 75 gates to copy. The base's repair buffers on the old next states
carry other numbers in the new base layout, so the frozen table of
``signoff/brc_b.toml`` now names ``rebuffer1432``, ``rebuffer1434`` and
``rebuffer2677`` among the 33 removed gates. The stage's report::

    new flop u_sequencer.swap_armed$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L): clock leaf clknet_leaf_13_clk
      of clkbuf_leaf_13_clk, chain 10 ahead of u_config.inc\[16\]$_SDFFE_PP0P_
    new flop u_sequencer.wrap_boundary$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L): clock leaf clknet_leaf_13_clk
      of clkbuf_leaf_13_clk, chain 10 ahead of u_config.lane_step_wrap\[17\]$_DFF_P_
    chain 10: 831 flops before, 833 after
    chain 11: 566 flops before, 566 after
    after edit   slow: setup 3.7 ps (tns 0.0), hold 27.2 ps (tns 0.0)
    after edit   fast: setup 261.2 ps (tns 0.0), hold 8.5 ps (tns 0.0)
    screen u_sequencer.wrap_boundary$_SDFF_PP0_/SI   hold 8.5 setup 790.9 sum 799.4 delay
    screen: 1 ends of the ECO below the hold margin, 0 of them need more than delay
    after repair slow: setup 4.9 ps (tns 0.0), hold 27.2 ps (tns 0.0)
    after repair fast: setup 261.2 ps (tns 0.0), hold 12.3 ps (tns 0.0)

The repair ran in the same order as in brc_b-eco1: electrical limits, setup,
then the setup-plus-hold screen and hold. The one short end was the scan
input of a new flop, with ample setup, so delay served.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release-1)
     - Base
     - Stepping B
   * - setup slack, func at SS
     - +123.2 ps
     - +17.1 ps
   * - hold slack, worst corner (FF)
     - +12.5 ps
     - +12.4 ps
   * - setup slack, shift at SS
     - +3.94 ns
     - +3.94 ns
   * - top cells placed
     - 9,370
     - 9,439
   * - cells added, moved, removed, resized
     -
     - 102, 0, 33, 0
   * - chain 10 / chain 11
     - 831 / 566
     - 833 / 566
   * - flat timing over all levels, setup / hold
     - +25 / +10 ps
     - +5 / +10 ps

The flat figure is the project's own check, which times every level's
netlist together, with the flow's final SPEF of the top and sign-off's SPEF
of each partition. Its worst setup path in stepping B is the ECO's own, from
``u_sequencer.acc[20]`` through the wrap bits into the bank bit of lane 6
(``u_lanes.lane_addr[48]``), at +4.9 ps. Sign-off, which extracts the top
afresh, gives +17.1 ps at the top's worst path. The base's worst flat path
is elsewhere, at +25 ps. The picture in ``doc/figures/brc_b_eco.png`` is
drawn from this run's DEF.
