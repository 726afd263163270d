brc_slice-p5: window and band pins at an even pitch
===================================================

Pin groups that were only held together and in order were packed at the
least pitch: the slice's 113 window pins took 10.7 um of its south edge at
0.096 um. The windows are the widest buses of the block and cross a channel
to the front end, so we now place them, and the front end's band inputs and
windows, at an even pitch over their span of the edge, in bus order. Pins
that need no order stay in regions along their edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Window pins of the slice
     - Setup WNS (ps)
     - Utilization
   * - brc_slice-p4
     - 50.1 to 60.8 um
     - +72.1
     - 54.1%
   * - brc_slice-p5
     - 3.0 to 60.8 um
     - +47.6
     - 54.0%
   * - brc_fe-p4
     - packed groups
     - -41.1
     - 54.7%
   * - brc_fe-p5
     - even pitch
     - -44.7
     - 54.6%

The slice's worst path is now an output (out_data[16], +47.6 ps); the front
end's is still the reset (see brc_fe-p1). Routing was not run on this placement, and the turned SRAMs it used were
given up afterwards (brc_slice-p6). The floorplan check
(flow/check_floorplan.py) passes on both placements.
