release-2: release 1.0, both revisions signed off from an empty build
=====================================================================

The first release run (release-1) passed every sign-off run but failed the
top's placement check. Two faults of the project lay behind it, and both
were mended before this run:

- ``flow/brc/floorplan.tcl`` placed slices 1 and 3 against the rows' east
  edge, and the placer snapped them up to their pins' tracks, 24 nm past the
  core that the die and its 1.08 um margin give. They now step back until
  they end inside it: x 140.976 um, and 11.95 um between the slices.
- ``flow/check_place.tcl`` counted the reset synchronizers' first stages as
  unconstrained ends. Their only inputs, ``rst_n`` and ``ring_rst_n``, are
  bounded by a maximum delay with no hold check, as sign-off asks. An end
  that only such an input reaches is now left out. On the layout of commit
  dcf369b the check still fails, with the 1,408 scan enable pins behind the
  old false path and both slices outside the core.

The re-placed top moved the ECO's start, so the frozen table of stepping B
was taken again from the ECO's cell report (brc_b-eco2), and whole runs of
brc and brc_b in the working build (signoff-3) recorded the moved figures.
Stepping B now adds 95 cells against 102 before.

``make signoff`` then ran in a fresh clone of commit 9896668 with an empty
build folder at 7 threads, as in release-1. The recorded figures of commit
bc05bf5 were taken into the clone while its brc_fe run was going, before the
top's runs, whose record checks compare against them; no other file changed
during the run. The whole run took 93 minutes, and ended "signed off: brc_slice brc_fe brc brc_b check-place-brc_slice check-place-brc_fe check-place-brc check-brc_slice check-brc_fe checks checks-b".

The sign-off command's verdicts::

    SIGNOFF PASS brc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check reads N/A in a clone outside the project's workspace and
passed in the working checkout. Every record check passed.

The project's checks::

    base        CHECKS PASS (0 of 13 failed)   flat setup +25 ps, hold +13 ps; insertion 227 ps, skew 23 ps
                over 9,382 sinks; idle 5.8%; SLVT 6.7% of 58,526 cells; utilization 54.5% / 54.2%;
                widest channel 11.95 um; X check on RTL, synthesis and final netlists; 12 chains, 9,928 flops
    stepping B  CHECKS PASS (0 of 13 failed)   flat setup +5 ps, hold +13 ps; insertion 227 ps, skew 23 ps
                over 9,384 sinks; idle 5.8%; SLVT 6.8% of 58,588 cells; 12 chains, 9,930 flops, chain 10
                longer by 2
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
     - +15.4
     - +5.4
     - +118.1
     - +17.7
   * - hold slack, worst corner (ps)
     - +7.5
     - +9.4
     - +12.6
     - +12.7
   * - setup slack, shift at SS (ns)
     - +1.59
     - +1.31
     - +3.93
     - +3.93
   * - clock latency / skew of the level's own registers (ps)
     - 108 / 9
     - 125 / 6
     - 223 / 8
     - 223 / 8
   * - port-register spread (ps)
     - 4.4
     - 3.1
     - 4.4
     - 4.5
   * - static drop, worst rail (%)
     - 0.41 (limit 0.8)
     - 0.73 (limit 0.8)
     - 2.11 (limit 2.2)
     - 2.11 (limit 2.2)
   * - power at the workload (mW)
     - 14.26
     - 11.64
     - 70.98
     - 70.99
   * - placed cells
     - 9,557
     - 10,814
     - 9,484
     - 9,546
   * - die (um2), goal
     - 5,008.1, at most 5,010
     - 3,865.8, at most 3,870
     - 36,668.7, at most 36,700
     - 36,668.7, at most 36,700
   * - utilization, final (%)
     - 56.6
     - 57.8
     - 71.2 (partitions included)
     - 71.2 (partitions included)

Stepping B's frozen check passed with its two new flops and 33 removed
gates as the only exceptions, and its goal on cells added and moved read 95
against 200. The equivalence and RTL checks proved the ECO's netlist equal
to the patched RTL's synthesis and to the patched RTL.

Power, drop and every path through an SRAM rest on a typical-only SRAM model
and are estimates. Not run: ``signoff run --release``; the project has no
pending row, extra bench or fault, so nothing stands open. The DRC deck reads
a sample of each die's 10 um windows, as on every ASAP7 block.
