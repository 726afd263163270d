brc_slice-p8 and brc_fe-p9: partition outlines for a 2:1 top
=============================================================

The top takes its die from the partitions' LEFs: twice the slice width plus
the 12 um channel across, and twice the slice height, two 10 um channels and
the middle row up. With the slices at 107.4 x 46.4 um and the front end at
104.9 x 36.7 um it came out 1.50:1. The floorplan now takes the core height
from the flow's settings (FLOORPLAN_CORE_HEIGHT, in whole rows) and the width
from the area at 54%, so the outline follows from the SRAM stacks and the
placed cell area alone.

The first try gave the slice a 37.8 um core (ten rows under the 33.6 um
SRAMs) and the front end a 28.9 um core, in which its 28 um SRAMs stand the
full height (brc_slice-p7, brc_fe-p8). Both placed well, and the front end,
resynthesized with its reset registered at the pin, met setup at +26.0 ps.
Global routing of that front end then overflowed by 2,945 tracks
(brc_fe-g1), 2,395 of them on M6: every horizontal wire between the band
inputs in the west and the windows of slices 1 and 3 in the east has to cross
the SRAM pair, where only M6 runs that way. See brc_fe-g3 for the fix, a
33.2 um core. The slice lost three of its rows under the SRAMs to pay for
that height, so that the top stays at 2:1::

    brc_slice  die 127.920 x 39.150 um, core 125.712 x 36.990 um
               cells 8518 (flops 1671, buffers 404), taps 1016, macros 4
               cell area 1411.6 um2, macro area 1123.6 um2, core area 4650.1 um2, utilization 54.5%
    brc_fe     die 109.296 x 35.370 um, core 107.136 x 33.210 um
               cells 9307 (flops 1847, buffers 732), taps 607, macros 2
               cell area 1458.9 um2, macro area 468.2 um2, core area 3558.0 um2, utilization 54.2%

The top then measures 2 x 127.92 + 12 = 267.8 um by 2 x 39.15 + 20 + 35.37 =
133.7 um, which is 2.00:1.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization
     - Setup WNS at SS (ps)
     - Global route overflow
   * - brc_slice-p6
     - 107.4 x 46.4
     - 54.3%
     - +78.5
     - 0
   * - brc_slice-p7
     - 125.2 x 40.0
     - 54.5%
     - +72.7
     - 0
   * - brc_slice-p8
     - 127.9 x 39.2
     - 54.5%
     - +68.3
     - 0
   * - brc_fe-p7
     - 104.9 x 36.7
     - 53.8%
     - -18.6
     - not routed
   * - brc_fe-p8
     - 125.2 x 31.1
     - 54.2%
     - +26.0
     - 2,945
   * - brc_fe-p9
     - 109.3 x 35.4
     - 54.2%
     - +31.3
     - 0

The floorplan check (flow/check_floorplan.py) passes on brc_slice-p8 and
brc_fe-p9: utilization, SRAM orientation, edge and keep-outs, pin sides,
both scan chains of each partition, and the routing layers. Hold is shown
before the clock tree with ideal clocks. The front end's SLVT share is 24.8%
after placement and 18.8% once routed, under the 28% limit.
