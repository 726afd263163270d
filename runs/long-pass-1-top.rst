long-pass-1-top: first pass of the long-delay top
=================================================

The first pass of brc_long ran the whole top flow at 0.889 ns on the frozen
outline (270.000 x 131.220 um, brc_long-channels-1): synthesis, the scan
swap after the floorplan, placement with the spare groups, the root gates and
the stitched chains 10 and 11, the clock tree, routing, filler and the GDS
merged with the partitions' own (``make final-brc_long``). It took the front
end's final views from the first pass of brc_fe_long (long-pass-1-fe) and the
release 1.3 slice's final views and GDS as they are. The flow took under a
minute on four threads, and its reports came out clean: no overflow, no
router violation, and in its final report setup +57.8 ps at SS and hold
+9.4 ps at FF.

The whole sign-off of both grades then ran on that layout
(``signoff run signoff/brc_long.toml -j 4 --out build/so/brc_long``, and
``brc_long_fast`` into build/so/brc_long_fast), with the front end's own two
runs and the slice's release runs copied beside them. At the base grade every
check of the layout, timing and function passed, and two failed::

    PASS  slack        36 of 36 items passed, 174 s
    PASS  ir           2 of 2 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1346 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail brc_fe_long: build/so/brc_fe_long/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for brc_long: run once with --record, and commit it
    SIGNOFF FAIL brc_long (not signed off): 28 passed; failed: levels, record

Both are bookkeeping. The front end's own run fails only its record check,
for the same reason, so the top's levels check fails with it: the front end
runs copied here are its first ones, made without --record, and the top's
runs were not recorded either, since a first pass is not the layout to record. Of the
30 mutants, 29 were caught (the bar is 26). The survivor inverts the write
clock of band B's delay SRAM inside the front end::

    note: survivor 18 (all): .../src_long/rtl/brc_delay_ram.sv:12: u_fe.u_delay_a.u_ram.clk inverted at pin wclk of u_fe.u_delay_b.u_ram.u_macro

The fast grade gave the same verdict on the same two checks, with every
other check passing::

    PASS  slack        36 of 36 items passed, 85 s
    PASS  drc          3 of 3 items passed, 1272 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail brc_fe_long: build/so/brc_fe_long_fast/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL brc_long_fast (not signed off): 28 passed; failed: levels, record

A first start of the fast run was stopped from outside during its drc check
and was started again from the beginning; the figures are the second run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - brc_long (0.943 ns)
     - brc_long_fast (0.889 ns)
     - Limit
   * - Setup slack, func, SS
     - +120.6 ps
     - +66.6 ps
     - 0
   * - Hold slack, FF
     - +8.9 ps
     - +8.9 ps
     - 0
   * - Static drop, worse rail
     - 1.60%
     - 1.65%
     - 2.2%
   * - Workload power
     - 71.65 mW
     - 73.98 mW
     -
   * - Router violations, DRC
     - 0, 0
     - 0, 0
     - 0
   * - Top's own cells, spares and ties
     - 10,193 + 208 + 16 = 10,417
     - the same layout
     - 19,400
   * - Latency, samples a cycle
     - 15, 8
     - 15, 8
     - 17, 8

The top places 10,193 cells of its own, about 700 above the plan's 9,500.
Synthesis already gives 6,658 cells against the base top's 5,751: the
128-entry run and resync delay with its read multiplexer, the wider delay
fields and stepping C's logic. The spares are the base's 16 groups of 13
cells and a tie each, found by the same script. SLVT is 5.1% of the top's
cells. Over all levels the core clock has 250.7 ps of insertion and 52.1 ps
of skew at SS (``make clocks-brc_long LONG_STAGE=6_final``).

The window bus to slices 1 and 3 keeps within the top's wire budget: on the
first placement its longest top delay was 194.3 ps on ``win_valid`` to slice
3 and 140.7 ps to slice 1, against 444.5 ps (``make window-budget-brc_long``).
The placement check passes after global and after detailed placement
(``make check-place-brc_long``).

Not run here: the project's own checks of the derivative (flat timing, scan
shift, the four-state check, idle share, SLVT and spares), which are set up
for it elsewhere, and the deck's 302 other windows of the die. The front end
was not yet signed off when this ran, and a later front end layout moves the
top's views, so its figures are those of this pair of layouts.
