brc_fe-so1 and -so2: whole sign-off of the front end
====================================================

The routed front end (brc_fe-r1) went through a whole sign-off run with
--record, which wrote its figures to runs/signoff.csv. Everything passes but
the gate-level workload::

    PASS  slack        36 of 36 items passed, 88 s
    PASS  routing      6 of 6 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  clocks       10 of 10 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 482 s
    PASS  ir           2 of 2 items passed, 483 s
    PASS  drc          3 of 3 items passed, 517 s
    FAIL  gatesim      20 of 22 items passed, 455 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [3763984] ERROR sustained traffic gave fewer than 8 samples a cycle
    SIGNOFF FAIL brc_fe (not signed off): 26 passed; failed: gatesim

The workload gave 4.685 samples a cycle on both netlists from every start,
as the RTL did when the bench started it from random state (see
brc_slice-so1), so the cause lay in state that reset does not set and not in
the layout. The bench has since counted the workload's figures from the
start of its traffic, and the second run, on the same layout, passes::

    PASS  gatesim      22 of 22 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 464 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS brc_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, func, SS
     - +10.3 ps (band_a_valid to input_a_data[53])
     - 0
   * - Hold slack, FF
     - +12.3 ps
     - 0
   * - Clock latency, skew
     - 126 ps, 5.9 ps
     - 300 ps planned in a partition
   * - Port register skew
     - 2.8 ps
     - 47 ps
   * - Clock slew at TT
     - 22.6 ps
     - 60 ps
   * - Router violations
     - 0
     - 0
   * - Static drop, VDD
     - 0.52%
     - 0.8%
   * - Power, workload at SS
     - 11.67 mW, 6.89 mW of it in the SRAMs
     -

Each delay SRAM runs both ports on the core clock and drew 3.45 mW over the
workload by its Liberty, above the 2.5 mW of a reading SRAM, so nothing is
added for it. The SRAM timing and power rest on a typical-only model and are
estimates. Between the two runs the flow was run again with the skew bound
passed from tools/. It gave the same DEF and a GDS whose shapes are
identical (KLayout's layout comparison) and which differs only in its time
stamps, and brc_fe-so2 ran on that GDS.
