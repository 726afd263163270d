reset-crossing-tests-1: testbench cases for the core-reset crossing
====================================================================

Commit 7f3eab0 changed the crossing of the core reset and of the commit and
swap handshakes to the ring. The testbench had no case that placed a core
reset against ring_clk finely enough to show the four faults that the
change repairs, so this run adds a test, ``reset_crossing``, and runs it in
every revision against the RTL before and after that commit. The test is
written from the behaviour at the ports, without reading the RTL.

Test
----

Every case is a sweep of trials. Each trial waits for the ring_clk edge
that places the core reset at the trial's phase, checks its own outcome and
ends once the core is idle with no request outstanding. Cycle a is the core
cycle of the ring_clk edge that executes the first flit, and z the first
core cycle after a core reset, as in *Jetty-BRC interface*.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Case
     - Stimulus and sweep
     - Checked
   * - 1
     - BANK to bank 1 served while idle, rst_n low over four clk edges
       from cycle a + 8 to a + 11, run high in cycles z to z + 2, BANK to
       bank 0 sent at every ring_clk edge until one executes; the edge in
       cycle a at six phases across the clk period (24 trials). Steppings
       B, C and the derivative add two core resets 9 to 12 cycles apart
       with run high and a swap waiting (4 trials)
     - the write executes, and bank 0 is active once the core is idle
   * - 2
     - every held word off its reset value, COMMIT with the core idle, the
       ring reset from the next edge, then rst_n low over 4, 5 or 6 clk
       edges starting at six phases of the ring_clk period, the ring reset
       ending two edges after the core leaves reset (18 trials)
     - no request and bank 0 once the node is out of reset, no copy once
       idle, and the outputs of the reset configuration after the sweep
   * - 3
     - STATUS read at every ring_clk edge, rst_n low over four clk edges,
       its start moved across one ring_clk period in 24 steps, then a BANK
       and a COMMIT write each with a read behind it (24 trials)
     - some read within three ring_clk cycles gives CORE_RESET 1
   * - 4
     - rst_n low over 4 to 7 clk edges, a ring_clk edge j inside cycle z at
       least a quarter period clear of its edges, a STATUS read or a COMMIT
       at edge j + 2 (8 trials)
     - the read gives BUSY or CORE_RESET, the COMMIT is refused
   * - 5
     - B, C and the derivative: INC 0, MODULUS 0x8000000, BANK to bank 1
       waiting with run high, run low, then both resets as in case 2 at 3
       lengths and 3 phases (9 trials)
     - no request after the resets, bank 0 once idle
   * - 6
     - the core running on the reset configuration, with traffic; the ring
       reset from one edge before a BANK write to bank 1, which executes at
       the second low edge; rst_n low over 4 or 6 clk edges from the first
       clk edge after the write, the last one before it, or just after the
       ring reset's first low edge; run high to cycle z + 11; the write's
       edge at 3 phases of the clk period (9 trials, 3 in the derivative
       with the edge anywhere in the period)
     - bank 0 at the outputs and in STATUS, no swap pending after the
       resets, bank 0 and no swap pending once idle
   * - 7
     - B, C and the derivative: a swap to bank 1 waiting as in case 5, but
       run high to cycle z + 11; a ring reset over six edges, the first a
       STATUS read; rst_n low over 4 or 6 clk edges just after its first
       low edge or just before its last, at 3 phases of the ring_clk
       period (6 trials)
     - the read shows the swap still waiting on bank 0; afterwards no swap
       pending or done and bank 0, at the outputs and in STATUS

We count "the reset taking hold" from the clk edge at which the core's
registers show it, one edge after the second low edge, as the interface's
section "Resets" puts it. Counted from the second low edge, a repaired core
would miss the three ring_clk cycles in about one phase in ten.

Across all cases, a monitor on the ring ports logs every executed flit with
its edge. It fails a trial when a STATUS read gives both BUSY and CORE_RESET
0 from three ring_clk cycles after a core reset shows until its drain is
over, when a COMMIT or BANK executes between two reads that both give
CORE_RESET 1, and when COMMIT_PENDING or SWAP_PENDING reads 1 again, after it
read 0, with no write that raises it. In case 2 a copy made after the
resets also clocks the gated SRAMs with the gates closed by the bench's
rule, which the existing gate check reports.

Sign-off allows twelve runs, and the run lists of steppings B and C and of
the derivative already hold twelve. So ``+test`` now takes names joined by
``+``, and the run ``+test=reset_core+reset_crossing`` runs both tests in one
simulation in every revision. The ring clock keeps the phase of the first
name, and the watchdog counts each test on its own. ``+case=N`` and
``+trial=K`` run one case or one trial alone.

Results
-------

Each trial was run alone (``+test=reset_crossing +case=N +trial=K``) with the
bench of its revision on the RTL of 7f3eab0's parent (a worktree of
7f3eab0^ with its own ``make eco-source``, ``-c`` and ``-long``) and on
7f3eab0, at both grades. The table gives failing trials. On the repaired RTL
every trial passes in every revision at both grades, so only the "before"
figures are listed.

.. list-table:: Failing trials on the RTL before the repair, at 0.943 / 0.889 ns
   :header-rows: 1

   * - Case
     - Base
     - Stepping B
     - Stepping C
     - Derivative
   * - 1, BANK after the reset
     - 0 / 0 of 24
     - 20 / 15 of 24
     - 20 / 15 of 24
     - 24 / 24 of 24
   * - 1, two resets in a row
     - not run
     - 4 / 4 of 4
     - 4 / 4 of 4
     - 4 / 4 of 4
   * - 2, commit
     - 11 / 10 of 18
     - 8 / 11 of 18
     - 8 / 11 of 18
     - 8 / 11 of 18
   * - 3
     - 15 / 15 of 24
     - 15 / 15 of 24
     - 15 / 15 of 24
     - 15 / 15 of 24
   * - 4
     - 8 / 8 of 8
     - 8 / 8 of 8
     - 8 / 8 of 8
     - 8 / 8 of 8
   * - 5, swap
     - not run
     - 5 / 6 of 9
     - 5 / 6 of 9
     - 5 / 6 of 9

Case 1 passes on the base before and after the repair, since the base
serves the second request at once. Some first errors from the runs before
the repair::

    STATUS 00000031 shows no swap pending while the swap of cycle 1030 waits   (B, case 1)
    STATUS 00000015 at 1121.234 ns: SWAP_PENDING 1 again with no BANK write since it read 0   (B, resets in a row)
    STATUS 00000003 after both resets, expected no request outstanding and bank 0   (case 2)
    no STATUS read in the 30 ns after a core reset of four clk edges showed at 913.295 ns gave CORE_RESET   (case 3)
    STATUS 00000000 at the second ring_clk edge after one inside the first cycle after a core reset   (case 4)

Every run of every revision's list, ``reset_core+reset_crossing`` included,
passes on the repaired RTL at 0.943 and 0.889 ns (94 runs). The combined
run takes 23,405 cycles in the base, 31,560 in steppings B and C and 38,241
in the derivative at 0.943 ns, each test under the watchdog's 40,000.

Both resets with a short core reset
-----------------------------------

A later sign-off run drew a mutant that the cases above miss: the first stage
of ``u_ring_reset_core_sync``, the core-side synchronizer of ``ring_rst_n``
added in commit f0cdf98, stuck at 1. The core then never sees the ring's reset
and does not hold its serves after a short core reset inside a ring reset. In
cases 2 and 5 the request is served only once the core is idle, after the
drain, by which time the ring has cleared it, so they pass with the mutant.
Cases 6 and 7 give the core a chance to serve right after its reset: a swap in
flight to a running core, which the base serves at once and the steppings at
the next beat, and in the steppings a swap waiting while ``run`` is high,
served at the first running beat (z + 7) unless it is held. Both check only
the ports, against what *Jetty-BRC interface* ("Resets") gives for both resets
together: bank 0, no swap pending and, in the steppings, SWAP_DONE 0.

Each trial was run alone on the current RTL, on the RTL of 7f3eab0 (a
worktree with its own ``make eco-source``, ``-c`` and ``-long``), and on a copy
of each revision's sources with that synchronizer's first stage stuck at 1,
with the current bench of the revision.

.. list-table:: Failing trials of cases 6 and 7, at 0.943 / 0.889 ns
   :header-rows: 1

   * - RTL
     - Case
     - Base
     - Stepping B
     - Stepping C
     - Derivative
   * - 7f3eab0
     - 6
     - 9 / 9 of 9
     - 9 / 9 of 9
     - 9 / 9 of 9
     - 3 / 3 of 3
   * - 7f3eab0
     - 7
     - not run
     - 6 / 6 of 6
     - 6 / 6 of 6
     - 6 / 6 of 6
   * - synchronizer stuck at 1
     - 6
     - 9 / 9 of 9
     - 9 / 9 of 9
     - 9 / 9 of 9
     - 3 / 3 of 3
   * - synchronizer stuck at 1
     - 7
     - not run
     - 6 / 6 of 6
     - 6 / 6 of 6
     - 6 / 6 of 6
   * - current (f0cdf98 and later)
     - 6 and 7
     - 0 of 9
     - 0 of 15
     - 0 of 15
     - 0 of 9

Every failing trial serves the swap after the resets. The first errors are
outputs from bank 1 a few cycles after z, then STATUS with the swap done::

    cycle 2534: sample_valid/sample_data expected 1/51fc3e9a6009ba31efc3, got 1/7d4d607a95007cf12839 (lanes 0 1 2 3 4 5 6 7, banks 00000000)   (B, case 7, 7f3eab0)
    STATUS 00000031 after both resets, a swap waiting while running, expected no swap pending or done and bank 0   (B, case 7)
    STATUS 00000011 after both resets, a swap in flight, expected no swap pending and bank 0   (base, case 6)

The bench of c8ca587 passes ``reset_core+reset_crossing`` on the stuck copy of
the base and of stepping B at both grades, and the current bench fails it in
every revision at both grades.

In stepping B's bench the swap model learnt one thing for case 6. The BANK
write comes back from the ring about 16 cycles after it executes, by which
time the model, which runs 11 cycles behind, has passed the core reset, so a
swap cleared from a cycle on was taken up afterwards and predicted served. The
model now also counts a swap as cleared by the core cycle in which its write
executed. Without that, a trial of case 6 failed on the current RTL of
stepping B, with outputs expected from bank 1.

The new checks were seen to fail once on a spoiled bench, none committed: a
BANK write sent at the third ring_clk edge with ``ring_rst_n`` low gives "BANK
at the second ring_clk edge with ring_rst_n low not executed", and case 7 with
MODULUS 0, so that the swap is served before the resets, gives "expected the
swap still waiting". That read executes eight ring_clk edges after the write,
because a swap served at once still reads SWAP_PENDING 1 up to the fifth edge
after its serve.

With cases 6 and 7, ``reset_crossing`` alone takes 19,708, 29,316 and 34,438
cycles at 0.943 ns in the base, in steppings B and C, and in the derivative,
and 21,389, 30,905 and 38,262 at 0.889 ns, under the watchdog's 40,000. The
derivative's drain of 142 cycles makes each of its trials longer, which is
why its case 6 leaves out the phase sweep. Every run of each revision's list
was run once on the current sources in the four-state simulator at both
grades: 86 of 94 pass, and the eight ``programming`` runs fail with the
unknown samples of run four-state-1, as before.

Sign-off after cases 6 and 7, ``signoff run signoff/CONFIG.toml --only
lock,design,bench,mutants -j 3``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Mutants (all, control)
     - The stuck synchronizer
   * - ``brc``
     - PASS, 15 of 15
     - 30 of 30, 20 of 20
     - mutant 107, caught by ``reset_core+reset_crossing``
   * - ``brc_b``
     - PASS, 16 of 16
     - 30 of 30, 20 of 20
     - mutant 108, caught by ``reset_core+reset_crossing``
   * - ``brc_c``
     - PASS, 16 of 16
     - 30 of 30, 20 of 20
     - mutant 109, caught by ``reset_core+reset_crossing``
   * - ``brc_long``
     - PASS, 16 of 16
     - 29 of 30, 20 of 20
     - mutant 108, caught by ``reset_core+reset_crossing``

The derivative's survivor is again the write clock of a delay SRAM. No mutant
of ``brc.sv``, ``brc_config.sv`` or ``brc_handshake.sv`` survives.

Sign-off before cases 6 and 7, ``signoff run signoff/CONFIG.toml --only lock,design,bench,mutants -j 3``,
and ``--only design,coverage`` apart:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Mutants (all, control)
     - Lines, branches
   * - ``brc``
     - PASS, 15 of 15
     - 30 of 30, 20 of 20
     - 367 of 367, 147 of 147
   * - ``brc_b``
     - PASS, 16 of 16
     - 30 of 30, 20 of 20
     - 380 of 380, 158 of 158
   * - ``brc_c``
     - PASS, 16 of 16
     - 30 of 30, 20 of 20
     - 382 of 382, 158 of 158
   * - ``brc_long``
     - PASS, 16 of 16
     - 29 of 30, 20 of 20
     - 382 of 382, 158 of 158

The derivative's survivor is the one recorded before, the write clock of a
delay SRAM. No mutant of the changed files survives. Of the drawn mutants in
``brc_config.sv`` and ``brc_handshake.sv``, the acknowledge's ``served``
term and the end of the commit copy are caught by the combined run.

Each new check was seen to fail once on a spoiled copy, none committed: BUSY
held at the copy alone gives "neither BUSY nor CORE_RESET", a BANK not
refused in reset gives "executed between two reads with CORE_RESET 1", and
COMMIT_PENDING read as COMMIT_PENDING or CORE_RESET gives "COMMIT_PENDING 1
again". A bench that looks for each flit one edge late fails on its own
timing check, and one that searches a single ring_clk edge for the trial's
phase fails on its placement check.

Not run and weak points
-----------------------

- Netlist runs (gatesim) were not run. The layouts on record were built
  from the RTL before 7f3eab0, so the new test is expected to fail on their
  netlists until the top is synthesized and laid out again.
- The partitions' run lists (``brc_fe``, ``brc_slice``, ``brc_fe_long``) are
  unchanged, and their sign-off was not run.
- In stepping B's bench the swap model takes the core out of service from
  the first cycle with rst_n low, two cycles before the registers take the
  reset. A swap served in those two cycles is predicted unserved, so two
  resets 7 or 8 cycles apart fail the model although the ports show what the
  interface gives (the swap counts as served and the second reset returns
  bank and SWAP_DONE to 0). The trials use gaps of 9 to 12 cycles.
- Each trial reaches its phase by waiting for a suitable ring_clk edge, so a
  trial run alone and the same trial in the whole sweep land on the same
  phase bin, not on the same picosecond.
- The end of CORE_RESET after a reset is not checked, as the interface gives
  no figure for it.
- The derivative's ``reset_crossing`` takes 38,262 of the watchdog's 40,000
  cycles at 0.889 ns, so there is little room for more trials there, and its
  case 6 does not sweep the phase of the write's edge.
- Case 5 reads STATUS before the resets about five ring_clk edges after the
  BANK write, where a swap served at once still reads SWAP_PENDING 1, so it
  cannot tell a waiting swap from one served early. Case 7 reads later.
- Cases 6 and 7 were run by sign-off at 0.943 ns only, and at both grades in
  the four-state simulator. Coverage and gatesim were not run after them.
