brc-p1: a rail cut off in the mouth of the south channel
=========================================================

The first top placement on the partitions' placed views built its grid with
one rail cut off. The ring, control, clock and scan pins sit on the south
edge in the 12 um mouth of the channel between u_slice2 and u_slice3, on M5
and M7. The lowest row there has its VSS rail on the die edge, and the power
grid generator dropped the rail's via stack to the nearest M5 strap because
it came too close to the pins, which left a part of VSS with two end caps
cut off from the rest (the log lines are in tools/logs/brc-p1.txt).

Only the two end caps of that row hung on the rail, but any cell placed there
would have had no ground. We now remove the rows below 1.08 um before the
rows are cut around the partitions. Elsewhere along the south edge these rows
lie under the slices anyway, so only the four rows in the channel mouth go.
The grid stage also checks both nets now, and fails on a cut-off part.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows in the mouth
     - Grid check
     - Setup WNS at SS (ps)
   * - brc-p1
     - from the die edge
     - VSS cut off (2 end caps)
     - +119.9
   * - brc-p2
     - from 1.08 um
     - ``All shapes on net VDD are connected``, same for VSS
     - +106.2

The partitions were placed again between the two runs, so the slack moved
with their new views, not with this change. Routing, and the pins' own
spacing to the straps, were not checked.
