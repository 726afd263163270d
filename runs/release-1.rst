release-1: release 1.0, both revisions from an empty build
==========================================================

``make signoff`` ran in a fresh clone of commit 41284ef with an empty build
folder at 7 threads. It synthesized and laid out every level, ran the
stepping B ECO on the base top's final database, made a whole sign-off run
of brc_slice, brc_fe, brc and brc_b one after another, and then ran the
placement and floorplan checks and the project's own checks on both
revisions. The commits after 41284ef up to the one that records this run change
documents and run records only. The whole run took 91 minutes, of which the
layout took about 10 minutes.

The sign-off command's verdicts::

    SIGNOFF PASS brc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
workspace and reads N/A there. It passed in the working checkout, whose
whole runs of the same layouts (signoff-2) gave the same figures. Every
record check passed, so each run's main figures lie within 2% of
``runs/signoff.csv``.

The project's checks::

    base        CHECKS PASS (0 of 13 failed)   flat setup +25 ps, hold +10 ps; insertion 226 ps, skew 23 ps;
                idle 5.8%; SLVT 6.7% of 58,412 cells; utilization 54.5% / 54.2%; channels 12.00 um;
                X check on RTL, synthesis and final netlists; 12 chains, 9,928 scan flops
    stepping B  CHECKS PASS (0 of 13 failed)   flat setup +5 ps, hold +10 ps; insertion 226 ps, skew 23 ps;
                idle 5.9%; SLVT 6.7% of 58,481 cells; 12 chains, 9,930 scan flops, chain 10 longer by 2
    check-place-brc_slice, check-place-brc_fe, check-brc_slice, check-brc_fe   pass
    check-place-brc   FAIL, 3 faults:
      timing: There are 2 unconstrained endpoints. u_core_reset_sync.meta_q$_DFF_P_/D u_ring_reset_sync.meta_q$_DFF_P_/D
      macro u_slice1: (141.024 95.580) (268.944 134.730) lies outside the core (1.080 1.080) (268.920 134.730)
      macro u_slice3: (141.024 1.080) (268.944 40.230) lies outside the core (1.080 1.080) (268.920 134.730)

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
     - +123.2
     - +17.1
   * - hold slack, worst corner (ps)
     - +7.5
     - +9.4
     - +12.5
     - +12.4
   * - setup slack, shift at SS (ns)
     - +1.59
     - +1.31
     - +3.94
     - +3.94
   * - clock latency / skew of the level's own registers (ps)
     - 108 / 9
     - 125 / 6
     - 215 / 21
     - 216 / 20
   * - port-register spread (ps)
     - 4.4
     - 3.1
     - 17.1
     - 16.8
   * - static drop, worst rail (%)
     - 0.41 (limit 0.8)
     - 0.73 (limit 0.8)
     - 2.11 (limit 2.2)
     - 2.11 (limit 2.2)
   * - power at the workload (mW)
     - 14.26
     - 11.64
     - 71.00
     - 71.01
   * - placed cells
     - 9,557
     - 10,814
     - 9,370
     - 9,439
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
gates as the only exceptions, and its goal on cells added and moved read
102 against 200. The equivalence and RTL checks proved the ECO's netlist
equal to the patched RTL's synthesis and to the patched RTL.

The SRAMs count at no less than 2.5 mW each: the slice's by their Liberty
plus 0.5 mW each, the front end's at 3.45 mW by their Liberty. Both rest on a
typical-only SRAM model, so power, drop and every path through an SRAM are
estimates.

Not run: ``signoff run --release``. The project has no pending row, extra
bench or fault, so nothing stands open. The DRC deck reads a sample of each die's 10 um
windows, as on every ASAP7 block, so the rest of each die was not checked
by it.

The run therefore ended "not signed off: check-place-brc". The same check
fails on the layout of commit dcf369b too, with the same two macros and 1,410
unconstrained ends (every SE pin behind the old false path on scan_en, and
the two synchronizer inputs), so it had not passed on the top before either.
Both remaining faults are faults of the project, not of the design's
function:

- The two synchronizer first stages take ``rst_n`` and ``ring_rst_n``, which
  the constraints bound by ``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold``, the form that sign-off asks for and whose
  ``constrained`` check passes. The timer's own list of unconstrained ends
  counts an end with no hold check, and the check did not leave these out.
- The top's floorplan script places slices 1 and 3 against the rows' east
  edge, which the flow extends 24 nm past the core that the die and its
  1.08 um margin define, so both slices stand 24 nm outside it. Sign-off's
  macros and placement checks, which hold them to the die, pass.
