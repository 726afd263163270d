signoff-3: the whole sign-off of fourteen configurations from an empty build
===========================================================================

``make signoff`` from an empty build of a clean clone of commit 6460fb6,
with the lock beside it and the default thread counts: release 1.3's three
revisions and the long-delay derivative's first pass, from RTL to GDS at
every level, then a whole sign-off run of each of the fourteen
configurations and the project's own checks. It took 85 minutes and exited
0. No option was given, so the runs of release 1.3 carried no release bars,
and every run compared its figures with ``runs/signoff.csv``.

The final lines, as the make file writes them::

    release 1.3 signed off: brc_slice brc_fe brc_slice_fast brc_fe_fast brc brc_b brc_fast brc_b_fast brc_c brc_c_fast
      check-place-brc_slice check-place-brc_fe check-place-brc check-brc_slice check-brc_fe checks checks-b checks-c
      checks-fast checks-b-fast checks-c-fast check-metal-only equiv-brc_b equiv-brc_c check-release-layouts
    release 1.4 signed off: brc_fe_long brc_fe_long_fast brc_long brc_long_fast check-place-brc_fe_long
      check-place-brc_long check-brc_fe_long checks-long checks-long-fast

Every configuration gave SIGNOFF PASS, the derivative's four with their
record check compared for the first time::

    SIGNOFF PASS brc_fe_long: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS brc_long: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The seven final DEFs came out byte for byte those of the working build:
release 1.3's five (``make check-release-layouts`` read each as OK) and the
derivative's two of run long-pass-1. The derivative's sign-off figures
equal long-pass-1's in every figure but the simulator's own run time, and
the flat timing and idle figures of every revision equal runs signoff-2 and
long-pass-1:

.. list-table::
   :header-rows: 1

   * - Revision
     - Flat setup at SS, 0.943 / 0.889 ns
     - Flat hold at FF
     - Idle share, 0.943 / 0.889 ns
   * - base
     - +78 / +24 ps
     - +8 ps
     - 5.7% / 5.5%
   * - stepping B, stepping C
     - +56 / +2 ps
     - +7 ps
     - 5.7% / 5.5%
   * - long-delay derivative
     - +73 / +19 ps
     - +8 ps
     - 6.4% / 6.2%

Not run here: the hand-off views (``make``), and the release bars on the
release 1.3 runs, which run release-5 applied to the same layouts.
