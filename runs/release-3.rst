release-3: release 1.1, both revisions signed off from an empty build
=====================================================================

Release 1.1 recovers the partitions' hold buffers (runs hold-correlation-1,
port-budgets-1 and hold-buffers-2) and keeps the RTL, the testbench, the
outlines, the pins and the pin order of release 1.0. Before this run, whole
sign-off runs of all four configurations on the working build (signoff-4)
recorded the moved figures in ``runs/signoff.csv``, and the project's checks
and every placement and floorplan check passed there (checks-4).

``make signoff`` then ran in a fresh clone of commit 862a32b with an empty
build folder at 7 threads. No file was copied in while it ran, and the
clone's working tree was unchanged at its end, the regenerated frozen table
of stepping B included. The final DEFs of all four layouts are byte for byte
those of the working build. The run took 82 minutes and ended
"signed off: brc_slice brc_fe brc brc_b check-place-brc_slice check-place-brc_fe check-place-brc check-brc_slice check-brc_fe checks checks-b".

The sign-off command's verdicts::

    SIGNOFF PASS brc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every record check passed. The lock check reads N/A in the release clone,
which stands outside the project's workspace. The release bars, ``signoff
run --release``, ran on the same build: those of brc_slice and brc_fe in the
release clone, and those of all four configurations in a second clone of the
same commit inside the workspace, where the lock check applies::

    release clone   SIGNOFF PASS brc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release clone   SIGNOFF PASS brc_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    second clone    SIGNOFF PASS brc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    second clone    SIGNOFF PASS brc_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    second clone    SIGNOFF PASS brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    second clone    SIGNOFF PASS brc_b: 31 passed; not applicable: antenna, rebuilt, faults

``make`` then built the hand-off views of both revisions in the release
clone from that build in 1 min 22 s (``build/views/base`` and
``build/views/b``, 43 files each, commit 862a32b6090d); every layout stage
was skipped by its stamp, and the pin order table came out unchanged.

The project's checks::

    base        CHECKS PASS (0 of 13 failed)   flat setup +39 ps, hold +6.0 ps (FF), +11.3 (TT), +21.1 (SS);
                insertion 227 ps, skew 46 ps over 9,382 sinks; idle 5.7%; SLVT 6.5% of 54,827 cells;
                utilization 54.5% / 54.2% as placed; widest channel 11.95 um; X check on RTL, synthesis
                and final netlists; 12 chains, 9,928 flops
    stepping B  CHECKS PASS (0 of 13 failed)   flat setup +26 ps, hold +6.0 ps (FF), +11.3 (TT), +18.1 (SS);
                insertion 227 ps, skew 46 ps over 9,384 sinks; idle 5.7%; SLVT 6.5% of 54,883 cells;
                12 chains, 9,930 flops
    check_place: PASS 3_3_place_gp.odb.def and 3_place.def of brc_slice, brc_fe and brc
    check-brc_slice, check-brc_fe (floorplan and scan of the placed partitions): pass

.. list-table::
   :header-rows: 1

   * - Figure
     - brc_slice
     - brc_fe
     - brc
     - brc_b
   * - setup slack, func at SS (ps)
     - +28.2 (+15.4)
     - +35.3 (+5.4)
     - +133.8 (+118.1)
     - +40.0 (+17.7)
   * - hold slack, worst corner (ps)
     - +7.8 (+7.5)
     - +6.0 (+9.4)
     - +8.8 (+12.6)
     - +7.4 (+12.7)
   * - setup slack, shift at SS (ns)
     - +1.60
     - +1.42
     - +3.93
     - +3.93
   * - clock latency / skew of the level's own registers (ps)
     - 110 / 7
     - 125 / 9
     - 207 / 12
     - 207 / 11
   * - port-register spread (ps)
     - 3.6
     - 4.7
     - 7.6
     - 7.7
   * - static drop, worst rail (%)
     - 0.41 (limit 0.8)
     - 0.59 (limit 0.8)
     - 2.09 (limit 2.2)
     - 2.09 (limit 2.2)
   * - power at the workload (mW)
     - 14.16 (14.26)
     - 11.64 (11.64)
     - 70.58 (70.98)
     - 70.59 (70.99)
   * - hold buffers, final layout
     - 341 (930)
     - 311 (1,400)
     - 225 (363)
     - 225 and the ECO's
   * - placed cells
     - 8,955 (9,557)
     - 9,648 (10,814)
     - 9,359 (9,484)
     - 9,415 (9,546)
   * - die (um2), goal
     - 5,008.1, at most 5,010
     - 3,865.8, at most 3,870
     - 36,668.7, at most 36,700
     - 36,668.7, at most 36,700
   * - utilization, final (%)
     - 55.4 (56.6)
     - 55.3 (57.8)
     - 
     - 

Release 1.0's figures (run release-2) are in parentheses where they moved.
The worst hold of any level in sign-off is the front end's, a scan link
from an SLVT flop to its neighbour on another leaf with no buffer, from
``so/brc_fe/timing/func/FF/hold.rpt`` (ns)::

    0.0695 ^ win_a[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.0964 v win_a[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    0.0966 v win_a[35]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
    0.0828 ^ win_a[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    0.0080    0.0908   clock uncertainty
   -0.0078    0.0830   clock reconvergence pessimism
    0.0076    0.0906   library hold time
              0.0060   slack (MET)

Stepping B's frozen check passed with its two new flops and the 33 removed
gates that ``flow/eco/frozen.py`` took from the ECO's cell report as the
only exceptions, and its goal on cells added and moved read 89 against 200.
The equivalence and RTL checks proved the ECO's netlist equal to the
patched RTL's synthesis and to the patched RTL.

``make eco-brc_b`` now writes the frozen table with ``flow/eco/frozen.py``
from the ECO's cell report, and checks the report against the edit stage's
main report. On release 1.0's build it gave the same 35 names as the table
taken by hand, and the frozen check passed on it. It stops with a message
and writes nothing on a bad report; we tried a cell report cut to its first
90 lines ("lists 13 removed gates, ... 5_1_edit.rpt 33"), one cut in the
middle of a line, one without its swept gates, one with a short line, and a
missing report. On the rebuilt base it named 33 gates, three of them under
new names (``rebuffer1437``, ``rebuffer1439`` and ``rebuffer2931`` in place
of ``load_slew4830``, ``rebuffer1996`` and ``rebuffer1999``).

Power, drop and every path through an SRAM rest on a typical-only SRAM model
and are estimates. The project has no pending row, extra bench or fault, so
the release bars judge the same checks as a whole run. The DRC deck reads a
sample of each die's 10 um windows, as on every ASAP7 block.
