signoff-1: whole sign-off of every level
========================================

Each level had a whole sign-off run on its final layout, the partitions
first, since the top's levels check reads their reports. The top ran on
brc-f2 (commit ae49c53 holds that layout's scripts). The partitions first ran
on brc_slice-r3 and brc_fe-r1 with a working copy of the testbench, and were
run again on the same layouts from commit da90793, with the committed
testbench, which gave the same verdicts and figures (runs/signoff.csv did
not change). All three end in SIGNOFF PASS, with no pending row::

    SIGNOFF PASS brc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS brc_fe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - brc_slice
     - brc_fe
     - brc
   * - setup slack, func at SS (ps)
     - +16.7
     - +10.3
     - +147.8
   * - hold slack, worst corner (ps)
     - +7.8
     - +12.3
     - +13.7
   * - setup slack, shift at SS (ns)
     - +1.60
     - +1.82
     - +3.95
   * - clock latency / skew of the level's own registers (ps)
     - 107 / 8
     - 126 / 6
     - 225 / 16
   * - static drop, worst rail (%)
     - 0.41 (limit 0.8)
     - 0.52 (limit 0.8)
     - 2.11 (limit 2.2)
   * - power at the workload (mW)
     - 14.28
     - 11.67
     - 71.14
   * - placed cells
     - 9,855
     - 10,851
     - 9,508
   * - utilization, final (%)
     - 57.2
     - 57.9
     - 71.2 (partitions included)
   * - router violations / DRC markers beyond stock
     - 0 / 0
     - 0 / 0
     - 0 / 0

The slice's SRAMs count at 2.5 mW each: their Liberty gives 2.06 mW over
the workload, and the configuration adds 0.5 mW per SRAM. The front end's
read at 3.45 mW each by their Liberty. Both rest on a typical-only SRAM model
and are estimates.

The partitions' utilization was 54.5% and 54.2% as placed. The clock tree and
its hold buffers (about 1,100 to 1,300 per partition) take it to 57 to 58% in
the final layout, which is the figure sign-off reports.

Not run: the drc check reads 36 or a fifth of the die's 10 um windows, as it
does on every ASAP7 block, so the rest of each die was not checked by it.
