long-pass-1-fe: first full pass and sign-off of the long-delay front end
========================================================================

The long-delay front end went from its synthesized netlist to GDS in one
pass of the project's flow at 0.889 ns (``make final-brc_fe_long``), on the
outline frozen in brc_fe_long-floorplan-1: die 115.824 x 36.180 um, the SRAM
pair upright on the north edge of a 34.02 um core. The settings are the base
front end's (scan, repair at placement, 10 ps hold margin, SLVT budget of
25% after global routing, 10% held back on M4 to M6). Nothing was tuned for
this pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup at SS (ps)
     - Hold (ps)
     - Other figures
   * - placement
     - 9,654
     - +26.3
     - -11.6 (before hold repair)
     - 54.3% utilization, 27.7% SLVT
   * - global route
     - 10,325
     - +10.4
     -
     - no overflow, 32 of 468 hold buffers trimmed, 205 cells back to LVT (25.0%)
   * - final
     - 10,325
     - +12.6
     - +8.8 at SS, +9.9 at FF
     - detailed route with no violation

The placed netlist with its two scan chains (991 and 990 flops) is
equivalent to the derivative's RTL (``make equiv-place-brc_fe_long``, exit
0). The placement check and the floorplan and scan check pass
(``make check-place-brc_fe_long check-brc_fe_long``): 54.2% utilization,
both SRAMs upright on the north edge with 25.0 and 70.5 um free in front of
their pin edges, no cell in a halo, 604 pins on their sides, every flop on
a chain.

Sign-off
--------

One whole run of each grade on the final layout
(``signoff run signoff/brc_fe_long.toml -j 4 --out build/so/brc_fe_long``
and the same for ``brc_fe_long_fast``) passed every check but one::

    PASS  slack        36 of 36 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 116 s
    PASS  clocks       10 of 10 items passed, 306 s
    PASS  ir           2 of 2 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 421 s
    PASS  mutants      2 of 2 items passed, 432 s
    PASS  drc          3 of 3 items passed, 437 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for brc_fe_long_fast: run once with --record, and commit it
    SIGNOFF FAIL brc_fe_long_fast (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The only failure is of the record class: a new configuration has no figures
in runs/signoff.csv yet. Both grades were then run again with ``--record``
on the same layout, into the same folders, and both gave
``SIGNOFF PASS`` (27 passed, the record not applicable in a recording run).
The rows that they wrote are committed beside this record, so the next run
is held to them.

The worst setup path at the fast grade is the band B gain multiplier
(stage 3), from ``u_correct_b.g_sample[6].difference[2]`` to
``product_high[10]``, at +19.8 ps. The worst hold end is the reset input
register, from ``rst_n`` at +8.4 ps, and the configuration port's
``cfg_data[9]`` comes next.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``brc_fe_long`` (0.943 ns)
     - ``brc_fe_long_fast`` (0.889 ns)
     - Limit
   * - setup slack, SS / TT / FF (ps)
     - +40.2 / +68.6 / +82.5
     - +19.8 / +57.6 / +71.5
     - 0
   * - hold slack, SS / TT / FF (ps)
     - +8.4 / +8.4 / +9.5
     - +8.4 / +8.4 / +9.5
     - 0
   * - cells as placed
     - 10,325
     - 10,325
     - 20,000
   * - SLVT share
     - 25.0% (2,581 cells)
     - 25.0%
     - 28%
   * - utilization as placed
     - 54.3%
     - 54.3%
     - 54% (52 to 56%)
   * - static drop
     - 0.39%
     - 0.41%
     - 0.8%
   * - clock insertion, skew (ps)
     - 127, 7.8
     - 127, 7.8
     - 595, 100
   * - power over the workload
     - 12.36 mW
     - 12.84 mW
     -

The SLVT share and the utilization as placed come from the project's own
scripts (``slvt_share.py`` on the final netlist, ``floorplan.py
utilization`` on the placed DEF), run on this level alone, since the
derivative's checks take the top with them. Paths through the delay SRAMs,
power and drop rest on the SRAMs' typical-only views and are estimates. The
DRC deck ran on 36 of the die's 48 windows, and 13,349 markers in the 11
rules that stock blocks break too were not judged.

Not run here: the long-delay top, so flat timing across the hierarchy, the
top's port arrivals into this level and the derivative's project checks
(``make checks-long``). The port budgets are still the base front end's,
which were set from the base top's arrivals. They must be checked against
the long-delay top's own arrivals once it is routed.
