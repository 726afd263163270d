release-5: release 1.3, three revisions signed off at both grades from an empty build
=====================================================================================

Release 1.3 gives the base top its spare cells (run spares-1), reruns
stepping B on that base, and adds stepping C, a metal-only change of stepping
B (runs brc_c-trial-1 and metal-only-2). Before this run, the whole sign-off
of the working build (run signoff-2) recorded the tops' moved figures in
``runs/signoff.csv``, and stepping C's two configurations were run whole
again on the mended layout with ``--record``.

``make signoff SIGNOFF_OPTIONS=--release`` then ran in a fresh clone of
commit 9f7ce76 inside the project's workspace, with an empty build folder,
so that every run carried the release bars and the lock check. No file was
copied in while it ran. The final DEFs of both partitions, the base top,
stepping B and stepping C are byte for byte those of the working build. The
run took 60 minutes (17:53 to 18:53) and ended
"signed off: brc_slice brc_fe brc_slice_fast brc_fe_fast brc brc_b brc_fast
brc_b_fast brc_c brc_c_fast check-place-brc_slice check-place-brc_fe
check-place-brc check-brc_slice check-brc_fe checks checks-b checks-c
checks-fast checks-b-fast checks-c-fast check-metal-only equiv-brc_b
equiv-brc_c". The clone's working tree was unchanged at its end, stepping
B's regenerated frozen table included.

The sign-off command's verdicts::

    SIGNOFF PASS brc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b_fast: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_c: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_c_fast: 31 passed; not applicable: antenna, rebuilt, faults

Every run carried ``--release``, and its lock and record checks passed.
``brc_c``'s frozen check held the base layers and the wires of V0 and V4 to
M9 to stepping B's final DEF, and its goal counts no cell added, moved,
removed or resized.

The project's checks::

    base, 0.943 ns   CHECKS PASS  flat setup +78 ps, hold +8.1 (FF); insertion 230 ps, skew 45 ps over 9,397 sinks;
                     idle 5.7% (2.227 of 39.230 mW); SLVT 9.6% of 54,668 cells; 12 chains, 9,944 flops;
                     spares: 16 groups, 224 cells, 208 free
    B, 0.943 ns      CHECKS PASS  flat setup +56 ps, hold +7.5 (FF); 9,399 sinks; idle 5.7%; chain 10 longer by 2;
                     spares as the base's
    C, 0.943 ns      CHECKS PASS  flat setup +56 ps, hold +7.5 (FF); chains as stepping B's; spares as stepping B's,
                     3 used
    base, 0.889 ns   CHECKS PASS  flat setup +24 ps; idle 5.5% (2.273 of 41.547 mW)
    B, 0.889 ns      CHECKS PASS  flat setup +2.0 ps; idle 5.5% (2.279 of 41.557 mW)
    C, 0.889 ns      CHECKS PASS  flat setup +2.0 ps; idle 5.5%
    every level      widest channel 11.95 um; X check on RTL, synthesis and final netlists; scan chains shift
    metal-only       PASS: same 51238 instances, masks changed: M1 M2 M3 M4 V1 V2 V3
    equivalence      steppings B and C proved equal to their patched RTL (make equiv-brc_b, equiv-brc_c)
    check_place      PASS on 3_3_place_gp.odb.def and 3_place.def of brc_slice, brc_fe and brc

.. list-table:: Sign-off figures, 1.06 GHz / fast grade
   :header-rows: 1

   * - Figure
     - brc_slice
     - brc_fe
     - brc
     - brc_b
     - brc_c
   * - setup slack, func at SS (ps)
     - +24.4 / +13.4
     - +31.6 / +20.6
     - +104.6 / +50.6
     - +74.1 / +20.1
     - +74.1 / +20.1
   * - hold slack, worst corner (ps)
     - +6.0
     - +5.5
     - +7.9
     - +7.7
     - +7.7
   * - power (mW)
     - 14.20 / 14.64
     - 11.70 / 12.16
     - 70.69 / 72.99
     - 70.70 / 73.00
     - 70.70 / 73.00
   * - static drop (%)
     - 0.42 / 0.44
     - 0.55 / 0.57
     - 1.52 / 1.57
     - 1.52 / 1.57
     - 1.52 / 1.57
   * - placed cells
     - 8,909
     - 9,651
     - 9,381
     - 9,440
     - 9,440
   * - ECO cells
     -
     -
     -
     - 94
     - 0

``make`` in the same clone, fast-forwarded to commit 44297a3 (documents and
records only, so no layout stage ran again), then built the hand-off views
of the three revisions (run views-5): ``build/views/base`` 74 files,
``build/views/b`` 75 and ``build/views/c`` 74, each with its base and fast
folders, in 87 s; the pin order is unchanged. The layout pictures in
``doc/figures`` were drawn from the same clone.

``.ci/run`` passed from a clean clone of commit 9f7ce76 with an empty HOME
in 602 s, at low priority beside this run (run ci-6).
