brc_slice-r2: SRAM pin access
=============================

Detailed routing of brc_slice-c2 (brc_slice-r1) ended with 616 violations,
every one at an SRAM pin. Each pin of the fakeregfile is a 0.024 um M4
square on the macro's edge, 0.024 um from the end of the macro's own M4
supply bars, and three pins in every eight lie level with a bar or meet its corner. The violation
list shows the router's M4 reaching into the bars, mostly from vias dropped
on or just inside the pins::

    violation type: Short
            srcs: net:_01672_ net:VSS
            bbox = (23.5760, 11.8080) - (23.5930, 11.8320) on Layer M4
    violation type: Metal Spacing
            srcs: net:_01678_ net:VSS
            bbox = (23.5550, 12.6240) - (23.5760, 12.6720) on Layer M4

The SRAM's left edge is at x = 23.528 um, so the short lies 0.048 to 0.065 um
inside it, in the bar, where a via's M4 enclosure (0.023 um each side of the
cut along M4) reaches from a pin. Of the 616, 260 were metal spacing, 109 end
of line, 108 end-of-line keep-out, 75 shorts and 55 corner spacing, all on
M4 but for 9 cut spacing on V4.

We keep the router off M5 in a strip 0.1 um either side of each SRAM's pin
edge (flow/pre_global_route.tcl). No via can then land on a pin, and every
pin is reached along M4 from outside the macro. The strip is a routing
obstruction only and is dropped from the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin edges
     - Router violations
   * - brc_slice-r1
     - as placed
     - 616
   * - brc_slice-r1, routed again in a scratch session
     - as placed
     - 617
   * - the same, with the M5 strips
     - M5 kept 0.1 um clear
     - 0
   * - brc_slice-r2 (flow, 37.8 um core)
     - M5 kept 0.1 um clear
     - 0
   * - brc_slice-r3 and brc_fe-r1 (final)
     - M5 kept 0.1 um clear
     - 0

The flow's run took the slice to GDS with +17.2 ps of setup and +4.8 ps of
hold (fast corner) after extraction. The fakeregfile has no drawn layout, so
the bars are not in the GDS. Wider or narrower strips were not tried.
