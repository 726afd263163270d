brc_slice-p1: core sized from the first placement
=================================================

The first placement of the tap slice sized its core as (macros + 1.3 x
synthesized cell area) / 0.54, which gave 149.5 x 33.2 um. The four
coefficient SRAMs, turned so that their pin edge faces south, set the least
core width of 150 um, so the height followed from the area.

The cells grew less than the 30% allowed for: scan swapping, port buffers,
taps and repair took the synthesized 1196.7 um2 to 1382.6 um2, a factor of
1.16. Utilization came out at 50.5% against 54%::

    cells 8416 (flops 1671, buffers 329), taps 540, macros 4
    cell area 1382.6 um2, macro area 1123.6 um2, core area 4965.8 um2, utilization 50.5%

We set the growth to the measured 1.16 and placed again (brc_slice-p2).

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Core (um)
     - Utilization
     - Setup WNS (ps)
   * - brc_slice-p1
     - 1.30
     - 149.5 x 33.2
     - 50.5%
     - +27.4
   * - brc_slice-p2
     - 1.16
     - 149.9 x 31.1
     - 53.9%
     - +26.3

The slice synthesizes to 7,764 cells at TAPS 6 and places at 8,430 (taps
aside), about a third of the planned 24,000. Hold is shown before the clock
tree with ideal clocks (-40.9 ps at the SRAM write pins, whose hold is 50 ps)
and is repaired with the tree, which was not run. The SRAM figures rest on a
typical-only model and are estimates.
