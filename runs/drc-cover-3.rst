drc-cover-3: DRC windows of release 1.3's tops
===============================================

The top's drc check runs the kit's deck on 76 of the die's 378 windows
(27 x 14 windows of 10.000 x 9.701 um on 270 x 135.81 um). Release 1.3's
whole sign-off runs of ``brc``, ``brc_fast``, ``brc_b``, ``brc_b_fast``,
``brc_c`` and ``brc_c_fast`` kept their window files, so for the first time
we know which windows a top's run drew. The layouts used here were built by
``make layout`` in a clean clone. Their final DEFs are byte for byte those
of the release build, and their GDS files differ from it only in the
header's dates (``strmcmp`` finds no difference in any of the five).

What the release runs drew
--------------------------

``flow/drc_cover.py`` placed every one of the 456 window files of the six
runs without a change. A top's window file holds the partitions' shapes
near the window as well as the top's own, and each file's wires still lie
on one grid cell, the one that its vias name. The two grades of a layout
drew the same 76 windows, and so did the three layouts. Each run passed
with no violation.

==========  ==============  ========  ==========================
Layout      Runs            Windows   Markers not judged (a run)
==========  ==============  ========  ==========================
brc         brc, brc_fast   76        111,097
brc_b       brc_b, _fast    76        111,181
brc_c       brc_c, _fast    76        111,181
==========  ==============  ========  ==========================

The default draw favours the dense middle of the die. Of its 76 windows,
39 hold the top's logic alone, 21 hold top logic beside a partition's edge,
9 lie inside a partition, 6 more over a partition at the die's edge, and
one is over an SRAM.

What the undrawn windows hold
-----------------------------

The script now looks into the partitions as well (``--block
brc_fe=DEF brc_slice=DEF``). The part of a top window that lies over a
partition is mapped into the partition's own final DEF, N or FS as the top
places it, and the partition's hold buffers (``*HB*x*``), other logic, fill
and SRAM share there are counted. The two mirrored slices give the same
counts in mirrored windows (x2y0 of ``u_slice2`` and x2y13 of ``u_slice0``
both hold 4 hold buffers, 36 other cells and 345 fill cells), as they must.
The new option fails the run on a DEF whose die is not the block's (the
slice's DEF given for ``brc_fe``), on a block that the top does not place
(``brc_slices``), and on a top whose copy places ``u_slice2`` in
orientation E, which the script does not map. We saw all three fail.
Without ``--block`` the script prints what it printed before, as on the
slice's release run.

On all three tops the top's own cells hold no HB cell, and their only xp
cells are fill (``FILLERxp5``: 3,667 of L and 125 of SL in ``brc``, 3,722
and 131 in ``brc_b`` and ``brc_c``). Every hold buffer under a top window
belongs to a partition.

The three layouts leave the same 302 windows undrawn. Their contents differ
only in two windows (x8y5 and x11y6), where stepping B's layout has one
top logic cell less and one fill cell more. Per kind, for ``brc``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Windows
     - Of them with partition HB cells
     - Top logic cells
   * - Top logic only
     - 24
     - none
     - 601
   * - Top logic and a partition edge
     - 49
     - 35 (399 HB cells)
     - 828
   * - Partition edge, with the top's fill only
     - 10
     - 6 (16 HB cells)
     - 0
   * - Partition at the die's edge
     - 70
     - 22 (123 HB cells)
     - 0
   * - Partition only
     - 109
     - 85 (1,762 HB cells)
     - 0
   * - SRAM only
     - 33
     - none
     - 0
   * - Fill only
     - 7
     - none
     - 0

The undrawn top logic lies at the east end of the logic area (x19 to x26
from y5 to y8), at x12y8, and in the channel between the slices (x13y9 and
x13y10). Top logic beside a partition edge is the row of windows along the
front end's north and south edges (y5 and y8) and along the slices' inner
edges (y4 and y9). The fill-only windows are the east corner of the logic
area (x22y5 and x23y8 to x25y8) and the channel between the upper slices
(x13y11 to x13y13). Partition windows are counted by instance: the front
end has 16 undrawn windows with HB cells, the slices 16 to 19 each.

Seeds
-----

To find seeds that draw the undrawn windows holding top logic or a
partition edge (83 per layout), we started ``signoff run signoff/brc.toml
--only drc --seed S -j 1`` for seeds 1 to 13, each in its own folder
``build/so/probe-brc-S``, let it write its window files (about 2.5 minutes,
most of it the export of the layout) and stopped it once the deck had
started. These probes judged nothing and are not counted. Each seed drew
28 to 39 windows that the release runs had not, 16 to 27 of them wanted.
Taken greedily, seeds 2, 5, 6, 7, 12, 11, 3, 1 and 10 would cover 73 of the
83, and all 13 probes with the release draw reach 272 of the 378 windows.
Ten wanted windows were drawn by no probe: x0y4, x21y4, x22y4, x23y7,
x24y7, x23y9 to x26y9 and x13y10.

Recorded runs
-------------

Every recorded run is ``signoff run signoff/CONFIG.toml --only drc --seed S
-j 2`` under ``nice -n 10``, one at a time beside the release run, each in
its own folder ``build/so/drc-CONFIG-seedS``. Each drew exactly the windows
that its probe had named. The base top went first:

.. list-table::
   :header-rows: 1

   * - Run folder
     - Result
     - Time (s)
     - Windows new
     - Covered
     - Wanted covered
   * - release runs of brc and brc_fast
     - pass, 0 violations each
     - 1913, 1923
     - 76
     - 76 of 378
     - 0 of 83
   * - drc-brc-seed2
     - pass, 0 violations
     - 1903
     - 37
     - 113 of 378
     - 27 of 83
   * - drc-brc-seed5
     - pass, 0 violations
     - 2072
     - 28
     - 141 of 378
     - 42 of 83

Stepping B's layout followed with seed 2, which drew there the same 37 new
windows as on the base top:

.. list-table::
   :header-rows: 1

   * - Run folder
     - Result
     - Time (s)
     - Windows new
     - Covered
     - Wanted covered
   * - release runs of brc_b and brc_b_fast
     - pass, 0 violations each
     - 1949, 1954
     - 76
     - 76 of 378
     - 0 of 83
   * - drc-brc_b-seed2
     - pass, 0 violations
     - 1996
     - 37
     - 113 of 378
     - 27 of 83

The script's verdict over the base top's four runs::

    python3 flow/drc_cover.py .../so/brc .../so/brc_fast build/so/drc-brc-seed2 \
        build/so/drc-brc-seed5 --lef ... --block brc_fe=... brc_slice=...
     3 drc-brc-seed2: drc pass, 0 violations, 1902.6 s, 76 windows, 37 new, 113 of 378 covered
     4 drc-brc-seed5: drc pass, 0 violations, 2071.7 s, 76 windows, 28 new, 141 of 378 covered
    missing: x0y0 x1y0 x2y0 ... (237 windows)

It exits 1, since 237 windows are still missing. The deck's markers in
rules that stock blocks break too were 111,380 and 112,172 in the two
seeded runs, against 111,097 in the release run, and 111,464 in stepping
B's seeded run against 111,181 in its release run. They are not judged.
Over stepping B's three runs the script also exits 1, with 265 windows
missing.

What stays undrawn
------------------

After the base top's four runs, these of its windows are still undrawn
(hold buffers and logic cells are counted per window, so a cell on a
window's border counts twice):

.. list-table::
   :header-rows: 1

   * - Kind
     - Windows of the die
     - Undrawn
     - Undrawn with partition HB cells
     - Top logic cells in the undrawn
   * - Top logic only
     - 63
     - 14
     - none
     - 227 of 8,673
   * - Top logic and a partition edge
     - 70
     - 18
     - 12 (138 HB cells)
     - 161 of 1,475
   * - Partition edge, with the top's fill only
     - 10
     - 9
     - 5 (12 HB cells)
     - 0
   * - Partition at the die's edge
     - 76
     - 66
     - 19 (111 HB cells)
     - 0
   * - Partition only
     - 118
     - 94
     - 73 (1,601 HB cells)
     - 0
   * - SRAM only
     - 34
     - 31
     - none
     - 0
   * - Fill only
     - 7
     - 5
     - none
     - 0

So the deck has read 96% of the base top's logic by window count, and 41 of
the 83 windows with top logic or a partition edge stay undrawn:
x0y4, x1y4, x7y4, x18y4, x21y4 to x23y4, x25y4, x26y4, x8y5, x21y5,
x23y5 to x25y5, x20y6, x21y6, x23y6, x26y6, x19y7, x21y7, x23y7, x24y7,
x3y8 to x6y8, x8y8, x11y8, x21y8, x2y9, x5y9, x15y9, x16y9, x20y9 to
x26y9 and x13y10. Seeds 6, 7, 12, 11, 3, 1 and 10 would draw 31 of them,
and ten were drawn by no probe.

Time is the reason. A seeded run of a top takes about 32 to 35 minutes on
two threads. The first seed added 37 windows and the second 28, and the 13
probes together with the release draw reach only 272 of the 378 windows, so
a cover of the whole die would take more runs per layout than the 13 seeds
probed here. The partition
windows under the top have been read by the partitions' own recorded runs
(run drc-cover-2, every window of both dies, on the same partition layouts),
so what stays unread there is only the top's own wiring over them and at
their edges.

Stepping B's layout has its release draw and seed 2, 113 windows, and 56
of its 83 windows with top logic or a partition edge stay undrawn: those
left on the base top, and x3y4, x4y4, x16y4, x1y5, x5y5, x7y5, x9y5, x22y6,
x7y8, x10y8, x20y8, x0y9, x17y9, x18y9 and x24y4, which seed 5 drew on the
base. Since seed 2 drew the same windows on both layouts, seed 5 is the
first to run next on stepping B.

Stepping C's windows were drawn only by its two release runs (the 76 of the
base's draw), on its final layout, which is the release's; no seed was run on
it, so 302 of its windows stay undrawn, the same windows as on the other two
layouts less what seeds 2 and 5 brought there. The seed lists above are tied
to these layouts: a layout built again needs its probes again.
