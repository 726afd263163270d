long-pass-1: first full pass of the long-delay derivative
=========================================================

The derivative's two new levels went from RTL to GDS at 0.889 ns in the
working build, on the outline frozen by runs brc_fe_long-floorplan-1 and
brc_long-channels-1: ``make layout-long`` (``final-brc_fe_long``, then
``final-brc_long`` on the front end's final views and release 1.3's slice
views and GDS). Both levels reach GDS in under a minute each. Their final
DEFs are byte for byte those of the front end's and the top's own first
passes (runs long-pass-1-fe and brc_long-channels-1), and a clean clone of
commit 64e0bd9 built them again with the default thread counts, again byte
for byte::

    e40b3669...afed161  brc_fe_long/results/asap7/brc_fe_long/base/6_final.def
    ce8ba0d5...e3bd9f   brc_long/results/asap7/brc_long/base/6_final.def

A whole ``signoff run`` of each of the four new configurations followed
(``-j 3`` for the front end, ``-j 4`` for the top, each with ``--record``,
which wrote their rows of ``runs/signoff.csv``), the front end's two first,
since the top's levels check reads them, and the slice's release runs beside
them. Every run passed::

    SIGNOFF PASS brc_fe_long: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS brc_fe_long_fast: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS brc_long: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS brc_long_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Then the project's checks on the derivative at both grades (``make
checks-long checks-long-fast``), after ``make check-place-brc_fe_long``,
which writes the placed DEF that the utilization check reads. The first
attempt failed three of fifteen: the utilization check could not run without
that DEF, and both pin checks had no result, because their targets had not
joined the list of ``make checks-long`` (fixed in the check's make file,
after which both ran). The second attempt passed fifteen of fifteen at each
grade::

    flat_timing              PASS  setup WNS 0.073 ns (func/SS, TNS 0.000), hold WNS 0.008 ns (func/FF, TNS 0.000)
    clock_tree               PASS  clk insertion 234 ps (limit 595), skew 43 ps (limit 100) over 9665 sinks
    utilization_brc_fe_long  PASS  utilization 54.3% (target 54%, held to 52 to 56%)
    channels_brc_long        PASS  widest channel 11.95 um between u_slice2 and u_slice3 (limit 12), narrowest 7.29 um
    slvt_share               PASS  SLVT 10.0% of 56378 cells over all levels (limit 28%)
    idle_power               PASS  idle standard-cell power 6.4% of full load (limit 15%), 2.562 against 40.110 mW at the slow corner
    scan_brc_long            PASS  12 of 12 chains shift, 10214 of 10214 scan flops on them
    spare_inventory          PASS  16 groups, 224 spare cells, 208 free, 0 used; loop group 0.31 um from the loop's centre
    pin_sides_brc_long       PASS  340 signal pins on the reference's edges, in its order and on its layers
    CHECKS PASS (0 of 15 failed)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz (0.943 ns)
     - Fast grade (0.889 ns)
     - Limit
   * - Setup at SS: front end, top
     - +40.2, +120.6 ps
     - +19.8, +66.6 ps
     - 0
   * - Setup at SS, flat across the hierarchy
     - +73.4 ps
     - +19.4 ps
     - 0
   * - Hold: front end, top; flat at FF, TT, SS
     - +8.4, +8.9 ps; +8.4, +14.2, +22.1 ps
     - the same
     - 0
   * - Insertion and skew over all levels, SS
     - 234 and 43 ps over 9,665 sinks
     - the same tree
     - 595, 100 ps
   * - Static drop: front end, top
     - 0.39%, 1.60%
     - 0.41%, 1.65%
     - 0.8%, 2.2%
   * - Workload power at the top
     - 71.65 mW
     - 73.98 mW
     -
   * - Idle standard-cell power
     - 6.4% (2.562 of 40.110 mW)
     - 6.2% (2.620 of 42.477 mW)
     - 15%
   * - SLVT: top, front end, slice, all
     - 5.1%, 25.0%, 7.1%, 10.0%
     - the same layout
     - 28%
   * - Cells: front end; top of its own and spares
     - 10,325; 10,193 + 224
     - the same layout
     - 20,000; 19,400
   * - Front end utilization as placed
     - 54.3%
     - the same layout
     - 54%
   * - Die: front end, top
     - 115.824 x 36.180 um (4,190.5 um2); 270.000 x 131.220 um
       (35,429.4 um2, 2.06:1)
     - the same layout
     - top about 2:1
   * - Latency at zero band delay, samples a cycle
     - 15, 8.000
     - 15, 8.000
     - 17, 8
   * - Coverage, mutants (all; control): front end, top
     - 100%; 29 of 30, 19 of 20; 29 of 30, 20 of 20
     - the same runs' bench
     - 90%; 26 of 30, 14 of 20

The top's own first pass (run long-pass-1-top) ran the same two sign-off
runs on the same layout before the front end's runs had been recorded, and
failed only its levels and record checks, with the same timing, drop and
power. Its clock figures from the flow's own script (``make
clocks-brc_long``), 250.7 ps of insertion and 52.1 ps of skew, read higher
than the project's check on sign-off's netlists and parasitics (234 and 43
ps); the two were not reconciled, and both are well within the limits.

The whole derivative places 56,378 cells (four slices of 8,909, the front
end's 10,325 and the top's 10,417), with 18 SRAMs.

Failing and open, by class
--------------------------

No sign-off check and no project check fails on this pass. What stays open:

- Record. The four runs wrote ``runs/signoff.csv`` with ``--record`` and
  did not compare against it. Run signoff-3 later compared, and passed.
- DRC coverage. Each top run draws 76 of the die's 378 windows, as on the
  base's tops (runs drc-cover-2, drc-cover-3); no seeded run was made on
  ``brc_long``. The front end's runs draw its whole die.
- Port budgets. Four input groups arrive less than the 15 ps guard after
  their minimum budgets: the front end's band inputs (5.8 ps) and control
  inputs (8.6 ps), the slice's window inputs (6.2 ps) and write bus (14.6
  ps), all at FF (run long-port-budgets-1). The front end still has the base
  front end's budgets, and the slice's cannot move.
- Size. The top places 10,193 cells of its own, about 700 over the plan's
  estimate of 9,500, because synthesis already gives 6,658 against the base
  top's 5,751. The front end places 9,654, near its estimate of 10,000.
  Both stay within their ceilings.
- Survivors. One mutant survives at each level (the delay SRAM's write clock
  inverted) and one control mutant in the front end (band B's write pointer
  resetting to 2); no stimulus at the ports can tell them apart (run
  bench-long-1).
- The die-area goal on the frozen outline is not yet among the locked
  limits.

Not run on the derivative: ``make hold-correlation`` and ``make
slack-groups``, the hand-off views (``make``) and the equivalence of the
top's final netlist by the project's own target; sign-off's ``equiv`` and
``rtl`` checks passed on both levels.
