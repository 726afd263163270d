release-6: release 1.4 from an empty build, one project check failing
=====================================================================

``make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release``
ran in a fresh clone of commit 86e91f2 with an empty build folder and the
lock beside it, from 04:36 to 06:13 (96 minutes), and exited 2. No file was
copied in while it ran. Its final DEFs of the derivative are those of the
working build byte for byte (``cc6e6a21...`` front end, ``c8905a73...``
top), and ``make check-release-layouts`` held the base, stepping B and
stepping C to release-5's.

All fourteen configurations gave SIGNOFF PASS with the release bars, the
lock check and, for the derivative, the die-area goals::

    SIGNOFF PASS brc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_c: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_fe_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_long: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (and the same seven with _fast)

The run ended::

    release 1.3 signed off: brc_slice brc_fe brc_slice_fast brc_fe_fast brc brc_b brc_fast brc_b_fast
      brc_c brc_c_fast check-place-brc_slice check-place-brc_fe check-place-brc check-brc_slice
      check-brc_fe checks checks-b checks-c checks-fast checks-b-fast checks-c-fast check-metal-only
      equiv-brc_b equiv-brc_c check-release-layouts
    release 1.4 signed off: brc_fe_long brc_fe_long_fast brc_long brc_long_fast check-place-brc_fe_long
      check-place-brc_long check-brc_fe_long equiv-brc_fe_long equiv-brc_long
    release 1.4 not signed off: checks-long checks-long-fast

Both of the derivative's check runs failed on one item, the spare
inventory, and passed the other fourteen::

    spare_inventory FAIL: 16 groups, 224 spare cells, 208 free, 0 used; loop group 0.2 um from the
      loop's centre; 1 misses, first: spare_5_flop_0: master SDFHx4_ASAP7_75t_L, expected SDFHx1_ASAP7_75t_L

The spare flops are free of dont_touch so that the clock tree can take
them, and the plan lets the repair size them within x1 and x2. In this
layout the setup repair after detailed placement sized ``spare_5_flop_0``
to SDFHx4 for its scan output, timed at the functional period with
``scan_en`` free. The first pass had three spare flops at SDFHx2 and none
beyond. The check was right, so the flow changed (commit 8359557): the
derivative's placement hook holds the spare flops at their size while it
repairs and frees them before the tree. All sixteen then stay SDFHx1.
Release 1.4 is run again on that layout (run release-7), so this run
signs off release 1.3 again and not release 1.4.

``make`` from the same build wrote the views of the three revisions and of
the derivative, of this layout.
