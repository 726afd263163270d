late-sync-1: the derivative's late synchronizer columns, simulated
===================================================================

*Jetty-BRC interface*, section "Long-delay derivative", gives outcomes for a
synchronizer that resolves one cycle late: the commit window ("each of these
cycles is one later"), the "Synchronizer late" column of the two resync
beats in subsection "Swap timing", and the status edges R7 and R4 of the
acknowledge. Until now the testbench checked only the on-time outcomes,
because a zero-delay simulation never resolves a synchronizer late. This run
adds the late cases to the derivative's testbench (``eco/long/tb.patch``)
and runs them on ``brc_long``'s RTL and on its netlists.

How a crossing is made late
---------------------------

The bench moves one ring_clk edge onto the clk edge that ends a chosen core
cycle, by stretching the ring clock's low phase by less than one core
period. At that instant each flop takes the value that its input had before
the edge, so a synchronizer whose input the other clock changes at that same
edge takes it one cycle late. This is the case that the interface describes,
where the two edges fall close together and the first flop resolves to the
old value. We moved two kinds of edge:

- the ring_clk edge that executes a BANK or COMMIT flit, placed on the clk
  edge that ends cycle a, so that the core sees the request from a + 3
  instead of a + 2;
- the first ring_clk edge R1 after a serve, placed on the clk edge that ends
  the serve's cycle s, so that the acknowledge, SWAP_DONE and ACTIVE_BANK
  crossings all resolve late.

Everything else stays at the ports, so the RTL, the run list and the bench's
rules are unchanged. We did not force the first flop of a synchronizer. That
would reach inside the design, which sign-off's bench rules exclude and
which the netlist runs of the same bench could not follow. A
simulation-only switch in the synchronizer wrapper was not used either,
since the RTL carries no simulation-only code.

The bench's ring model counts an edge that lies exactly on a clk edge into
the next cycle. At the ports, a late request in cycle a therefore looks the
same as an on-time request in cycle a + 1, and the bench checks that the
moved edge lands on the planned clk edge before it checks the outcome.

Cases and results
-----------------

The cases run in the existing ``long_swaps`` and ``long_resync`` runs, after
their earlier tests, and alone as ``late_swaps`` and ``late_commit``. The
swap cases use INC 0 and DELAY_B = 127, so that only resync beats and idle
serve.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case (late crossing)
     - Outcome the interface gives
     - Simulated
   * - two resync beats, BANK in cycle u - 14
     - the first beat serves
     - as stated
   * - the same, BANK in u - 13
     - the second beat serves
     - as stated
   * - the same, BANK in u - 12
     - neither serves (a third resync beat at u + 8 then serves)
     - as stated
   * - the same, BANK in u - 11
     - neither serves
     - as stated
   * - acknowledge after a serve by a resync beat
     - SWAP_PENDING 1 and SWAP_DONE 0 at R1 to R6, 0 and 1 from R7,
       ACTIVE_BANK on the target from R4 and not at R3
     - as stated
   * - acknowledge after a serve at idle (``run`` fell 161 cycles before)
     - the same
     - as stated
   * - BANK in cycle r - 2 of an idle core whose ``run`` rises in r
     - seen in r + 1, so it waits (here until the core is idle again)
     - as stated
   * - COMMIT at DELAY_B 127, resync in a - 126, a - 125, a + 40, a + 41
     - kept, dropped, dropped, kept
     - as stated
   * - COMMIT at DELAY_B 3, resync in a - 2, a - 1, a + 40, a + 41
     - kept, dropped, dropped, kept
     - as stated
   * - COMMIT at DELAY_B 3 on time, resync in a - 3, a - 2, a + 39, a + 40
     - kept, dropped, dropped, kept
     - as stated
   * - ``run`` rising in a late copy
     - beats of cycles a + 3 to a + 41 are not accepted, and a resync in
       a + 42 starts the new configuration at once
     - as stated

In every case the outcome matched the interface, so no row disagrees with
the RTL. Each swap case checks the banks of the output beats around u, the
beat that serves and the STATUS reads at ten consecutive ring_clk edges. The
commit cases are checked through the output samples, whose phase shows
which INIT the accumulator took.

Sign-off runs from a clean source build (``make eco-source-long``), each in
a folder of its own, on 2 threads:

.. list-table::
   :header-rows: 1

   * - Configuration and checks
     - Result
   * - ``brc_long``, ``--only lock,design,bench``
     - PASS, 16 of 16, 48 s for the bench check
   * - ``brc_fe_long``, the same
     - PASS, 15 of 15
   * - ``brc_long_fast``, the same
     - PASS, 16 of 16
   * - ``brc_long``, ``--only gatesim``, on long-pass-1's synthesized
       netlist and final DEF (``ce8ba0d5...``) copied from the working build
     - PASS, 24 of 24 in 115 s
   * - ``make function-brc_long`` (lock, design, bench, mutants)
     - PASS, mutants 29 of 30 and 20 of 20 as before, the same survivor

In sign-off's bench check ``long_resync`` grows from 13,618 to 23,113
cycles and ``long_swaps`` from 29,208 to 32,908, both under the bench's
watchdog of 40,000. The other ten runs print the same cycle counts as in
run signoff-3.

Each check seen failing
-----------------------

Scratch copies of the bench, none committed, each expected one on-time
outcome under a late crossing. A copy of the RTL moved the end of the commit
copy by one cycle (``COPY_LAST`` + 1 in ``brc_config.sv``). Every copy
failed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spoiled input
     - First error
   * - on-time column of the two-beat table
     - ``two resync beats, BANK in cycle u - 13, request late: output beat
       of cycle 30160 should read banks 11111111`` (sign-off's bench check
       too)
   * - R6 and R3 expected with R1 on the clk edge
     - ``resync beat serves, acknowledge late: STATUS 00000015 at ring_clk
       edge R3 of the serve, ACTIVE_BANK not the target`` (sign-off's bench
       check too)
   * - idle serve expected for BANK in r - 2
     - ``output beat of cycle 4189 should read banks 11111111``
   * - on-time window at DELAY_B 127
     - output samples from the case ``a - 126`` on
   * - on-time window at DELAY_B 3 alone
     - output samples from the case ``a - 2`` on
   * - on-time copy window with ``run`` rising
     - ``sample_valid/sample_data expected 1/2ec4..., got 0/0000...``
   * - the edge moved one cycle later than planned
     - ``flit not executed on the clk edge that ends cycle 1516``
   * - RTL: the copy one cycle longer
     - output samples from the case ``a + 41`` at DELAY_B 127 on

The first version of the commit cases passed with the on-time window
expected at DELAY_B 127. Its first case came straight after a resync
while idle, so the accumulator already held INIT, and a kept resync could
not be told from a dropped one. The cases now start after 200 running
cycles, and that copy then failed as listed.

Not reached
-----------

- ACTIVE_BANK and the acknowledge resolving late apart from each other
  (R7 with R3, or R6 with R4). Both change at the same clk edge and are
  sampled by the same ring_clk edge, so moving one edge makes both late.
  The interface ties both R7 and R4 to the acknowledge's synchronizer,
  although ACTIVE_BANK crosses through a synchronizer of its own.
- A late crossing of the request's fall into the core after R3. It moves
  the core's acknowledge drop by one core cycle, well inside the ring
  cycle before R4, and no table gives it.
- The fast grade's clock in sign-off. The bench runs at the first clock's
  period, 0.943 ns, in every configuration. In the simulator alone,
  ``late_swaps``, ``late_commit`` and ``long_resync`` also pass at
  0.889 ns. ``long_swaps`` fails there, before and after this change alike,
  in its earlier ``swap_wrap`` part (``no swap served at a wrap point on
  lane 3``, lanes 5 and 7 too), whose wrap cases depend on where the ring
  edges fall.
