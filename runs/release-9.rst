release-9: release 1.5.1, fourteen configurations and every project check signed off
=====================================================================================

Release 1.5.1 changes how stepping B places the new gate that reads
``wrap_boundary`` (commit ed06094), and lays steppings B and C out again
by their own scripts; the base top, the derivative and the partitions keep
their layouts. ``make signoff SIGNOFF_OPTIONS=--release
LONG_SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 4ae1d33
with an empty build folder and the lock beside it, from 21:30 to 22:52
(81.5 minutes), and exited 0. Every final DEF equals the working build's
byte for byte (runs signoff-5 for steppings B and C; the base top's and
the derivative's equal release-8's), and ``make check-release-layouts``
held the slice, the front end and the derivative's front end to their
released hashes. Every figure that ``runs/signoff.csv`` records equals
this run's in all fourteen configurations.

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
run ended::

    the three revisions signed off: brc_slice brc_fe brc_slice_fast brc_fe_fast brc brc_b brc_fast
      brc_b_fast brc_c brc_c_fast check-place-brc_slice check-place-brc_fe check-place-brc
      check-brc_slice check-brc_fe checks checks-b checks-c checks-fast checks-b-fast checks-c-fast
      check-metal-only equiv-brc_b equiv-brc_c check-release-layouts
    the long-delay derivative signed off: brc_fe_long brc_fe_long_fast brc_long brc_long_fast
      check-place-brc_fe_long check-place-brc_long check-brc_fe_long checks-long checks-long-fast
      equiv-brc_fe_long equiv-brc_long

Stepping C's spare inventory, at both grades::

    spare_inventory PASS: 16 groups, 224 spare cells, 205 free, 3 used; loop group 0.43 um from
      the loop's centre

with each used spare's distance to the nearest other pin of the nets that
it joins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Pins and distances (um)
   * - ``spare_14_ao22_0``
     - A1 3.29, A2 0.65, Y 4.89 (15.3 in release-8)
   * - ``spare_14_flop_0``
     - D 2.51, QN 0.65
   * - ``spare_14_nor2_0``
     - A 0.51, B 0.51, Y 2.51

Stepping B's edit report places the gate that reads ``wrap_boundary``
(``eco_cell_12``, an OR2) 4.9 um from ``spare_14_ao22_0``, where it would
have settled 15.4 um away.

Figures that changed from release-8, all in steppings B and C:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-8
     - release-9
   * - setup slack at SS, 0.943 / 0.889 ns
     - +69.6 / +15.6 ps
     - +70.2 / +16.2 ps
   * - hold slack, worst corner
     - B and C +7.5 ps
     - B +7.1, C +6.2 ps
   * - flat hold at FF
     - B +7.9 ps, C +8 ps (rounded in that record)
     - B +8.1, C +6.5 ps
   * - cells that stepping B adds
     - 114 (15 isolation buffers)
     - 118 (16 isolation buffers)
   * - stepping B's top cells
     - 9,564
     - 9,568
   * - power at the top, 0.943 / 0.889 ns
     - B 70.79 / 73.10 mW
     - B 70.80 / 73.10 mW
   * - idle standard-cell power, 0.889 ns
     - B and C 2.319 against 41.707 mW
     - B and C 2.320 against 41.707 mW

Flat setup stays +57 / +3 ps in both steppings, clock insertion and skew
224 and 38 ps over 9,409 sinks, and the metal-only comparison finds the
same 51,323 instances with masks changed in M1 to M4 and V1 to V3 alone.
``equiv-brc_b`` and ``equiv-brc_c`` give EQUIVALENT (strict, register by
register against each stepping's synthesized netlist, which is proved
against the RTL first).
