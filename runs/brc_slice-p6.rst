brc_slice-p6: upright SRAMs, since turned ones have no pin access
=================================================================

Up to brc_slice-p5 the SRAMs were turned by 90 degrees (R90), so that their
pin edge faced the logic south of them. A trial global route on the slice
then stopped before routing: 620 SRAM pins (155 of each) had no access point.
With the pins moved onto M4 and M5 tracks, 204 remained. Every pin of these
SRAMs is an M4 square on the left edge, and a third of them lie end to end
with the macro's own M4 supply bars, 0.024 um away. Turned, M4 runs along
the row of pins, so the router can only come in by a via, and a via's M4
enclosure there meets the bar.

The SRAMs now stand upright in back-to-back pairs along the north edge, the
first of each pair unturned (pins west) and the second mirrored (pins east),
so that every pin edge faces the logic beside it and is reached along M4.
The slice has one pair per output position. The core became taller and
narrower to leave rows under the 33.6 um SRAMs (width to height 2.4 in place
of 2.95), and the front end (28 um SRAMs, one pair near the band inputs)
went from 6.2 to 3.0. The grid now lays M5 straps across each SRAM's M4 bars
and joins them to the M6 straps.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs
     - Core (um)
     - Utilization
     - Setup WNS (ps)
     - SRAM pins without access
   * - brc_slice-p5
     - turned, in a row
     - 149.9 x 31.1
     - 54.0%
     - +47.6
     - 620
   * - brc_slice-p6
     - upright pairs
     - 105.2 x 44.3
     - 54.3%
     - +78.5
     - 0
   * - brc_fe-p5
     - turned, in a row
     - 147.6 x 24.0
     - 54.6%
     - -44.7
     - not routed
   * - brc_fe-p7
     - upright pair
     - 102.7 x 34.6
     - 53.8%
     - -18.6
     - not routed

Routed on from brc_slice-p6 (brc_slice-r1), the slice's global route has no
overflow and detailed routing ends with 616 violations, every one on the
SRAM pins against the same supply bars (495 against VDD or VSS). The
fakeregfile's layout is empty, so these shapes are not in the GDS; whether
the sign-off deck sees them was not checked. The clock tree step on this
placement (brc_slice-c2) gave +8.0 ps of setup and +14.2 ps of hold at
1127 hold buffers, with the SRAMs' read clock 47 ps ahead of the flops.
