signoff-2: the whole sign-off of release 1.3's layouts in the working build
===========================================================================

``make signoff SIGNOFF_OPTIONS=--record`` in the working build, at commit
ce127fb with the spare check's loop taken as the flow takes it: the base
with its spares, stepping B rerun on it, stepping C on stepping B, the ten
configurations and the project's checks on the three revisions at both
grades. It took 70 minutes: the partitions' four runs side by side in 13,
the four tops of the base and stepping B in 33, stepping C's pair in 16, the
checks in the rest. The partitions' figures in ``runs/signoff.csv`` did not
move (their layouts are release 1.2's); the tops' were written anew.

Eight configurations gave SIGNOFF PASS. ``brc_c`` and ``brc_c_fast`` failed
one item of the routing check::

    FAIL  routing      5 of 6 items passed, 181 s
            fail rules/Min_Area/M3: 1 in .../so/brc_c/routing/violations.txt: eco_net_2 at 158.733 61.335 um

The routing step of the metal change had kept an old via of
``wrap_boundary``'s net for the branch's anchor on M3, and then landed the
branch on M2, so the via's M3 pad stood alone. The step now lands each branch
where the cut's anchor is (commit 836705a). On the mended layout, whose
base and stepping B are unchanged, both configurations were run whole again
with ``--record``: SIGNOFF PASS, 30 items passed each, no cell added, moved,
removed or resized (``eco_cells`` 0), setup +74.1 and +20.1 ps, hold
+7.7 ps.

The project's checks (make's own list, run after the tops) passed on every
revision at both grades. Flat across the hierarchy, the worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS, 0.943 / 0.889 ns
     - Hold at FF / TT / SS
   * - base
     - +77.6 / +23.6
     - +8.1 / +12.0 / +21.0
   * - stepping B
     - +56.0 / +2.0
     - +7.5 / +11.5 / +18.1
   * - stepping C
     - +56.0 / +2.0
     - +7.5 / +11.5 / +18.1

The clock tree check reads 230 ps of insertion and 45 ps of skew over 9,397
sinks (9,399 in steppings B and C), the idle check 5.7% and 5.5%, the SLVT
check 9.6% of 54,668 cells (54,727 with stepping B's cells), and every
chain shifts (12 of 12 at the top; stepping B's chain 10 longer by its two
flops, stepping C's chains as stepping B's). The spare check passed on all
three, with 3 spares used in stepping C, and the metal-only comparison
passed; both steppings were proved equal to their RTL. ``make
hold-correlation`` on the same runs exits 0 (run hold-correlation-3).

Stepping C's flat slack at 0.889 ns is stepping B's, path for path: the change
takes nothing from stepping B's late path (SC-1), which keeps +2.0 ps in the
flat check and +20.1 ps in sign-off.
