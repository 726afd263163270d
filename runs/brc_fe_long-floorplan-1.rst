brc_fe_long-floorplan-1: core height and outline of the long-delay front end
============================================================================

The long-delay front end keeps the base front end's floorplan: the two delay
SRAMs stand upright as one back-to-back pair on the core's north edge, at
30% of the width, with their pin edges facing the band correction to the
west and the window logic to the east. Its SRAMs are 33.6 um high instead
of 28 um. In the base a 28 um pair needed a 33.21 um core, thirteen rows
under the pair, because the wires between the two ends of the core crossed
the pair on M6 alone and overflowed with no row under it (brc_fe-g1,
brc_fe-g4). The plan scaled that to a core of about 38.9 um.

We placed the synthesized netlist (8,705 cells, 1,260.3 um2 of cells, two
``fakeregfile_128x64``) at five core heights, each core as wide as 54% of
(macros + 1.21 x cells) asks, and took each through the clock tree and
global routing of the project's flow, with 10% held back on M4 to M6 as in
the base. Every height routed without overflow. A taller SRAM brings more
M6 tracks over the pair than the base's had (525 against 437 in its
height, before the straps), and that is enough for the east-bound wires even with no row under
the pair. At 34.02 um the global router's last report reads::

    M4              106525         37217           34.94%             0 /  0 /  0
    M6               83602         34353           41.09%             0 /  0 /  0
    Total           508311        131543           25.88%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (26.2, 2.3) (28.5, 4.6) um: 118% of what
    detailed routing can fill; 6.1% of the die is above 100%.

That is the share that the base front end routed clean at (brc_fe-g3, 6.2%).
A trial detailed route at 34.02 um and at 35.10 um ended with no violation.
In the placement pictures the cells split into the band correction west of
the pair and the delay and window logic east of it, with no gap in either
half at any height.

.. list-table::
   :header-rows: 1

   * - Core height (um)
     - Rows under the pair
     - Die (um)
     - Utilization as placed
     - Setup at placement (ps)
     - Overflow
     - Share of the die past what detailed routing fills
   * - 34.02
     - 0
     - 115.824 x 36.180
     - 54.3%
     - +26.3
     - 0
     - 6.1%
   * - 35.10
     - 0
     - 112.368 x 37.260
     - 54.3%
     - +23.7
     - 0
     - 3.3%
   * - 36.18
     - 4
     - 109.104 x 38.340
     - 53.9%
     - +21.4
     - 0
     - 1.8%
   * - 38.88
     - 14
     - 101.616 x 41.040
     - 54.0%
     - +14.8
     - 0
     - 2.1%
   * - 41.04
     - 22
     - 96.432 x 43.200
     - 54.5%
     - +28.0
     - 0
     - 0.8%

Setup is at SS at 0.889 ns, after the repair at placement. After global
routing and the SLVT recovery every height had 9.9 to 11.8 ps of setup slack
at 25.0% SLVT, so the height does not decide timing. The 38.88 um trial ran
its place and route program on two threads and the others on one. The
cells grew by 1.22 from synthesis to placement at the chosen height
(1,535.7 / 1,260.3 um2), so the base's growth of 1.21 stays.

We froze the lowest core, 113.664 x 34.020 um (die 115.824 x 36.180 um,
4,190.5 um2). The front end is then 5 um lower than the plan's estimate, and
the long-delay top, whose width of 270 um is fixed by the frozen slices,
is 136.62 um high (1.98:1) even with the base's 10 um channels, where the
plan had to narrow them toward 7.4 um. The top's channels are then set by
its own trial (brc_long-channels-1). The front end is 6.5 um wider than the base's,
so the windows of slices 1 and 3 leave it nearer their slices than in the
base, and the top logic region east of it is 136.8 um wide. Heights below
34.02 um leave no room under a 33.6 um SRAM and were not tried. The floorplan
check passes on the frozen outline's placement (``make check-brc_fe_long``).
