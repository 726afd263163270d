brc_fe-p4: barred cells in repair, and the front end's growth
=============================================================

Tracing the scan chains of brc_fe-p3 showed HB1xp67 and INVxp67 cells on the
chains and elsewhere. The platform bars every xp cell, and our list adds the
flops without a scan twin, but the bars are set only by the stock steps that
place or resize. The floorplan step and our repair after detailed placement
ran without them. Both hooks now set the flow's list of barred cells before
they size anything.

The front end's cells grew by 1.21 from synthesis to placement with repair
(1449.3 / 1195.5 um2), so brc_fe-p3 sat at 51.2%. We set the growth to 1.21.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Setup WNS (ps)
     - SLVT share
   * - brc_fe-p3
     - 150.9 x 24.8
     - 51.2%
     - -36.1
     - not counted
   * - brc_fe-p4
     - 147.6 x 24.0
     - 54.7%
     - -41.1
     - 24.3%

The SLVT share of the front end rises with each repair round, because repair
swaps threshold on the reset paths that cannot meet. It stays under the
specification's 28% (27.2% in brc_fe-p5), with little room. The slice was
placed again alike (brc_slice-p4: 54.1%, +72.1 ps, 2.9% SLVT).
