fast-period-bench-1: the derivative's long_swaps run at a 0.889 ns clock
=======================================================================

The derivative's bench run ``long_swaps`` passes at the base grade's
0.943 ns but failed in the simulator at the fast grade's 0.889 ns, in its
first part, the stepping B wrap cases (``swap_wrap``)::

  test long_swaps, clk 0.889 ns, ring_clk 10 ns from 8.310 ns
  ERROR no swap served at a wrap point on lane 3
  ERROR no swap served at a wrap point on lane 5
  ERROR no swap served at a wrap point on lane 7
  swaps served at lanes 0 to 7: 30 6 2 3 8 0 2 0, while idle 18 (6 seen idle)

These three lines are the closing coverage check of the wrap cases. Every
output beat of the run was checked against the interface and matched, so
the question was whether the bench never asked for those serves or the RTL
never gave them. It is a bench fault, and the design is not changed.

Cause
-----

The first wrap cases program a phase period of 21.6 samples (INC 0x0BDA13,
MODULUS 0x1000000). After a resync the running beats repeat every 27 beats
with wrap points at these beats and lanes:

.. list-table::
   :header-rows: 1

   * - Beat after the resync beat
     - 2
     - 5
     - 8
     - 10
     - 13
     - 16
     - 19
     - 21
     - 24
     - 27
   * - Wrap point (lane)
     - 6
     - 4
     - 1
     - 7
     - 4
     - 2
     - 0
     - 5
     - 3
     - 0

A lane is served only when the BANK flit falls in the few cycles between
the wrap point before it and its own. For lane 7 that is two cycles out of
27. The flits execute on ring_clk edges. At 0.889 ns a ring_clk period is
11.249 core cycles, and twelve of them (120 ns) are 15 ps short of five
phase periods (135 cycles). The flits of the 20 random swaps therefore fall
in only twelve places of the period, 2.25 cycles apart, and over the whole
part the pattern drifts by less than half a cycle. Lane 7's two cycles lie
between two of those places, so no gap between the swaps can reach it. The
swaps at lanes 3 and 5 could be reached but were not. At 0.943 ns the ratio
is not near a small fraction and every lane was hit.

The RTL followed the interface, section "Long-delay derivative", subsection
"Swap timing", in each case. A beat with a wrap point that leaves in output
cycle u takes a request that the core has seen by cycle u - 11, and the core
sees a request from cycle a + 2, where a is the core cycle of the ring_clk
edge that executes the BANK flit. For example, the first swap's flit
executed in core cycle 2339. The beat with a wrap point at lane 7 left in
output cycle 2351 = a + 12, which only takes a request seen by cycle 2340,
so it read the active bank in every lane. The next wrap point, lane 4 of the
beat leaving in cycle 2354, served the swap. The swaps of cycles 3149 and
3959 met lane 7 at a + 12 in the same way.

The same fault is in stepping B's and stepping C's benches, whose wrap cases
run under the test name ``swap_wrap``. The ring clock's start depends on the
length of the test name (7.579 ns there, 8.310 ns for ``long_swaps``), and
that alone decides the outcome. In scratch copies with the start taken from a
plusarg, at 0.889 ns:

.. list-table::
   :header-rows: 1

   * - Bench, run ``swap_wrap``
     - ring_clk from 7.579 ns
     - ring_clk from 8.310 ns
   * - stepping B
     - passes
     - fails, no serve at lanes 3 and 7
   * - stepping C
     - passes
     - fails, no serve at lanes 3, 5 and 7
   * - derivative
     - passes
     - fails, no serve at lanes 3, 5 and 7

A copy of the derivative's RTL that never serves a swap at a wrap point on
lane 7 (``brc_lanes.sv``) gave exactly the three errors above with the old
bench at 0.889 ns, so there the bench could not tell a stimulus gap from a
design fault.

Fix
---

The derivative's bench patch (``eco/long/tb.patch``, written by
``eco/long/make_tb_patch.sh``) changes three things.

- After the 20 random swaps, one swap is aimed at the first wrap point of
  each lane. The bench picks a ring_clk edge clear of the clk edges, in
  cycle a, and places a resync so that the beat leaving in a + 14 has the
  lane's wrap point and the beat leaving in a + 13 has none. The interface
  then gives that beat the split at the lane whether the request's
  synchronizer resolves on time (seen in a + 2) or late (a + 3). The bench
  checks the banks of that beat and the beat that served.
- Stepping C's example cases expected exactly eleven output samples to
  differ in value from stepping B's outcome. The interface says that eleven
  samples read another bank. Where both banks' FIRs give the same sample,
  saturated for instance, only ten differ in value, which happened once the
  aimed swaps moved the random data. The bench now counts the samples that
  read another bank (eleven) and needs at least one of them to differ in
  value.
- A ring_clk edge within 100 ps of a falling clk edge no longer counts as
  clear. The ring model reads the clk level at its own edge, so such an edge
  could be counted into either cycle (``swap aimed at lane 6: flit executed
  in cycle 6500, planned for 6501`` at 0.889 ns with ring_clk from 8.5 ns).

Results
-------

Every run in the simulator on the derivative's RTL, one thread. The sweep
runs ``long_swaps`` with the ring clock starting at 1.0, 1.5 and so on to
10.5 ns, in scratch copies that take the start from a plusarg.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``long_swaps`` at 0.943 ns
     - passes, 32,909 cycles
     - passes, 34,225 cycles
   * - ``long_swaps`` at 0.889 ns
     - fails, lanes 3, 5 and 7
     - passes, 35,279 cycles
   * - sweep at 0.943 ns, 20 starts
     - all pass
     - all pass
   * - sweep at 0.889 ns, 20 starts
     - 14 fail (lane coverage, once the eleven samples)
     - all pass
   * - sweeps at 0.9 and 0.92 ns, 20 starts each
     - all fail (lane coverage, and flits off their planned cycle)
     - all pass
   * - sweep at 0.85 ns, 20 starts
     - 18 fail
     - 5 fail (``resync beat after a ring reset``)
   * - the other 13 runs and ``late_swaps``, ``late_commit`` at 0.943 and
       0.889 ns
     - pass
     - pass, but ``programming``, which fails in four states alike before
       and after (unknown samples) and passes with a random two-state start

Sign-off's bench check, ``signoff run signoff/brc_long.toml --only bench``
on 2 threads, passes 16 of 16 (``long_swaps`` 34,224 cycles, under the
bench's limit of 40,000), and the same for ``brc_fe_long`` on one thread
passes 15 of 15.

Each check seen failing
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - First error
   * - RTL copy with no serve at a lane 7 wrap point, 0.889 ns
     - ``swap aimed at lane 7: output beat of cycle 6695 should read banks
       01111111``
   * - the same at 0.943 ns
     - ``swap aimed at lane 7: output beat of cycle 6397 should read banks
       01111111``
   * - bench copy expecting stepping B's next beat split at lane 4
     - ``example: 12 samples read another bank than in stepping B, expected
       11``
   * - falling clk edges counted as clear (the bench before the fix)
     - ``flit executed in cycle 6500, planned for 6501``

Not run or not fixed
--------------------

- Stepping B's and stepping C's benches are released and unchanged. They
  keep the wrap case coverage that depends on the ring clock's start, the
  exact count of eleven differing samples in stepping C's examples, and
  the ring edge taken as clear on a falling clk edge.
- At 0.85 ns, below both grades, five ring clock starts fail the case
  ``resync beat after a ring reset`` (served one beat early). At 1.0 ns the
  first start had not finished after 9 minutes, before and after the fix,
  and was stopped. Neither was looked into.
- The netlist runs (gatesim) and coverage were not rerun. Sign-off's
  mutant check on ``brc_long`` was (169 s, 2 threads) and gives 29 of 30
  and 20 of 20 as before, with the same survivor. Sign-off runs the bench
  at 0.943 ns in both grades' configurations, so the fast grade's clock is
  simulated here only.
