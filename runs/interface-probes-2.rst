interface-probes-2: interface figures of the final core-reset crossing, measured at the ports
=============================================================================================

Run interface-probes-1 found that a core reset of four clk edges inside a
ring reset could leave a request standing, because the core left reset and
served it before the ring had seen the core's reset flag. Commit f5740bd
held the flag up for 56 cycles after the reset (it was 24) and let the core
serve nothing while it was up. Commit f0cdf98 then kept the 56 cycles but
holds the serves back only once the core has seen ``ring_rst_n`` low while
the flag is up, through a synchronizer of its own, so that a core reset
alone serves as before. *Jetty-BRC interface* still gave the figures of
commit 7f3eab0. We measured every figure that these changes can move, and
the rest of what the probe checks around a reset, first on f5740bd and then
on f0cdf98, on the RTL of every revision (base, stepping B, stepping C and
the long-delay derivative, sources from ``make eco-source``,
``eco-source-c`` and ``eco-source-long``) at 0.943 ns and 0.889 ns. The page
now gives f0cdf98's figures.

How we measured
---------------

We used the throwaway probe bench of interface-probes-1, not committed, with
its ring_clk edges placed by stretching one low phase of the ring clock and
its late cases made by putting a ring_clk edge on a clk edge. The bench got
three more cases. The first holds a swap waiting in a running core (INC 0,
so no wrap comes) through a core reset alone, with ``run`` high or low
afterwards. The second offers BANK or COMMIT at every ring_clk edge around
the end of the refusal after a core reset. In the third, the both-resets
case now counts the clock edges that sample each pin low, records whether
the request's flit was executed, and predicts the outcome from the core's
flag at the ring_clk edges of the ring reset, by the rules that the page now
states. Its outcome is what the ports show, so a swap that took effect after
the resets counts as served even when the ring cleared its request first.

New sweeps place core pulses of four clk edges, 10 ns and 20 ns at 1 ns steps
anywhere inside ring pulses of 31, 35, 40 and 60 ns, put the two pulses 0 to
110 ns apart in either order, and put a ring_clk edge on the clk edge at which
the flag rises or falls. Each ran from three ring clock phases. The sweeps of
interface-probes-1 ran again unchanged, with their expected figures updated.

Results
-------

On f0cdf98 every figure that the page now gives matched, on all four
revisions and both grades. Late means a ring_clk edge placed on the clk edge.

.. list-table::
   :header-rows: 1
   :widths: 24 22 27 27

   * - Figure
     - 7f3eab0 (interface-probes-1)
     - f5740bd
     - f0cdf98 (runs)
   * - CORE_RESET and BUSY, core reset of 4, 5, 12 and 45 edges
     - CORE_RESET falls at the end of z + 24
     - falls at the end of z + 56, reads 0 from R3 (R4 late); rise and
       BUSY as before
     - as f5740bd (576)
   * - BANK and COMMIT offered at every ring_clk edge after a core reset
     - not measured
     - BANK first executed at R3 (R4 late) after the end of z + 56, COMMIT
       at R3 (R4 late) after BUSY falls at the end of z + 96 (z + 160 in
       the derivative)
     - as f5740bd (384)
   * - Swap waiting through a core reset alone, ``run`` high from z (B,
       C, derivative)
     - served in z + 7, target from output cycle z + 17
     - served in z + 58, target from output cycle z + 68, bank 0 before
     - as 7f3eab0 (96)
   * - The same, ``run`` low
     - served when idle, z + 96 (z + 160)
     - the same
     - the same (96)
   * - Core reset taking effect from 3 cycles before to 3 cycles after a
       serve, swap and commit
     - served at or before that edge counts as served, later ones served
       once after the reset
     - the same, the base swaps in z + 57
     - the same, the base swaps in z (in z + 13 when the core first sees
       the request then); commit copied in z + 97 to z + 135 (z + 161 to
       z + 199) (384)
   * - BANK and COMMIT retried from the end of a core reset, ``run`` low
     - base swap two cycles after its flit
     - the flit executes in z + 4 to z + 10, before CORE_RESET reads 1, and
       the base swaps in z + 57
     - as 7f3eab0 (24)
   * - Power up, flits at the 2nd and 3rd ring_clk edge of a ring reset,
       commit window and COMMIT_PENDING, ``run`` rising after a commit, swap
       status edges, coefficient write to the active bank
     - as the page gives
     - unchanged
     - unchanged (3,958)
   * - Both resets (next section)
     - together only with 40 ns of overlap
     - together whenever the core's reset lies within the ring node's
     - the same (46,484)

Lines from the logs on f0cdf98::

    RESULT case=core_reset_wait rev=b P=943 pulse=4 run_after=1 serve_minus_z=7 serves=1
           first_valid_minus_z=17 first_target_minus_z=17 flag_fall_minus_z=56
    RESULT case=refusal rev=base P=943 which=bank pulse=4 phi=0 fall_minus_z=56 r1_phase=0
           first_done_R=4
    reset wait: 192 runs, 0 mismatches
    refusal: 384 runs, 0 mismatches

On f5740bd the core saw no request before cycle z + 57 after any core
reset, so a stepping's waiting swap moved from z + 7 to z + 58 and the base
swap to z + 57, a BANK flit that executed before CORE_RESET read 1 included.
That was the delay which f0cdf98 removed for a core reset alone.

Both resets
-----------

Of 47,756 runs on f0cdf98, 1,272 were not made because the sweep placed a
pulse before the time at which the case was set up, 576 raised no request
because the flit was refused or dropped, and 2,193 had a ring pulse of 31 ns
that covered only three ring_clk edges. These three-edge ring resets still
cleared every request, but they lie outside the interface and are not counted
below.

.. list-table::
   :header-rows: 1

   * - Placement of the pin pulses
     - Cleared
     - Kept, served after the resets
     - Served before the core reset
   * - core pulse within the ring pulse
     - 20,333
     - 0
     - 2,388
   * - within, both pulses of exactly four edges
     - 3,467
     - 0
     - 464
   * - overlapping in part
     - 4,604
     - 18
     - 512
   * - apart, core first (gap 0 to 110 ns)
     - 3,546
     - 7,754
     - 0
   * - apart, ring first (gap 0 to 40 ns)
     - 98
     - 3,694
     - 768
   * - all 43,715
     - 28,581
     - 11,466
     - 3,668

Every core reset within a ring reset cleared both requests, in every
revision at both grades, late flag included, down to four clk edges inside
four ring_clk edges, as on f5740bd, where the same placements gave the same
counts. No run served a request twice, left a pending bit at 1, or
acknowledged a request while the core was in reset. The page's three rules
held in every run:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cleared
     - Kept
     - Served before the core reset
   * - flag rises while ``ring_rst_n`` is low
     - 22,941
     - 0
     - 2,900
   * - flag up as ``ring_rst_n`` falls and still up at its fourth low edge,
       request not served by the third clk edge with the pin low
     - 3,882
     - 0
     - 0
   * - the same, request served by that edge
     - 0
     - 650
     - 0
   * - flag down at every edge of the ring reset
     - 0
     - 8,887
     - 704
   * - between these (438 of them with a ring_clk edge on the clk edge)
     - 1,758
     - 1,929
     - 64

With the core's reset first, a commit waiting for idle was cleared for gaps
up to 46 ns in every run, either way up to 50 ns, and kept from 51 ns on. A
stepping's swap with ``run`` high is served in z + 7, so it was kept from a
gap of 6 ns on. With the ring's reset first, only a core reset that started
as the ring's ended could still clear a request.

The second rule took two tries. On f5740bd it first read the third low edge
instead of the fourth and failed in 81 runs (steppings B and C and the
derivative, ``run`` high, the ring reset starting 23 to 34 ns after the
core's): the flag had fallen by the fourth edge, and the core saw the
request for one cycle before the ring's clear reached it. On f0cdf98 it
first counted a request as served only by its acknowledge and failed in 42
runs, where the ring reset started about 6 ns after the core's ended. There
the core had armed the swap for its next beat one cycle before it saw
``ring_rst_n`` low, and made it at the third clk edge with the pin low while
the request was being cleared, so no acknowledge rose. In both kinds of run
ACTIVE_BANK and SWAP_DONE read 1 and SWAP_PENDING 0 afterwards, which is a
swap served once. The page's rule covers both, and these runs now count as
served.

Each check seen failing
-----------------------

Copies of f0cdf98's RTL, each with one change, were run through the matching
probe. The clean RTL passed every check, and every copy failed its own:

.. list-table::
   :header-rows: 1

   * - Change
     - Probe result
   * - flag hold 55 cycles
     - CORE_RESET falls at the end of z + 55
   * - BUSY reset value 0
     - BUSY rises at R4 with R1 off the clk edge
   * - copy one cycle longer
     - copy ends in a + 42, resync in a + 40 dropped
   * - acknowledge taken while serving is held
     - commit cut by the reset never served again
   * - acknowledge reset while serving is held
     - swap served before the reset served again (two acknowledges)
   * - requests never cleared
     - commit served after a four-edge core reset within the ring reset
   * - no hold at all (7f3eab0's serving), base and stepping B
     - swap served after a four-edge core reset within the ring reset
   * - hold after every core reset (f5740bd's serving), stepping B
     - swap after a core reset alone served in z + 58, not z + 7
   * - hold only while the core sees ``ring_rst_n`` low, without memory
     - base swap in flight served after a four-edge core reset within the
       ring reset
   * - request offered while serving is held, stepping B
     - swap made within the ring reset with the request cleared
   * - one-flop reset synchronizer
     - flit at the 2nd edge dropped
   * - second gate enable register
     - outputs clear at the 5th edge

Not run
-------

- The netlists, and sign-off's bench, which this run did not change.
- Synchronizers resolving late apart from each other, as in run
  late-sync-1, and a flag edge that meets a ring_clk edge to within a
  flop's resolution window. The simulator only puts an edge exactly on
  another.
- The four-state start of the power-up case and a read that meets the write
  in the coefficient SRAM, as in interface-probes-1.
