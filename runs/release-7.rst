release-7: release 1.4, fourteen configurations signed off from an empty build
==============================================================================

Release 1.4 adds the long-delay derivative beside the three revisions of
release 1.3, which are unchanged. After the first release run (release-6)
failed the derivative's spare inventory, the flow held the spare flops at
their size in the top's placement repair (commit 8359557), and the working
build's whole runs of ``brc_long`` and ``brc_long_fast`` recorded the moved
figures with ``--record`` (commit 6e491ac).

``make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release``
then ran in a fresh clone of commit 6e491ac with an empty build folder and
the lock beside it, from 06:23 to 08:00 (96 minutes), and exited 0. No file
was copied in while it ran, and the clone's working tree was unchanged at
its end. ``.ci/run`` ran beside it from another clean clone of the same
commit with an empty HOME and passed in 834 s (run ci-10). The final DEFs
of the derivative are those of the working build byte for byte
(``cc6e6a21...`` front end, ``095be0fb...`` top), and ``make
check-release-layouts`` held the base, stepping B and stepping C to
release-5's.

The sign-off command's verdicts::

    SIGNOFF PASS brc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_c: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_fe_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_long: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (and the same seven with _fast, with the same counts)

Every run carried ``--release``, and its lock and record checks passed. The
derivative's goals held its dies to 4,190.5 um2 (at most 4,195) and
35,429.4 um2 (at most 35,450). The run ended::

    release 1.3 signed off: brc_slice brc_fe brc_slice_fast brc_fe_fast brc brc_b brc_fast brc_b_fast
      brc_c brc_c_fast check-place-brc_slice check-place-brc_fe check-place-brc check-brc_slice
      check-brc_fe checks checks-b checks-c checks-fast checks-b-fast checks-c-fast check-metal-only
      equiv-brc_b equiv-brc_c check-release-layouts
    release 1.4 signed off: brc_fe_long brc_fe_long_fast brc_long brc_long_fast check-place-brc_fe_long
      check-place-brc_long check-brc_fe_long checks-long checks-long-fast equiv-brc_fe_long equiv-brc_long

The project's checks on the derivative::

    0.943 ns   CHECKS PASS (0 of 15 failed)  flat setup +73 ps, hold +8 ps (FF); insertion 226 ps,
               skew 36 ps over 9,665 sinks; idle 6.4% (2.569 of 40.110 mW); SLVT 9.9% of 56,645 cells;
               front end 54.0% as placed; channels 11.95 and 7.29 um; 12 + 2 + 2 chains shift;
               spares: 16 groups, 224 cells, 208 free; pins on the base's sides and order
    0.889 ns   CHECKS PASS (0 of 15 failed)  flat setup +19 ps, hold +8 ps; idle 6.2% (2.628 of 42.477 mW)

.. list-table:: The derivative's sign-off figures, 1.06 GHz / fast grade
   :header-rows: 1

   * - Figure
     - ``brc_fe_long``
     - ``brc_long``
   * - setup slack at SS
     - +30.9 / +19.1 ps
     - +121.0 / +67.0 ps
   * - hold slack, worst corner
     - +7.7 ps
     - +5.8 ps
   * - workload power
     - 12.28 / 12.76 mW
     - 71.66 / 74.00 mW
   * - static drop
     - 0.53 / 0.55%
     - 1.60 / 1.65%
   * - placed cells
     - 10,210
     - 10,799
   * - coverage, lines and branches
     - 100%
     - 100%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

Views (run views-6)
-------------------

``make`` then ran in the same clone and build (run views-6). Every layout
stage was skipped by its stamp, it took 2 min 22 s and exited 0, and it
left the clone's working tree unchanged, the two pin tables included.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Size
   * - ``build/views/base``
     - 74
     - 271 MB
   * - ``build/views/b``
     - 75
     - 271 MB
   * - ``build/views/c``
     - 74
     - 260 MB
   * - ``build/views/long``
     - 50
     - 218 MB

Each folder's ``commit`` reads 6e491ac0f30c.

Not checked here
----------------

- DRC windows beyond the 76 of 378 that each top run draws. One seeded run
  of the released top ran beside the release (run drc-cover-long-2).
- The derivative's port arrivals were measured on the working build's
  identical layout (run long-port-budgets-2, layout 5), not again on this
  build.
