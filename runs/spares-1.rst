spares-1: spare cells in the base top, and the base's closure with them
=======================================================================

The base top gets sixteen spare groups after its first global placement
(``flow/brc/spares.tcl``, the plan's section "Spare cells and stepping C"),
and stepping B is rerun on it by its own script. The partitions were not laid
out again: their final DEFs are the same as release 1.2's, and their
sign-off figures in ``runs/signoff.csv`` did not move.

Inventory
---------

Each group holds two NAND2x1, two NOR2x1, two INVx1, an AOI21x1, an
OAI21x1, an XOR2x1, an AO22x1, two BUFx2 and an SDFHx1, all LVT, and its
own TIELOx1: 224 cells in all, 208 of them spares and 16 ties. The project's
spare check (``make checks-spares``, ``signoff/scripts/spare_inventory.py``)
on the accepted base's final DEF::

    spare_inventory PASS: 16 groups, 224 spare cells, 208 free, 0 used; loop group 0.99 um from the loop's centre

Every gate input and spare D is on its group's tie net, every gate output
is open, and every spare is fixed. Chain 10 holds 846 flops (831 in release
1.2, and the 15 spare flops on the core clock), chain 11 567 (566 and the
ring node's spare flop). Group centres on the accepted base, with the
distance to the centre of the loop's nets:

.. list-table::
   :header-rows: 1

   * - Groups
     - Place (um)
     - Clock
     - To the loop's centre (um)
   * - 0 to 6
     - x = 124.1, 146.5, 168.6, 190.6, 212.8, 234.9, 257.3 at y = 59.0
     - gated leaf, chain 10
     - 34.3, 14.6, 15.5, 35.3, 56.9, 78.8, 101.0
   * - 7 to 13
     - the same x at y = 76.8
     - gated leaf, chain 10
     - 33.5, 12.9, 14.0, 34.7, 56.5, 78.7, 100.8
   * - 14, the loop
     - 157.6, 68.6
     - core clock ahead of the root gates, chain 10
     - 1.0
   * - 15, the ring node
     - 134.1, 57.9
     - ``ring_clk``, chain 11
     - 25.3

The loop's centre on the final layout is 156.8, 69.2 um.

The check was seen to fail on a layout with one spare input untied and on
one with a spare left loose (``make checks-spares-selftest``)::

    spare_untied FAIL: ... 1 misses, first: spare_3_nand2_0/A: not tied (None)
    spare_loose FAIL: ... 1 misses, first: spare_5_xor2_0: not fixed in place
    spare_good PASS: 16 groups, 224 spare cells, 208 free, 0 used

Two findings on the way. The repair sized four of the free spare flops up to
SDFHx2 in the first layout, which the plan allows (x1 or x2), and which the
check now takes. And the equivalence checker found no partner in the RTL for
the free spare flops and gave no answer on stepping B, so the netlist's copy
that it reads leaves out every spare that drives only scan inputs
(``tools/equiv.py``); stepping B and C were then proved equal to their RTL.

Two candidate bases
-------------------

The loop's group stands at the centre of the loop's nets. The first
candidate took that centre from the pins of the nets that ``running_step``
and ``resync_load`` drive and from the data drivers of the accumulator and of
lane 7's address register, 35 cells that pulled it east, to 162.3, 66.4 um.
Stepping C's trial on it put the AND that joins ``wrap_boundary`` 11.7 um
from the nearest load of the bank choice (run brc_c-trial-1). The accepted
base takes the plan's four items: the pins of the two nets and the drivers of
the wrap select and of lane 7's wrap bit, found as the inputs that the
accumulator's and lane 7's data drivers share most (``rebuffer2036`` and
``_07620_`` on this placement). The group moved to 157.6, 68.6 um.

Sign-off setup slack at 0.889 ns (``--only slack``, SS) and the flow's own
final figure:

.. list-table::
   :header-rows: 1

   * - Layout
     - Base
     - Stepping B
     - Stepping C
   * - release 1.2, no spares
     - +50.7
     - +18.0
     -
   * - first candidate
     - +74.5
     - +21.8
     - +21.8
   * - accepted base
     - +50.6
     - +20.1
     - +20.1

Hold stays +7.7 to +7.9 ps on all of them. The base moved by 24 ps between
the two candidates, which differ only in the place of one group of 14
cells: the top's placement is that sensitive, which runs/top-setup-loss-1.rst
measures. Stepping B added 85 cells and moved none on both candidates, and
left every spare as it was (the spare check with ``--same-as`` the base).

The whole sign-off of the accepted base, stepping B and C at both grades is
run signoff-2 and the release run release-5.
