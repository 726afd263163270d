Release notes
=============

Jetty-BRC is released as one whole ``make signoff`` from an empty build of a
clean clone of one commit, and each release stays rebuildable from its
commit.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 68

   * - Release
     - Commit
     - Run
     - Content
   * - 1.0
     - 9896668
     - release-2
     - The base and stepping B, signed off at 1.06 GHz
   * - 1.1
     - 862a32b
     - release-3
     - The partitions' hold buffers recovered, with the RTL and testbench of
       release 1.0
   * - 1.2
     - 66a770b
     - release-4
     - Every level closed at the fast grade's 0.889 ns and signed off at
       both grades
   * - 1.3
     - 9f7ce76
     - release-5
     - Spare cells in the base top, stepping B rerun on it, and stepping C,
       a metal-only change of stepping B
   * - 1.4
     - 6e491ac
     - release-7
     - The long-delay derivative ``brc_long`` beside the three revisions,
       which are unchanged
   * - 1.5
     - eb39df9
     - release-8
     - The core-reset crossing repaired in the three revisions and the
       derivative, whose tops are laid out again; the partitions as
       released
   * - 1.5.1
     - 4ae1d33
     - release-9
     - Stepping B's gate that reads ``wrap_boundary`` placed beside the loop
       group's spares, so that stepping C's spares join their nets within
       10 um; steppings B and C laid out again, the base top and the
       partitions as released

The RTL was frozen at commit 2493196 (see *Jetty-BRC plan*, section "RTL
freeze"), and release 1.5 changes it only in the reset crossing of the top
(``brc``, ``brc_config``, ``brc_handshake``). Stepping B's RTL is the patch
in ``eco/``, and stepping C's is the patch in ``eco/c/`` on top of it. The
SRAM models and the golden cases are the locked copies, unchanged since
release 1.0. The testbench and its patches are the project's own since
release 1.5, which adds the ``reset_crossing`` test to them.

Stepping C's spare distance
---------------------------

Release 1.5.1 changes how stepping B places its cells, and nothing else.
Stepping C's metal change puts the loop group's spare AO22
(``spare_14_ao22_0``) between ``wrap_boundary`` and the new gate of stepping
B that reads it, and the project's spare inventory allows each spare that a
change uses 10 um to the nearest other pin of every net that it joins
(*Jetty-BRC plan*, section "Spare cells and stepping C"). Stepping B's
placement starts each new gate on ``wrap_boundary``'s net 5 um from that
AO22, on the line to the place where the gate would settle among the swap
logic, and lets the other new cells settle again around it
(``flow/eco/edit.tcl``). The gate, an OR2, is placed 4.9 um from the AO22,
and each net that stepping C's three spares join has another pin within
4.9 um of the spare (run release-9). The RTL, the base top with its spares,
the partitions and the derivative keep their released layouts and function.

Stepping B's ECO now adds 118 cells, 16 of them buffers that isolate far
ECO loads. Steppings B and C keep +70.2 ps of setup slack at 0.943 ns and
+16.2 ps at 0.889 ns in sign-off, +57 and +3 ps flat across the hierarchy;
hold keeps +7.1 ps in B and +6.2 ps in C, and +8.1 and +6.5 ps flat at FF
(run release-9).

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release``
from an empty build of a clean clone of 4ae1d33 (run release-9, 82
minutes) gives SIGNOFF PASS with the release bars, the lock and the record
check at all fourteen configurations, and every project check passes, so
the run exits 0. The final DEFs equal the working build's (runs signoff-5
and signoff-4), and the partitions' equal their released ones. Every
figure that the base and the derivative report equals release-8's.

Core-reset crossing repair
--------------------------

Release 1.5 repairs the crossing of the core reset and of the commit and
swap handshakes to the ring, which is the same in every revision and in the
derivative (``brc_config``, ``brc_handshake``). Four faults were seen at the
ports: a short core reset never showed as CORE_RESET, so the ring missed
it; both resets together then left a request standing; a core reset that
cut a swap's acknowledge made the core serve the old request again, and the
late acknowledge cleared the next BANK request unserved; and STATUS read
the core idle in the first cycle after a core reset. The repaired design
works as follows (*Jetty-BRC interface*, section "Resets"):

- The core's reset raises a flag that stays up for 56 cycles after the
  reset ends, and CORE_RESET is that flag through the ring's synchronizer,
  so ring_clk samples every core reset of four clk edges. BUSY reads 1 in
  reset too.
- The ring clears both requests when it sees the flag while the ring node
  is in reset, or was at the edge before. Once the core has seen the ring's
  reset pin low while its flag was up, it serves nothing until the flag
  falls, so the ring has cleared the requests first. A core reset alone
  holds nothing back.
- The acknowledge has no reset and changes only with the request, so each
  handshake keeps its phase through a reset of either side: a request that
  the core served before its reset counts as served, and one that it had
  not served is served after the reset.

The testbench's ``reset_crossing`` test, run with ``reset_core``, places
core resets against ring_clk and checks the four cases at the ports; it
fails on the RTL before the repair in every revision (run
reset-crossing-tests-1). The four tops were laid out again by their own
scripts, and the partitions keep their released layouts byte for byte
(run reset-crossing-layouts-1). Two scripts changed on the way: stepping
B's ECO isolates its far loads on the base's nets behind a buffer, and
stepping C's metal cut keeps wire on the layers that may not change. The
equivalence of both steppings now goes through their synthesized netlists.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release``
from an empty build of a clean clone of eb39df9 (run release-8) gives
SIGNOFF PASS with the release bars, the lock and the record check at all
fourteen configurations. Every project check passes but stepping C's spare
inventory at both grades, so the run exits 2 and release 1.5 is not signed
off as a whole (release 1.5.1 closes it). The final DEFs equal the working build's (run signoff-4),
and the partitions' equal their released ones.

Open on the repair
~~~~~~~~~~~~~~~~~~

- The flag's 56 cycles cover four ring_clk cycles of 10 ns and the
  synchronizers' lag at the fast grade. A ring clock slower than the
  specified 100 MHz would let the core serve again before the ring has
  cleared its requests when both resets come together.
- ``make equiv-brc_b`` and ``equiv-brc_c`` prove each stepping's final
  netlist equal to its synthesized netlist register by register, and that
  netlist equal to the RTL. Straight from the RTL, the checker found no
  relation between the registers of the ECO's netlist (run
  reset-crossing-layouts-1).
- Stepping C's metal cut can leave a piece of a changeable layer under its
  minimum area. One intermediate layout failed sign-off's routing check so
  (M3, the spare group's tie net); the released layout passes it (run
  reset-crossing-layouts-1).
- The ``reset_crossing`` test's swap model in steppings B and C counts the
  core out of service from the first cycle with rst_n low, two cycles
  early, so its two-resets case uses gaps of 9 to 12 cycles; case 5 reads
  STATUS too early to tell a waiting swap from one served at once, which
  case 7 covers; and the derivative's run takes 38,262 of the watchdog's
  40,000 cycles at 0.889 ns, with its case 6 at one phase of the write's
  edge (run reset-crossing-tests-1).
- The base top's front end band inputs arrive 8.7 ps after their minimum at
  FF, under the 15 ps guard (see below).
- In steppings B and C and the derivative with ``run`` high, a ring reset
  that starts about 6 ns after a short core reset can clear a swap request
  that the core has already taken for its next beat. The swap takes effect
  once (ACTIVE_BANK and SWAP_DONE read 1, SWAP_PENDING 0), but no
  acknowledge rises; the ports show what *Jetty-BRC interface* gives for
  resets that only overlap (run interface-probes-2, 42 runs).

Long-delay derivative
---------------------

The next scope's front end skews its bands by more than 63 beats, so the
derivative widens ``DELAY_A`` and ``DELAY_B`` to 7 bits (bits 6:0 and 14:8
of the DELAY word) and holds each band in a 128-word ``fakeregfile_128x64``
delay line. The top's run and resync delay is 128 entries deep, and the
drain after ``run`` falls or a core reset ends is 160 cycles, so that the
gates never close on a beat still in a line. Everything else is stepping
C's function. The top is ``brc_long`` and the front end ``brc_fe_long``, and
the tap slices are the base's as signed off. The sources are patches in
``eco/long/``, applied after stepping B's and C's (``make eco-source-long``,
into ``build/eco/src_long``), so the three revisions build from the same
files as before. *Jetty-BRC interface*, section "Long-delay derivative",
specifies it, and *Jetty-BRC plan*, section "Long-delay derivative", derives
its floorplan.

.. figure:: figures/brc_long_routed.png
   :width: 560px
   :alt: routed long-delay top

   The routed long-delay top (run release-7), on its frozen outline of
   270.000 x 131.220 um. The front end is lower and wider than the base's,
   and the horizontal channels are 7.29 um.

Release of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds the derivative. In one ``make signoff SIGNOFF_OPTIONS=--release
LONG_SIGNOFF_OPTIONS=--release`` from an empty build of a clean clone of
commit 6e491ac (run release-7), the installed ``signoff`` command gives
SIGNOFF PASS with the release bars, the lock check and the derivative's
die-area goals at all fourteen configurations, with no pending row. Every
project check of both releases passes, the derivative's two levels are
proved equal to its RTL, and the final DEFs of the base, stepping B and
stepping C are release-5's byte for byte. ``make`` then writes the views of
every revision and of the derivative (run views-6), and ``.ci/run`` passes
from a clean clone of the same commit with an empty HOME (run ci-10). A
first release run, release-6 at commit 86e91f2, failed the project's spare
inventory on the derivative, because the placement repair had sized one
spare flop to SDFHx4. The flow now holds the spare flops at their size
while it repairs, and release-7 is the release.

What changed since the first pass:

- The partitions' input budgets keep the 15 ps guard (run
  long-port-budgets-2). The front end's band and control minimums come
  from the long top's arrivals, and the top's hold repair keeps every
  partition input the guard after its minimum, from a table of minimum
  delays that the flow alone reads. Minimum budgets on the front end's
  window outputs were tried and dropped, because they cost the fast
  grade's setup there (*Jetty-BRC plan*, section "Port budgets" of the
  derivative).
- The testbench makes synchronizers resolve late and checks every late row
  of the interface's tables (run late-sync-1), and its swap test covers
  every lane at either grade's clock (run fast-period-bench-1).
- ``make hold-correlation`` and ``make slack-groups`` take the derivative
  (runs hold-correlation-long-1 and slack-groups-long-1), and ``make
  equiv-brc_fe_long`` and ``make equiv-brc_long`` prove its final netlists
  (run equiv-long-1 on the first pass, and in release-7).
- The flow's clock figures and the clock tree check's are reconciled (run
  clock-figures-long-1). The check's are the ones handed to the chip.
- The plan's estimate of the top's own cells is corrected from synthesis.

First pass
~~~~~~~~~~

The first full pass is in run long-pass-1, at commit e6b0c3b. Both new
levels were built from RTL to GDS at 0.889 ns, and one whole sign-off run of
each of the four configurations (brc_fe_long and brc_long, each with
``_fast``) gave SIGNOFF PASS. These runs used ``--record``, so the record
check wrote its rows rather than comparing them. The project's checks on
the derivative passed, 15 of 15 at both grades. A whole ``make signoff``
from an empty build of a clean clone of 6460fb6 then rebuilt every layout
byte for byte and passed all fourteen configurations and every check of
both releases in 85 minutes, with the derivative's runs comparing their
recorded figures (run signoff-3). ``make test`` runs the derivative's model,
testbench and mutants and its early sign-off too, and ``.ci/run`` passes
from a clean clone of aaf10e5 with an empty HOME in 543 s (run ci-9). The
figures are in the targets table of the README, in the rows marked
"long-delay".

The front end's outline came from five core heights, every one of which
routed globally without overflow, and the lowest was frozen (run
brc_fe_long-floorplan-1). With it, 10 um channels would already give a
1.98:1 top. We still narrowed the channels to about 7.4 um, as the design
review's LD-2 asks, and routed there (run brc_long-channels-1). The frozen
outlines' areas (4,190.5 um2 for the front end and 35,429.4 um2 for the top)
have since been locked as die-area goals of at most 4,195 and 35,450 um2.

Open on the derivative
~~~~~~~~~~~~~~~~~~~~~~

- Each top run draws 76 of the die's 378 DRC windows, as on the base's
  tops. On the first pass, seeds 2 and 10 brought the windows with top
  logic or a partition edge that passing runs drew to 87 of 118 (run
  drc-cover-long-1). On the released top, the whole runs and seed 7 drew
  106 windows, 74 of the 119 wanted, all without a violation (run
  drc-cover-long-2). The front end's runs draw 36 of its 48 windows, and
  it has had no seeded run.
- Every input group of every partition arrives 15 ps or more after its
  minimum at FF on the top of release 1.5, the front end's ``scan_in`` with
  nothing to spare (15.0 ps), and the band inputs' maximum keeps 25.7 ps at
  SS (run reset-crossing-layouts-1). On release 1.4's top the band maximum
  kept only 5.3 ps (run long-port-budgets-2).
- The partitions' guard in the top comes from one layout of the front end,
  and a new front end layout needs the table generated again (``make
  partition-guard-brc_long``).
- Three mutants survive that no stimulus at the ports can tell apart: the
  delay SRAM's write clock inverted, at both levels, and band B's write
  pointer resetting to 2 in the front end (run bench-long-1).
- The testbench simulates the interface's late-synchronizer outcomes by
  moving a ring_clk edge onto a clk edge, and each matches (run
  late-sync-1). That way cannot make ACTIVE_BANK and the acknowledge
  resolve late apart from each other (R7 with R3, or R6 with R4), which
  stays unsimulated.
- Sign-off runs the testbench at 0.943 ns only. The derivative's testbench
  also passes at 0.889 ns from 20 ring clock starts (run
  fast-period-bench-1), but at 0.85 ns, below both grades, 5 of 20 starts
  fail "resync beat after a ring reset" (served one beat early), and at
  1.0 ns a run had not ended after 9 minutes. Neither was investigated.
- Steppings B's and C's released testbenches carry the three faults that
  run fast-period-bench-1 fixed in the derivative's: their swap test's lane
  cases depend on the ring clock's start, stepping C's example wants
  exactly 11 samples to differ in value, and a ring_clk edge on a falling
  clk edge counts as clear. They pass at 0.943 ns and stay as released.
- No pending row is listed. The project's testbench folder carries none,
  and every run passed without one.

Spare cells and stepping C
--------------------------

Release 1.3 adds the spare cells to the base top and stepping C, the first
metal-only change. In one ``make signoff SIGNOFF_OPTIONS=--release`` from an
empty build of commit 9f7ce76 (run release-5, 60 minutes), the installed
``signoff`` command gives SIGNOFF PASS with the release bars and the lock
check at all ten configurations, with no pending row. The project's checks
pass on the three revisions at both grades, and so do stepping C's
metal-only comparison with stepping B and the equivalence of both
steppings' netlists with their RTL. ``make`` builds the hand-off views of
the three revisions (run views-5), and ``.ci/run`` passes from a clean clone
of the same commit with an empty HOME (run ci-6). The release run's layouts
are byte for byte those of the working build's whole sign-off (run
signoff-2), which recorded the figures.

The commits after 9f7ce76 change documents, records, pictures, the DRC
coverage script (``flow/drc_cover.py``, which reads top windows too), the
pin order table's header and the tools' notes, and add the long-delay
derivative beside the three revisions. None of them changes a file that a
stage of the three revisions reads. ``make layout`` at commit e6b0c3b
skipped every stage (135 stamps with the derivative's), and ``make
check-release-layouts`` holds the five final DEFs to release-5's hashes
(runs release-layouts-1 and long-pass-1).

What release 1.3 changed:

- The base top gets sixteen spare groups after its first global placement
  (``flow/brc/spares.tcl``). Fourteen stand on a 7 by 2 grid over the top's
  logic east of the front end, one at the centre of the sequencer-to-lane
  loop and one at the ring node, each of thirteen LVT cells and a tie.
  Inputs are tied low, outputs left open and gates dont_touch, flops are on
  their region's clock and chain, and every spare is fixed once legalized.
  The project's spare check gives the inventory (run spares-1). Stepping B
  is rerun on the new base by its own script and keeps every spare.
- Stepping C gets an interface section with its case table, an RTL patch (a
  resync flag beside ``wrap_boundary``, joined where the swap flags choose
  the bank from registers alone), a model patch, and a testbench patch
  written from the interface section with a directed test for each case.
  ``make test`` runs the benches and mutants of steppings B and C on their
  patched copies.
- Stepping C's layout is a scripted metal-only stage on stepping B's final
  database (``eco/c/metal.tcl``, ``flow/metal/``). The change moves nine
  pins onto three spares, and the router works in a scratch design that
  holds every other net as special wiring, so only the touched nets get new
  wire, on M2 to M4 (run brc_c-trial-1). The project's metal-only
  comparison shows the same instances and changes only in M1 to M4 and V1
  to V3 (run metal-only-2), and sign-off's ``frozen`` check of ``brc_c``
  holds the base layers and V4 to M9 to stepping B's.
- The top's setup loss in release 1.2 came from the slice's new input
  budgets, which moved the top's placement, and appeared in the top's
  repair after the tree. The grid played no part (run top-setup-loss-1).
- Every DRC window of both partition dies is now drawn by recorded seed
  runs without a violation (run drc-cover-2). The tops' windows are not
  (see below). ``make hold-correlation`` compares like with like and exits
  0 on the release layouts (run hold-correlation-3).

.. figure:: figures/brc_c_metal.png
   :width: 560px
   :alt: stepping C's change

   Stepping C's change on the layout of run release-9: the three spares
   that it uses (red), the other spares (green) and the nets on the used
   spares' pins.

Open on the three revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Stepping B's and C's flat margin at 0.889 ns is +3 ps, against +16.2 ps
  in sign-off (run release-9; +2.0 and +20.1 ps in release 1.3). The flow's timer is 5 to 6 ps pessimistic on that cone, as
  measured in release 1.2. A repair limited to failing paths after the
  top's tree gave stepping B far more reserve on release 1.2's layout but
  lost 13 to 15 ps on an earlier one (run top-setup-loss-1), so it was not
  taken.
- Sign-off's DRC has not read every window of the tops. A top's run draws
  76 of its 378 windows, the same 76 on all three layouts and both grades.
  On release 1.3's layouts, further recorded seeds, each without a
  violation, brought the base top to 141 windows and stepping B's to 113;
  the tops of release 1.5 have had no seeded run. Of the 83 windows of a layout that hold top logic or a
  partition's edge, 41 stay undrawn on the base and 56 on stepping B. The
  top's own cells hold no HB cell and no other barred cell but the
  platform's fill, and every window inside the partitions is drawn by the
  partitions' own runs (run drc-cover-2). What stays unread is the top's
  own logic and its wiring over and at the partitions' edges (run
  drc-cover-3). Each seeded top run takes about 33 minutes on two threads.
  This item is open.
- The metal change's routing step hides each branch's landing point from
  the held wire of its own net in the scratch design. The router then
  reports minimum-area marks at those points, which sign-off's routing
  check reads on the spliced layout, where branch and old wire are one
  shape.
- Writing stepping C's testbench from the interface brought up four points
  where its stepping C section leaves room (run brc_c-trial-1). The status
  edges after a swap are given in stepping B's section, for both steppings
  and the derivative. The other three (two resync beats in a row with a late
  synchronizer, the cycle in which ``run`` rises, and a resync beat lost in
  a core reset) are stated exactly only in the derivative's section, which
  has stepping C's function, and its testbench tests them (run
  bench-long-1). The cycle in which ``run`` rises counts as idle, and a
  request first seen one cycle later waits for the first wrap point, so the
  outputs can differ, which run brc_c-trial-1 recorded wrongly.
- The four-state simulator fails the ``programming`` test on every revision
  with unknown samples. The test reads band A coefficient words that it
  never writes against zero band A samples, and a four-state product of 0
  and an unknown word is unknown. The design and the bench are right, and
  the test passes once the SRAM words start from any known value. Sign-off
  runs the bench in Verilator, where it passes (run four-state-1).
- The design is well under the requirements' estimate of about 125,000
  cells. At TAPS = 6, the largest allowed, the block places 54,768 cells,
  224 of them spares: a slice 8,909 against 24,000, the front end 9,651
  against 20,000 and the top 9,481 (9,257 of its own) against 9,000 (run
  release-8).
  Nothing was added or cut to reach a size.
- One port budget keeps less than the 15 ps guard over the arrivals: on the
  base top of release 1.5 the front end's band inputs arrive 8.7 ps after
  their minimum of 0 at FF. The front end's control inputs (17.8 ps) and
  the slice's lane addresses (22.5 ps), which missed it on release 1.2's
  layouts (run port-budgets-3), now keep it. Sign-off's hold and the flat
  hold check pass (``make port-arrivals``, in the working build of run
  signoff-4).
- One mutant survives, in the front end (brc_fe 94, band B's delay line
  write pointer resets to 2). No stimulus at the ports can tell it apart,
  and the design review's mutant notes give the argument. Sign-off's own
  proof does not replace it, so it stands as a survivor within the bar (19
  of 20).
- The testbench does not check that the top's own clock gate closes, since
  that gate drives no SRAM and changes nothing at the ports. No mutant of
  the draw sits on it.
- The top's SPEF written by sign-off leaves the partition pins out of each
  net, so the flat timing check reads the flow's own final SPEF of the top.
- SRAM timing and power rest on a typical-only model, so the figures that
  depend on them are estimates.

Earlier figures
---------------

Release 1.2's figures (commit 66a770b, run release-4) stand beside release
1.3's targets table for comparison. They are at 1.06 GHz unless the row says
fast, and "B" marks stepping B where it differs from the base.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Release 1.2
   * - Core clock, setup at SS
     - +24.4 ps slice, +31.6 ps front end, +104.7 ps top, B +72.0 ps, and
       fast +50.7, B +18.0, flat B +3.4 ps
   * - Hold, worst corner
     - +6.0 ps slice, +5.5 ps front end, +9.2 ps top, B +6.7 ps
   * - Ring clock and scan shift
     - shift setup slack +1.51, +1.39, +3.94 ns
   * - Port budgets
     - met, port-register spread 7.2 ps
   * - Insertion delay, skew
     - 228 and 43 ps
   * - Workload power at the top
     - 70.69 mW, B 70.70 mW
   * - Idle standard-cell power
     - 5.7%
   * - SLVT share
     - 9.7%
   * - Partition utilization, channels, outlines, pins, layers, drop
     - the same as release 1.3 (partitions not laid out again)
   * - Throughput, trigger alignment
     - 8.000, 15 cycles
   * - Size
     - 54,335 cells (top 9,048)
   * - Spare cells, stepping C change
     - none
   * - Stepping B change
     - 93 cells added
   * - Coverage, mutants
     - 100%, the same mutant counts, B 30/30 and 20/20
