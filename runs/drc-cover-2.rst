drc-cover-2: every partition window that holds a cell, drawn by recorded runs
===============================================================================

Run drc-cover-1 left six of the slice's 52 windows and three of the front
end's 44 undrawn, and did not settle whether the drc check never drew them or
``flow/drc_cover.py`` could not place their files. The layouts here are the
partitions of release 1.2, rebuilt for release 1.3 by ``make layout``; their
final DEF and GDS are byte for byte those of that build. Every run below is
``signoff run signoff/brc_slice.toml --only drc -j 2 --seed S`` (or
``brc_fe.toml``), each in its own folder ``build/so/drc-slice-seedS`` or
``build/so/drc-fe-seedS``, two side by side.

Never drawn, not misplaced
--------------------------

Each window file holds the shapes that touch its grid cell, whole, so the
wires and vias from V1 and M3 up, which belong to no cell, end at most a
margin away from it. In all 468 files of the runs below they end within
0.60 um of exactly one grid cell, and that is the cell that the script names
from the file's vias. A window over an SRAM with few vias (x9y3 of the slice,
755 wire and via shapes) is placed the same way. So no file was misplaced,
and the missing windows were simply not drawn by those seeds.

The draw is not uniform. Seeds 1 to 3 drew every window that is dense with
logic each time, and the light ones (over the SRAMs, or fill alone at the
die's corners) only now and then, so the same few stayed out. The slice's
draws, one column a window, one character a seed (seed number when drawn)::

         x0  x1  x2  x3  x4  x5  x6  x7  x8  x9  x10 x11 x12
    y3  ... ... ... ... .23 123 1.3 12. ..3 1.3 123 12. ...
    y2  123 123 123 .23 .2. 123 123 .23 1.3 .2. 123 123 .2.
    y1  123 123 123 ... ..3 123 123 123 1.. ..3 123 123 1.3
    y0  12. 123 123 .23 1.. 123 123 123 1.. 12. 123 123 123

Seeds 1 to 3 of the slice drew exactly the windows that run drc-cover-1
records for them, so the draw depends only on the seed and the layout.

The script now holds each file to the window of its wires as well, and
fails when they lie on no single window or on another one than its vias.
We saw it fail on two copies of seed 1's slice run: one with a stray M4 wire
added at the die's far corner to ``window31.gds`` ("its wires lie on 0
windows"), and one where that file's V0 cuts were moved one window east and
its other vias removed ("its vias lie on x8y3, its wires on x7y3"). Before
the change the first counted as read, and the second counted x8y3 as drawn
and x7y3 as missing. With ``--lef`` the script also lists what lies in each
missing window, from the run's final DEF: hold buffers (masters matching
``*HB*x*``), other logic, fill and tap cells, and macros.

Windows no run drew
-------------------

After seeds 1 to 3 of each partition, these windows held something that no
run had drawn (``drc_cover.py --lef``, on the final DEF):

.. list-table::
   :header-rows: 1

   * - Partition
     - Window
     - Hold buffers
     - Other logic cells
     - Fill and tap cells
     - SRAM
   * - brc_slice
     - x1y3
     - 0
     - 34
     - 300
     - none
   * - brc_slice
     - x2y3
     - 4
     - 46
     - 372
     - none
   * - brc_slice
     - x0y3
     - 0
     - 0
     - 297
     - none
   * - brc_slice
     - x12y3
     - 0
     - 0
     - 387
     - none
   * - brc_slice
     - x3y1, x3y3
     - 0
     - 0
     - 0
     - SRAM only (85% and 76% of the window)
   * - brc_fe
     - x10y1
     - 0
     - 9
     - 348
     - none
   * - brc_fe
     - x10y2
     - 0
     - 3
     - 347
     - none
   * - brc_fe
     - x3y1, x3y2
     - 0
     - 0
     - 0
     - SRAM only (85% of the window)

Seed 3 of the front end drew x10y1 (the release's draws had not included
it). To find seeds for the rest, we started the check with seeds 5 to 26 of
the slice and 5 to 34 of the front end, let it write its window files (about
ten seconds), stopped it and named the windows with the script's placement.
Those runs judged nothing and are not counted. Every seed that draws a
missing window was then run in full:

.. list-table:: Recorded runs, in the order counted
   :header-rows: 1

   * - Run folder
     - Result
     - Time (s)
     - Windows new
     - Covered
   * - drc-slice-seed1 to seed3
     - pass, 0 violations each
     - 482, 479, 538
     - 36, 7, 3
     - 46 of 52
   * - drc-slice-seed7
     - pass, 0 violations
     - 465
     - x0y3
     - 47 of 52
   * - drc-slice-seed9
     - pass, 0 violations
     - 478
     - x3y1, x1y3, x2y3
     - 50 of 52
   * - drc-slice-seed10
     - pass, 0 violations
     - 481
     - x3y3
     - 51 of 52
   * - drc-slice-seed18
     - pass, 0 violations
     - 453
     - x12y3
     - 52 of 52
   * - drc-fe-seed1 to seed3
     - pass, 0 violations each
     - 480, 506, 590
     - 36, 4, 1
     - 41 of 44
   * - drc-fe-seed6
     - pass, 0 violations
     - 496
     - x10y2
     - 42 of 44
   * - drc-fe-seed8
     - pass, 0 violations
     - 473
     - x3y1
     - 43 of 44
   * - drc-fe-seed30
     - pass, 0 violations
     - 485
     - x3y2
     - 44 of 44

The script's verdict over the seven slice runs and the six front-end runs::

    python3 flow/drc_cover.py build/so/drc-slice-seed{1,2,3,7,9,10,18} --lef ...
    every window covered by 7 runs, drc passed in each
    python3 flow/drc_cover.py build/so/drc-fe-seed{1,2,3,6,8,30} --lef ...
    every window covered by 6 runs, drc passed in each

So the kit's deck has now read every window of both partition dies,
the 477 HB cells of the slice and the 464 of the front end included, and found no marker
beyond those that stock blocks break too (12,575 to 13,449 such
markers a run, not judged). Seed 4 of each partition was stopped while the
deck ran and is not counted. The seeds found here are
tied to these layouts: a partition laid out again needs its own search.

Tops
----

The tops sample too: release 1.2's run of ``brc`` noted that the deck ran
on 76 of the die's 378 windows (27 x 14 on 270 x 135.81 um), and
``brc_b`` has the same die. Neither run's window files were kept, so
which 76 windows were drawn is not known, and every window of the tops
counts as not drawn by a recorded run. On release 1.2's top DEF, 132
windows hold the top's own logic, 308 overlap a partition and 8 hold fill
alone (a window can be in both of the first two). The top's own cells
hold no HB cell and no other xp cell except fill, since its flow bars them;
the HB cells under a top window are the partitions', which their own runs
above have drawn with their surroundings up to M6.

No top run was made here. The top is laid out again in this release (spare
cells), and stepping B and C follow it, so the draws must be made on those
layouts, with ``drc_cover.py`` over the runs of each. The script has not yet
read a top's window files, which hold partition cells as well as the top's
wires, so its placement there is untried.
