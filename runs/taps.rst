TAPS trial: partition sizes at 4, 5 and 6 taps
==============================================

TAPS is chosen on placed cell counts, to come nearest the planned 24,000
cells of a slice and 20,000 of the front end. We synthesized both partitions
at TAPS 4 and 5 from a scratch copy of the RTL, and placed them at TAPS 6,
the committed value. Placed counts at 4 and 5 are estimated with the growth
of cell count seen at TAPS 6 (1.099 for the slice, 1.161 for the front end),
taps aside.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Slice, synthesized
     - Slice, placed
     - Front end, synthesized
     - Front end, placed
   * - 4
     - 5,314
     - 5,840 (estimate)
     - 7,983
     - 9,270 (estimate)
   * - 5
     - 6,460
     - 7,100 (estimate)
     - 8,125
     - 9,430 (estimate)
   * - 6
     - 7,764
     - 8,532
     - 8,271
     - 9,600

Every TAPS value falls far short of the plan, so 6 comes nearest: the slice
then holds 36% of its planned cells and the front end 48%. The taps tie
544 and 518 more cells into the rows. The top synthesizes to 5,765 cells
against its planned 9,000.
