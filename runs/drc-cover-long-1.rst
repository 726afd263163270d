drc-cover-long-1: DRC windows of the derivative's first-pass top
==================================================================

Sign-off's drc check of ``brc_long`` runs the kit's deck on 76 of the die's
378 windows (27 x 14 windows of 10.000 x 9.373 um on 270.000 x 131.220 um),
and ``--seed`` draws others. This run tries the method of run drc-cover-3 on
the derivative's first-pass layout (long-pass-1), in a build of our own with
copies of its final DEF and GDS, the partitions' GDS and views and the
whole runs of both grades. It is a record of coverage, not a gate.

What a window holds
-------------------

``flow/drc_cover.py`` with ``--block`` now also counts the windows of each
kind, and those of them that a passing run drew without a violation. We
want the windows that hold the top's own logic or a partition's edge, 118 of
the 378. The whole runs of both grades drew the same 76 windows, 56 of them
wanted:

.. list-table::
   :header-rows: 1

   * - Kind
     - Windows
     - Drawn by the whole runs
     - With seeds 2 and 10
   * - Top logic only
     - 58
     - 39
     - 46
   * - Top logic and a partition edge
     - 53
     - 17
     - 39
   * - Partition edge, with the top's fill only
     - 7
     - 0
     - 2
   * - Partition at the die's edge
     - 98
     - 8
     - 19
   * - Partition only
     - 102
     - 7
     - 15
   * - SRAM only
     - 52
     - 5
     - 9
   * - Fill only
     - 8
     - 0
     - 1

We saw the new count fail on a bad input. A copy of the base grade's whole
run whose report was changed to a failed drc check with three violations
gave 0 of 118 and the script exited 1 ("drc not passed in:
brc_long_failed").

Seeds
-----

To choose seeds, we started ``signoff run signoff/brc_long.toml --only drc
--seed S -j 1`` for seeds 1 to 12, each in its own folder
``build/so/probe-brc_long-S``, two at a time, and stopped each once its 76
window files were written and the deck had started (about 2.5 minutes, most
of it the export). These probes judged nothing and are not counted. Each
seed drew 55 to 62 wanted windows. Taken greedily after the whole runs'
draw, seeds 2, 10, 7, 8, 1 and 3 bring 20, 11, 8, 5, 2 and 2 wanted windows,
and seeds 4, 5, 9, 11 and 12 one each, 109 of 118 in all. Nine wanted
windows were drawn by no probe: x25y4, x22y5, x23y5, x22y7, x24y7, x21y8,
x4y9, x25y9 and x26y9.

Recorded runs
-------------

Each recorded run is ``make drc-seeds-brc_long LONG_DRC_SEEDS=S``, that is
``signoff run signoff/brc_long.toml --only drc --seed S -j 2`` under ``nice
-n 10`` into ``build/so/drc-brc_long-seedS``. Seeds 2 and 10 ran side by
side, and each drew exactly the windows that its probe had named.

.. list-table::
   :header-rows: 1

   * - Run folder
     - Result
     - Time (s)
     - Windows new
     - Covered
     - Wanted covered
   * - whole runs of brc_long and brc_long_fast
     - pass, 0 violations each
     - 1269, 1259
     - 76
     - 76 of 378
     - 56 of 118
   * - drc-brc_long-seed2
     - pass, 0 violations
     - 2041
     - 34
     - 110 of 378
     - 76 of 118
   * - drc-brc_long-seed10
     - pass, 0 violations
     - 2063
     - 21
     - 131 of 378
     - 87 of 118

The deck's markers in rules that stock blocks break too were 104,673 in
seed 2's run and 104,505 in seed 10's, against 105,636 in the base
grade's whole run. They are not judged. The cover over the four runs
(``make drc-cover-brc_long``) exits 1, since 247 windows of the die
stay undrawn. Of the wanted windows, 31 stay undrawn: x3y4, x18y4, x19y4,
x22y4, x23y4, x25y4, x22y5, x23y5, x25y5, x23y6, x20y7 to x24y7, x0y8,
x20y8, x21y8, x23y8, x0y9, x3y9, x4y9, x5y9, x7y9, x19y9, x20y9 and x22y9
to x26y9. Most lie at the east end of the logic area (x18 to x26) or along
the slices' inner edges (rows y4 and y9). The script's summary::

    windows by kind: total, drawn by a passing run without violations
       top logic                    58   46
       top logic, partition edge    53   39
    top logic or a partition edge: 87 of 118 windows drawn without a violation

Open
----

The seed list holds for this layout only. The derivative's final layouts
will differ, so their probes must be run again before the seeded runs:
start the probes as above, read their window files with the cover's
placement, and run the best seeds with ``make drc-seeds-brc_long
LONG_DRC_SEEDS="..."``. On this layout seeds 7, 8, 1 and 3 would bring
the wanted windows to 104 of 118, in about 35 minutes a run on two threads,
and all twelve probed seeds to 109. The slice's windows were all read by its recorded runs
(run drc-cover-2). The front end's whole runs draw 36 of its 48 windows, not
its whole die as run long-pass-1 says, and no seeded run of ``brc_fe_long``
was made here, so 12 of its windows are unread by its own runs.
