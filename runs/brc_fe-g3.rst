brc_fe-g3: front-end core height and global-route capacity
==========================================================

In a 28.9 um core the two 28 um delay SRAMs of the front end stand nearly
the full height, with no row under them. Global routing of that layout
(brc_fe-g1) ended with 2,945 tracks of overflow, 2,395 of them on M6::

    M4               88607         39373           44.44%             3 /  0 / 210
    M6               60002         36111           60.18%             2 /  0 / 2395
    Total           431912        133700           30.96%             8 /  0 / 2945

The congested nets are the band inputs on their way to the band B correction
east of the pair and the window bits on their way back west, for example::

    srcs: net:band_b_data[22] net:band_b_data[30] ... net:win_b[32] net:win_b[43]
    comment: capacity:6 usage:8 congestion:2

Over the SRAMs only M6 runs horizontally, because they block M1 to M4. We
gave the front end rows under the SRAMs and then held back less capacity on
the upper layers, which the router fills closer than the stock 25% assumes.

.. list-table::
   :header-rows: 1

   * - Run
     - Core height (um)
     - Held back on M4 to M6
     - Overflow
     - Share of the die past what detailed routing fills
   * - brc_fe-g1
     - 28.89
     - 25%
     - 2,945
     - 11.0%
   * - brc_fe-g4
     - 28.89
     - 10%
     - 278
     - 11.0%
   * - brc_fe-g2
     - 33.21
     - 25%
     - 394
     - 1.2%
   * - brc_fe-g3
     - 33.21
     - 10%
     - 0
     - 6.2%

A trial detailed route of brc_fe-g3 ended with no violation, and so did the
final run (brc_fe-r1). The front end is now 109.3 x 35.4 um rather than the
126 x 31 um first asked for, and the slices were made lower to keep the top
at 2:1 (brc_slice-p8). Heights between 28.9 and 33.2 um were not tried.
