interface-probes-1: interface figures of the repaired core-reset crossing, measured at the ports
================================================================================================

*Jetty-BRC interface* left some figures loose or unstated after the repair of
the core-reset crossing (commit 7f3eab0): the commit window for the base and
the steppings, when COMMIT_PENDING falls, the status edges after a swap in
stepping B, what CORE_RESET and BUSY read around a core reset, the window of a
coefficient write to the active bank, and what a core reset does to a request
that is served but not yet acknowledged. We measured each one on the RTL of
every revision (base, stepping B, stepping C and the long-delay derivative,
sources from ``make eco-source``, ``eco-source-c`` and ``eco-source-long``)
at both grades, 0.943 ns and 0.889 ns, and wrote the page from the results.

How we measured
---------------

A throwaway probe bench, not committed, drives the top's ports in the
four-state simulator with the repository's SRAM models and a behavioural
model of the clock gate cell (latch and AND). It places each ring_clk edge
where a case needs it by stretching one low phase of the ring clock well
before the event, so that every edge near the event keeps the 10 ns period.
An edge placed exactly on a clk edge gives the late outcome of a
synchronizer, as in run late-sync-1. Flits go straight into ``ring_in``, and
STATUS is read at every ring_clk edge around an event. Band A carries
constant samples of 0.5 and the coefficient words hold 1 + phase + 128 x bank
in tap 0 alone, so each output sample shows the phase index and the bank
that its lane read. The bench reads the serve cycle and the copy's last cycle
from the acknowledge registers, which the ports show only through the
status edges that we measured from them.

Results
-------

Every case matched the figure that the page now gives, on all four
revisions and both grades. Late means an edge placed on the clk edge.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Measured
     - Runs
   * - Power up, output register (start state of the gate enable and of the
       core reset synchronizer deposited)
     - ``sample_valid`` and ``sample_data`` clear at the 4th edge with the
       enable at 0 and the synchronizer at 1, earlier otherwise
     - 32
   * - Flit at the 2nd and 3rd ring_clk edge with ``ring_rst_n`` low
     - the 2nd is executed and passed on done (held word, coefficient
       word), the 3rd is dropped
     - 48
   * - Commit window, DELAY_B 0, 1, 3, 63 (and 64, 127 on the derivative),
       DELAY_B changed at the commit both ways, 5 phases
     - resync dropped in a + 1 - DELAY_B to a + 39, kept outside, one cycle
       later when late; copy in a + 3 to a + 41
     - 2,756
   * - ``run`` rising in a + 2 to a + 10 (a + 3 on when late)
     - first accepted beat a + 41 (a + 42 late)
     - 128
   * - COMMIT_PENDING after the copy
     - 1 up to R5, 0 from R6 (R7 late)
     - 160
   * - SWAP_PENDING, SWAP_DONE, ACTIVE_BANK after a serve at idle, at a wrap
       and at a running resync beat (B, C, derivative)
     - SWAP_PENDING 1 and SWAP_DONE 0 at R1 to R5, 0 and 1 from R6 (R7
       late); ACTIVE_BANK from R3 (R4 late)
     - 250
   * - Coefficient write to the active bank, phase swept in 13 ps steps
     - 0.943 ns: old up to a + 17 or a + 18, new from a + 18 or a + 19;
       0.889 ns: old up to a + 18 or a + 19, new from a + 19 or a + 20;
       other lanes exact
     - 584
   * - CORE_RESET and BUSY, core reset of 4, 5, 12 and 45 edges
     - both rise at R3 (R4 late) after the edge that shows the reset;
       CORE_RESET falls at the edge that ends z + 24 and reads 0 from R3
       (R4 late); BUSY reads 0 after the drain
     - 576
   * - Core reset taking effect from 3 cycles before to 3 cycles after a
       serve, swap and commit
     - served at or before that edge: counts as served, bank 0 or reset
       configuration afterwards, one acknowledge, pending bit 0 from R6;
       served later: served once after the reset
     - 384
   * - BANK and COMMIT retried from the end of a core reset, ``run`` low
     - swap served at z + 96 (B, C), z + 160 (derivative), at once in the
       base
     - 24
   * - Both resets, overlaps swept (next section)
     - see below
     - 16,592

With a late request, ``run`` rising in a + 2 makes the core busy before the
copy starts, so the commit keeps waiting and the acquisition runs on the old
configuration. Keeping ``run`` low until COMMIT_PENDING reads 0 excludes it.

Both resets
-----------

The page gave "both resets together" without saying what together means. We
swept a ring reset of 40 or 60 ns against core resets of four clk edges to
60 ns, from 65 ns before to 65 ns after it, with a swap waiting in a running
core, a swap in flight to the core, and a commit in its copy, then in the
late corner with a ring_clk edge on the edge at which the core's flag rises.
A request served before the core reset took effect counts as served, which
the ports cannot tell from a cleared one.

.. list-table::
   :header-rows: 1

   * - Overlap of the two pins
     - Cleared
     - Served after the resets
     - Served before the core reset
   * - 40 ns or more
     - 2,406
     - 0
     - 0
   * - core pulse within the ring pulse, any length
     - 7,563
     - 643
     - 192
   * - all 16,592 runs
     - 12,923
     - 2,197
     - 1,472

No run served a request twice, left a pending bit at 1, or acknowledged a
request while the core was in reset. A core reset of four clk edges inside a
ring reset of four ring_clk edges does not always clear a request: the core
leaves its reset about four core cycles after the flag rises, while the ring
clears the request only two or three ring_clk edges later, so the base
serves a swap in flight at once, and the steppings serve a waiting swap at
the first running beat (z + 7) when ``run`` stays high. With ``run`` low, and
for a commit, the request is cleared, because the core serves nothing before
its drain ends. The page therefore counts the resets as together when both
pins are low at once for at least four ring_clk cycles, as at power up, and
gives every shorter overlap as cleared or kept and served. The largest
overlap that still served was 30 ns.

Each check seen failing
-----------------------

Copies of the base RTL, each with one change, were run through the matching
probe. Every copy failed its check:

.. list-table::
   :header-rows: 1

   * - Change
     - Probe result
   * - flag hold 23 cycles
     - CORE_RESET falls at the edge that ends z + 23
   * - BUSY reset value 0
     - BUSY rises at R4 with R1 off the clk edge
   * - copy one cycle longer
     - copy ends in a + 42, resync in a + 40 dropped
   * - acknowledge set in reset
     - swap and commit cut by the reset never served again
   * - acknowledge reset with the core (the old handshake)
     - swap served before the reset served again (two acknowledges)
   * - requests never cleared
     - commit served after resets overlapping 40 ns
   * - one-flop reset synchronizer
     - flit at the 2nd edge dropped
   * - second gate enable register
     - outputs clear at the 5th edge

The old handshake's commit case passed, because the ring caught the
acknowledge in the two cycles before the reset dropped it.

Not reached
-----------

- The four-state start of the power-up case. Unknown enables make the
  simulator pass an edge from the third on, so the fourth-edge case was made
  with deposited start states, and a random two-state start left the slices
  unknown.
- A read that meets the write in the coefficient SRAM. The behavioural
  model returns the old word, so the page leaves those two beats open.
- Synchronizers resolving late apart from each other, as in run
  late-sync-1.
- The netlists, and sign-off's bench, which this run did not change.
