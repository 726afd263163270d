hold-buffers-2: hold buffers recovered in the partitions
========================================================

Release 1.0 closed hold in the partitions with 930 buffers in the slice and
1,400 in the front end (run hold-buffers-1), which took them from 54.5% and
54.2% utilization as placed to 56.6% and 57.8% in the final layout. Release
1.1 takes each class of buffer back to its cause. The counts below come from
``make hold-report-LEVEL`` on the layouts of release 1.0 (run release-2,
commit 9896668) and on those of this run, built from commit 549aaf9.

What changed
------------

Each change is a setting of the partitions' flow, with the measurement
behind it in the run named.

- **Hold margin.** ``HOLD_SLACK_MARGIN`` is 6.5 ps in the slice, 7.5 ps in
  the front end and 7 ps at the top, in place of 15 ps. Each is the worst
  that sign-off's view or the flat hierarchy read below the flow's final
  timing at FF, plus 3 ps (run hold-correlation-1). Inside a partition the
  flat hierarchy and the partition alone agree within 0.01 ps, so the 5 ps
  that the old setting allowed for does not exist.
- **Port budgets.** The partitions' minimum input delays come from the top's
  earliest arrivals at FF less 15 ps: 24 ps on the front end's control
  inputs, 17, 16 and 11 ps on the slice's windows, lane addresses and reset
  (run port-budgets-1). The band, scan and write-bus minimums stay at 0.
- **Scan order.** After the clock tree, ``flow/scan_reorder.tcl`` reverses
  runs of up to five flops in each chain where that leaves fewer links below
  the margin, at no more than 5 um of extra wire a run. It estimates each
  link's slack from its launch and capture times and the common-path credit
  of the two flops' branches of the tree. Without that credit the estimate
  missed by up to 17 ps on links between two leaves. Links below the margin
  before and after, with the chain's wire:

  .. list-table::
     :header-rows: 1

     * - Chain
       - Links below the margin
       - Wire (um)
     * - brc_fe 0
       - 79 to 38
       - 4,327.7 to 4,370.3
     * - brc_fe 1
       - 36 to 12
       - 2,711.8 to 2,734.3
     * - brc_slice 0
       - 3 to 0
       - 3,603.6 to 3,613.7
     * - brc_slice 1
       - 10 to 1
       - 3,555.1 to 3,573.6

- **SRAM clocks.** Hung on their own buffer beside a leaf, the SRAMs were
  clocked some 20 ps after the registers that write them at FF (90.5 against
  69.5 ps in the front end), and every write bit took that much more hold
  delay. The SRAMs have 530 to 630 ps of setup slack on their inputs and
  outputs at SS and 175 to 205 ps of hold slack on their read data at FF, so
  the buffer now hangs on the root net, beside the root buffer. Placed at the
  SRAM instead, it was the front end's worst point of supply drop (1.07% on
  VDD against 0.8%).
- **Delay cells.** The platform bars every fractional-drive cell, which
  keeps the HB delay cells from hold repair. They are freed for it after the
  clock tree and at global routing. At FF an HB4xp67 gives about 30 ps for
  the area of a BUFx4 (0.102 um2), where a BUFx2 gives 12 ps for 0.073 um2.
- **Spare buffers.** Hold repair adds whole buffers and sizes input buffers,
  and left many ends 15 to 25 ps above a margin of 6.5 ps. After global
  routing, ``flow/hold_trim.tcl`` takes out each hold buffer whose worst end
  still meets the margin with 7 ps to spare once its delay is taken off,
  corner by corner (84 of 425 in the slice, 21 of 332 in the front end).
  Over the ends below 15 ps after global routing, the final layouts read at
  most 4.8 and 5.3 ps less (``make hold-ends-LEVEL``).

Counts
------

Hold buffers in the final layouts, by the class of the endpoints that they
feed:

.. list-table::
   :header-rows: 1

   * - Class
     - brc_slice, 1.0
     - brc_slice, 1.1
     - brc_fe, 1.0
     - brc_fe, 1.1
   * - SRAM input from a port
     - 332
     - 158
     - none
     - none
   * - port register
     - 296
     - 83
     - 168
     - 33
   * - scan path
     - 237
     - 68
     - 678
     - 124
   * - SRAM input from registers
     - 54
     - 23
     - 53
     - 153
   * - SRAM input from registers, with other D pins
     - none
     - none
     - 466
     - 1
   * - other and mixed
     - 11
     - 9
     - 35
     - none
   * - total
     - 930
     - 341
     - 1,400
     - 311

The targets were at most 465 in the slice and 700 in the front end. Hold
buffers are now 3.8% and 3.2% of the partitions' cells (9.7% and 12.9%).

Hold slack of the endpoints behind the buffers in the final layouts, at FF,
worst and median, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Fast
   * - brc_slice
     - SRAM input from a port
     - 288
     - +9.7, +18.2
   * - brc_slice
     - port register
     - 87
     - +13.9, +19.4
   * - brc_slice
     - scan path
     - 68
     - +12.4, +22.9
   * - brc_fe
     - SRAM input from registers
     - 153
     - +23.9, +38.8
   * - brc_fe
     - scan path
     - 122
     - +7.9, +20.2
   * - brc_fe
     - port register
     - 24
     - +13.6, +20.3

The fast corner binds at every endpoint, as in release 1.0.

What stays
----------

The slice's coefficient write bus keeps the largest class (158 buffers on
288 SRAM inputs). The top's ring node launches it at about the slice's ring
clock pin, while the slice's own ring clock tree puts the SRAM write clocks
some 40 ps later at FF, and the SRAM model asks for 50 ps of hold. The
top's tree does not see that insertion, because the slice's timing view
gives no clock tree path for a clock that reaches only macros. The bus
therefore arrives up to 10.8 ps before its write clock, and its zero minimum
is not one that the top delivers (run port-budgets-1). The top's own
sign-off with the slice's views and the flat timing check time it against
the real write clock.

The front end's SRAM write inputs now take one delay cell each, with at
least 23.9 ps of hold slack. Taking it out would leave less than the margin
and the trim's 7 ps.

Not checked
-----------

The counts and slacks above are the flow's, on its own extraction. Sign-off's
figures for the same layouts are in the release record. The TT corner was
not reported.
