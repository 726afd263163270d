metal-only-1: the metal-only comparison on the release 1.3 base and stepping B
=============================================================================

Stepping C does not exist yet, so we ran the metal-only comparison
(``make check-metal-only``) on the layouts that we have: stepping B's final
layout against itself, the base against stepping B, and its self-test on
spoiled copies of stepping B. The layouts are release 1.3's, with the
spares: 50,779 components in the base top and 50,985 in stepping B. Each
comparison reads two 40 MB GDS files and two 15 MB DEFs on one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - stepping B against itself
     - PASS, same 50985 instances, masks changed: none
     - 12 s
   * - base against stepping B
     - FAIL, 474 instances and 21 masks outside M1 to M4 and V1 to V3
     - 12 s
   * - self-test, six cases
     - 6 passed, 0 failed
     - 74 s
   * - stepping C against stepping B (the default)
     - FAIL, could not run: missing DEF of ``brc_c``
     - 2 s

All 47 layers of both files are named: 45 by the kit's layer map, the die
outline (235/0) by the platform's stream-out technology and 31/0 by the
DEF's four placement blockages.

Base against stepping B
-----------------------

Stepping B is a placed ECO, so it must fail here, and it does::

    metal_only FAIL: 474 instances differ (70 master changed, 99 only in the
    old layout, 305 only in the new layout); 52 cells beyond the allowed masks
    placed or unplaced; 21 masks changed outside M1 M2 M3 M4 V1 V2 V3: Active
    BOUNDARY GCut Gate LIG LISD LVT M5 M6 M7 Nselect P_SUB Pselect SDT SLVT V0
    V4 V5 V6 fin well

Of the 474 instances, 97 added and 34 removed ones are logic, which are
stepping B's new cells and the gates that it swept. The rest are fillers
and decaps that the ECO's filler step laid anew round them. The shape counts are flattened over the
placements, so a new standard cell counts its own front-end shapes.

.. list-table::
   :header-rows: 1

   * - Mask
     - Added
     - Removed
     - Allowed in a metal-only change
   * - M1 (19/0, 19/251)
     - 9616
     - 4823
     - yes
   * - M2 (20/0, 20/251)
     - 6297
     - 4145
     - yes
   * - M3
     - 6236
     - 4059
     - yes
   * - M4
     - 2868
     - 1479
     - yes
   * - V1, V2, V3
     - 1755, 3333, 1728
     - 975, 2298, 945
     - yes
   * - M5, M6, M7
     - 1174, 392, 70
     - 384, 64, 14
     - no
   * - V4, V5, V6
     - 648, 273, 46
     - 270, 42, 9
     - no
   * - V0
     - 15952
     - 16197
     - no

The front-end masks (well, fin, Active, Gate, GCut, LIG, LISD, select and
threshold layers) changed with the cells. In the top cell's own wiring, M5
gained 253 shapes and lost 72, M6 73 and 13, M7 24 and 5. Stepping B's
reroute takes touched nets up to M7, which a metal-only change must not do.

Self-test
---------

::

    same           ok    exit 0: metal_only PASS: same 50985 instances, masks changed: none (12 s)
    moved_cell     ok    exit 1: metal_only FAIL: 1 instance differs (1 moved)
    m5_shape       ok    exit 1: metal_only FAIL: 1 mask changed outside M1 M2 M3 M4 V1 V2 V3: M5
    m3_shape       ok    exit 0: metal_only PASS: same 50985 instances, masks changed: M3 (14 s)
    unnamed_layer  ok    exit 1: metal_only FAIL: no name for layer 63/0; 1 mask changed outside M1 M2 M3 M4 V1 V2 V3: 63/0
    missing_gds    ok    exit 1: metal_only FAIL: could not run: missing GDS .../selftest/inputs/absent.gds
    metal_only_test: 6 passed, 0 failed

The moved cell is ``_06549_``, shifted by one site. To see the self-test fail,
we ran it twice more with a copy of the check spoiled: once with M5 added to
the allowed masks and once with the location comparison turned off. Each
time it exited 1, on the M5 case (exit 0, expected 1) and on the moved cell
(exit 0, instance_differences 0, expected 1).

Not run
-------

Stepping C against stepping B, since stepping C has no layout yet. The check
compares the top's DEF alone. The partitions are compared through their
cells in the top's GDS, not through their DEFs.
