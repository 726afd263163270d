drc-cover-long-2: DRC windows of the released long top
=======================================================

The release's top (run release-7, final DEF ``095be0fb...``) was drawn by
the two whole runs of the working build and by one seeded run, beside the
release run at the lowest priority on one thread::

    make drc-seeds-brc_long LONG_DRC_SEEDS=7 LONG_DRC_THREADS=1 LONG_DRC_OUT=<folder>
    make drc-cover-brc_long LONG_DRC_RUNS="build/so/brc_long build/so/brc_long_fast <folder>/drc-brc_long-seed7"

Seed 7 was taken from the first pass's probes (run drc-cover-long-1), where
it came third, and was not probed again on this layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
     - New windows
     - Covered
   * - ``brc_long``, whole
     - pass, 0 violations
     - 1,716
     - 76
     - 76 of 378
   * - ``brc_long_fast``, whole
     - pass, 0 violations
     - 1,774
     - 0
     - 76
   * - seed 7, DRC alone
     - pass, 0 violations
     - 4,426
     - 30
     - 106

The cover counts 119 windows with top logic or a partition edge on this
layout (118 on the first pass), and 74 of them have been drawn without a
violation. The cover exits 1, as it must while windows stay undrawn. This
is a record and not a gate, and 45 wanted windows and 272 in all stay
undrawn on the released top.
