brc-p7: the placed top
======================

The top was placed at SS and FF with timing-driven global placement and
setup repair, on abstracts of the partitions' placed databases as they
stood. The partitions are placed by query from their LEFs: the slices with
12 um between them, R0 in the north row and MX in the south row, the front
end in the middle of the core 4.32 um from the west edge. The core follows
from their sizes and the channels, and sits 1.08 um inside the die::

    die 318.438 x 115.290 um (2.76:1)
    u_fe      R0     4.320   44.592 to  154.128   70.782 (149.808 x 26.190 um)
    u_slice0  R0     1.104   81.000 to  153.216  114.210 (152.112 x 33.210 um)
    u_slice3  MX   165.264    1.080 to  317.376   34.290 (152.112 x 33.210 um)
    channels: north 10.218, south 10.302, between slices 12.048 and 12.048 um
    top cells 8274 (flops 1397, buffers 2512, SLVT 9.2%), taps 1738, cell area 1187.6 um2
    slow: setup wns 126.3 ps, tns 0.0 ps; hold wns 25.4 ps, tns 0.0 ps
    fast: setup wns 248.4 ps, tns 0.0 ps; hold wns -2.7 ps, tns -2.7 ps
    slow setup slack: windows 467.7 ps, lane addresses 568.4 ps, slice outputs 391.7 ps

Two changes led here from brc-p4, whose flow brc-p5 ran on a new top netlist
(5,765 cells after synthesis, where brc-p4 had 5,755). First, the enable
registers were to move beside the root gates, but each reaches ENA through
an inverter (the flops have QN only), so in brc-p5 the script found no
register at ENA and left both where global placement had put them, 7 um
away. It now follows the inverter back to the register and moves both.
Second, with the core equal to the die, the M9 straps and the rails at the
edges reached 9 nm outside the die (52 shapes, which global routing refused).
The core now sits 1.08 um inside the die, and no supply shape lies outside.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Top cells
   * - brc-p5
     - new top netlist
     - +73.6
     - -4.5
     - 8,343
   * - brc-p6
     - enable register and inverter beside each gate
     - +72.1
     - -4.5
     - 8,343
   * - brc-p7
     - core 1.08 um inside the die
     - +126.3
     - -2.7
     - 8,274

The worst paths are inside the top, from the configuration registers through
a 30-bit adder chain into lane_step_wrap and loop_step_wrap, and from the
accumulator into the lane address registers. Their slack moves by some 50 ps
between runs with small changes, so we read brc-p7's gain as placement
noise, not as an effect of the margin. The buses that cross the channels
have a lot of room. A lane address reaches its slice 281 ps after the clock,
and the latest window bit reaches u_slice3 after 378 ps, of which 137 ps are
the front end's own clock to output. Both stay inside the 470 ps that the
top's wire between two partitions may take.

A trial global route of the placed top (not a flow stage) ended without
overflow, with setup slack of +127.3 ps at SS and hold slack of -2.8 ps at
FF on its wires. Demand was 7.75% of the routing resource with no overflow
in either direction, and the tightest spot, at (83.2, 45.6) um, needed 108%
of what detailed routing can fill over 0.1% of the die (the log lines are in
tools/logs/brc-p7.txt).

The tightest spot lies at the front end's south edge, where its windows for
the south slices leave it.

The outline misses the 2:1 of the requirements. The slices place at 152.1 x
33.2 um, a third of the planned area, because their cell count is a third of
the plan while their four turned SRAMs still set a width of 150 um. The
front end is 149.8 um long, so it no longer reaches under u_slice1 and
u_slice3, and their windows run 60 to 100 um along the channel instead of
straight across it. The timing above shows that they still fit in the cycle.

Clocks are ideal and the views carry no clock tree, so hold, skew and the
partitions' insertion delay are not judged. The top's own registers are not
yet swapped for scan flops or stitched, and routing was not run. check_setup
lists the two reset synchronizers' first stages as unconstrained, although
both reset pins have a set_max_delay, and sign-off's own check accepts them
(brc-p9). The static drop was tried on brc-p5 from the bump pads (4.1% on
VDD at the root gates), but the partitions' views carry no power and their
clock pins load the gates with 0.75 to 0.98 pF before the partitions have
trees, so that figure is not judged either.
