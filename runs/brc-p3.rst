brc-p3 and brc-p4: where the root clock gates are placed
========================================================

The six root clock gates must sit near the root of the core clock, so we put
them in one column at the centre of the die (158.1, 56.6 um), where the
vertical channels meet the middle row. From there the branches to the five
partition clock pins and to the top logic start from one point, 56 um above
the clk pin in the mouth of the south channel.

In brc-p3 the gates were fixed there before global placement. Setup slack at
SS fell to +89.4 ps, against +176.2 ps in a run with the same netlist and
views where the placer chose the gates' places. We take it that the fixed
gates, which hold the clock nets of the top's gated registers, pulled those
registers toward them during global placement. In brc-p4 the placer places
the gates with the rest, and they move to the centre after global placement.
Detailed placement then legalizes the cells around them.

.. list-table::
   :header-rows: 1

   * - Run
     - Root gates
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Top cells
     - Cell area (um2)
   * - scratch
     - left to the placer
     - +176.2
     - -2.5
     - 8,051
     - 1,135.5
   * - brc-p3
     - fixed before global placement
     - +89.4
     - -1.5
     - 8,316
     - 1,117.2
   * - brc-p4
     - moved after global placement
     - +122.4
     - -2.2
     - 7,987
     - 1,244.1

In all three runs the worst path is the configuration arithmetic (the
modulus into loop_step_wrap and lane_step_wrap), a long adder chain, so part
of the spread is placement noise on one logic-bound path. Clocks are ideal,
so the gating checks and the tree were not judged.
