brc-f1: the top routed on the partitions' final databases
==========================================================

The partitions' views were written from their final databases with their
extracted parasitics, and the whole top flow ran on them: floorplan with the
scan swap, placement with the chains, tree, routing, filler and the final
database, DEF and GDS. The partitions changed shape once more (slice
127.9 x 39.2 um, front end 109.3 x 35.4 um), so the outline moved with them::

    die 270.054 x 136.350 um (1.98:1)

The tree reaches the partition clock pins at 107 to 119 ps and the top's
own registers at about 246 ps, which is where the partitions' leaves end.
From the extracted final database (make clocks-brc BRC_STAGE=6_final)::

    u_fe/clk       pin 107.4 ps (slew 21.4 ps), inside 101.2 to 130.1 ps, leaves 208.6 to 237.5 ps
    u_slice2/clk   pin 108.7 ps (slew 20.9 ps), inside 97.5 to 118.1 ps, leaves 206.2 to 226.8 ps
    all levels: insertion 246.4 ps, skew 40.2 ps

Global routing ended without overflow, and the router left no violation.
Repair on the global routes added 1,032 buffers for long wires and the
edges into the partitions and 155 hold buffers, against 2,340 in brc-r1:
the re-shaped front end's leaves now end 10 ps before the slices' instead
of up to 50 ps, and the window bus needs little hold delay. The final
database holds 476 hold buffers in all, most of them on the 130 band input
bits and on the partitions' scan inputs, whose minimum input delay is zero.

A sign-off run of the layout and timing checks on this database (views of
the final stage) passed all of them::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 223 s
    PASS  clocks       16 of 16 items passed, 362 s
    figures: ... setup_slack_ns=0.13886 hold_slack_ns=0.013276 ...

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Top cells
     - Note
   * - placement
     - +102.7
     - +10.5
     - 8,005
     - ideal clocks
   * - clock tree
     - +123.0
     - +15.0
     - 8,400
     - 15 ps hold margin
   * - global route
     - +131.1
     - met
     - 9,587
     - no overflow
   * - sign-off, extracted
     - +138.9
     - +13.3
     - 9,587
     - 0 router violations

The top's registers read 225 ps of mean clock latency at SS in sign-off,
with 9.9 ps of skew among themselves and a clock slew of 39.4 ps. The
whole sign-off run, with the drop from the bump pads, is recorded with the
sign-off results.
