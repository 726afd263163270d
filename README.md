# Jetty-BRC

Jetty-BRC is the band recombiner of one oscilloscope channel, in ASAP7 at
1.06 GHz and, in its fast grade, at 1.125 GHz on the same silicon. It takes
the channel's two digitized bands, eight 8-bit samples per core cycle each,
corrects offset and gain per sub-ADC, aligns the bands by a programmed
delay, and runs both through a bank of six-tap FIRs whose coefficients
follow the mixing phase of every output sample. It sends eight 10-bit
samples per cycle (8.5 GSa/s, or 9.0 GSa/s in the fast grade) to the
acquisition memory writer. The block is built in three levels: the top
`brc`, the front end `brc_fe` and the tap slice `brc_slice`, which is placed
four times. It holds 18 SRAMs.

Three revisions are delivered. The base swaps the coefficient bank as soon
as the ring asks for it, and its top carries sixteen groups of spare cells
for later metal changes. Stepping B, a functional ECO on the base top's
routed database, defers the swap to the next phase wrap and shows SWAP_DONE
in the status word. Stepping C, a metal-only change of stepping B built from
the spare cells, also serves a waiting swap at a running resync beat. All
three have the same outline, pins and partitions, stepping C has stepping
B's instances and every mask of stepping B but M1 to M4 and V1 to V3, and
each revision has one layout, closed at the fast grade's 0.889 ns and signed
off at both grades.

A long-delay derivative is under way for release 1.4. It is a second
design beside the three revisions, with a top `brc_long`, a front end
`brc_fe_long` and the same slices, in which each band's delay runs from 0 to
127 beats, and it takes stepping C's function into its RTL. Its first full
pass is laid out and signed off (see [Long-delay derivative](#long-delay-derivative-release-14-work-in-progress)).

<img src="doc/figures/brc_routed.png" width="560" alt="routed top level">

The routed top level of the base (run release-5): four tap slices in the
outer rows, the front end and the top's own logic in the middle row, band
pins west, sample pins east, ring, control and clock pins in the south
channel.

<img src="doc/figures/brc_c_metal.png" width="560" alt="stepping C's change">

Stepping C's change (run release-5): the three spares that it uses (red),
the other spares (green) and the nets on the used spares' pins.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`, at
SS, 0.63 V, 100 C unless the row says otherwise. Every revision is measured
on its one layout at both grades: "1.06 GHz" is the base grade at 0.943 ns
and "Fast" the fast grade at 0.889 ns. Where stepping B or C differs from
the base, its figure follows after "B" or "C". The last column but one gives
release 1.2's figure (commit 66a770b, at 1.06 GHz unless it says fast).

| Target | Limit | 1.06 GHz | Fast (1.125 GHz) | Release 1.2 | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS (func) | 0.943 or 0.889 ns, 28 ps uncertainty, 5% OCV | slack +24.4 ps slice, +31.6 ps front end, +104.6 ps top, B and C +74.1 ps; flat across the hierarchy +78 ps, B and C +56 ps | +13.4, +20.6, +50.6 ps, B and C +20.1 ps; flat +24 ps, B and C +2.0 ps | +24.4, +31.6, +104.7, B +72.0 ps; fast +50.7, B +18.0, flat B +3.4 ps | release-5 |
| Hold (8 ps uncertainty), worst corner | no negative slack | +6.0 ps slice, +5.5 ps front end, +7.9 ps top, B and C +7.7 ps; flat +8.1 ps at FF, +12.0 at TT, +21.0 at SS (B and C +7.5, +11.5, +18.1) | the same (hold does not depend on the period) | +6.0, +5.5, +9.2, B +6.7 ps | release-5 |
| Ring clock and scan shift | 10 ns, both modes timed, scan_en an input | shift setup slack +1.51, +1.39, +3.94 ns, B and C +3.94 ns; every chain shifts in every revision | the same | +1.51, +1.39, +3.94 ns | release-5 |
| Port budgets | band 330 ps, run and resync 470 ps, samples 510 ps, ring and shift 4 ns, from the mean clock arrival; partitions 80% of the period | met; port-register spread 10.6 ps at the top, B and C 10.5 ps (limit 30 ps) | met, partition maximum 711 ps | met, 7.2 ps | release-5 |
| Insertion delay, skew over all levels at SS | 595 ps, 100 ps | 230 ps and 45 ps over 9,397 sinks, 9,399 in B and C | the same tree | 228 and 43 ps | release-5 |
| Workload power at the top | reported at both grades | 70.69 mW, B 70.70 mW | 72.99 mW, B 73.00 mW | 70.69, B 70.70 mW | release-5 |
| Idle standard-cell power, run low | at most 15% of full load | 5.7% (2.23 against 39.23 mW), the same in B and C | 5.5% (2.27 against 41.55 mW, full load at 0.889 ns), B and C 2.28 against 41.56 mW | 5.7% | release-5 |
| SLVT share | at most 28% of cells at every level | 9.6% of all cells: slice 7.1%, front end 25.0%, top 3.3% (B and C 3.5%) | the same layout | 9.7% | release-5 |
| Partition utilization | 54% as placed | 54.3% slice, 53.6% front end as placed; 55.3% and 54.9% in the final layout | the same layout | the same (partitions not laid out again) | release-5 |
| Channels | at most 12 um | 11.95 um widest, 9.95 um narrowest | the same | the same | release-5 |
| Top outline | about 2:1, die at most 36,700 um2 | 270.000 x 135.810 um (1.99:1), 36,668.7 um2, in every revision | the same | the same | release-5 |
| Partition outlines | die at most 5,010 and 3,870 um2 | 5,008.1 um2 slice, 3,865.8 um2 front end | the same | the same | release-5 |
| Pin sides | bands west, samples east, ring and control south | as placed at the top; one pin order for every revision, unchanged | the same | the same | release-5, make test |
| Routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | as routed; stepping C's new wire on M2 to M4 | the same | the same | release-5 |
| Static drop, 3% per rail shared | top 2.2%, each partition 0.8%, at the grade's workload | top 1.52% (B and C 1.52%); slice 0.42%; front end 0.55% | top 1.57%; slice 0.44%; front end 0.57% | the same | release-5 |
| Throughput | 8 samples per cycle | 8.000 in every revision | 8.000 | 8.000 | release-5 (workload run) |
| Trigger alignment, zero band delay | at most 17 cycles (the locked testbench asserts 15) | 15 in every revision | 15 | 15 | release-5 (workload run) |
| Size | cell ceilings 19,000 top, 22,000 front end, 20,000 slice | 54,668 cells (slice 8,909 x 4, front end 9,651, top 9,381: 9,157 of its own and 224 spares), B's top 9,440 (9,216 and 224), and 18 SRAMs | the same layout | 54,335 (top 9,048) | release-5 |
| Spare cells | about 14 groups at 20 um in the top logic, one by the loop, one by the ring node; clock and chain of the region | 16 groups of 13 LVT cells and a tie: 208 spares and 16 ties; 15 flops on chain 10 (14 gated, the loop's on the core clock ahead of the gates), one on ring_clk in chain 11 | the same | none | spares-1, release-5 |
| Stepping B change | at most 200 top cells added or moved, new flops on existing leaves and chains | 94 added, none moved; 2 new flops in chain 10; every spare kept; proved equal to the patched RTL | the same ECO | 93 added | release-5 |
| Stepping C change | no instance added, removed, moved or resized; masks within M1 to M4 and V1 to V3 | none; masks changed M1, M2, M3, M4, V1, V2, V3; 3 spares used, within 9.6 um of the nearest pin of each net that they join; proved equal to its RTL | the same change | none | metal-only-2, brc_c-trial-1, release-5 |
| Coverage | 90% of lines and branches | 100% at every level and in steppings B and C | the same, in the fast configurations' own runs | 100% | release-5 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30/30 and 20/20, front end 30/30 and 19/20, slice 30/30 and all of its control mutants, B and C 30/30 and 20/20 | the same, in the fast configurations' own runs | the same, B 30/30 and 20/20 | release-5 |

## Status

This is release 1.3 of the three revisions. It adds the spare cells to the
base top and stepping C, the first metal-only change. In one `make signoff
SIGNOFF_OPTIONS=--release` from an empty build of commit 9f7ce76 (run
release-5, 60 minutes), the installed `signoff` command gives SIGNOFF PASS
with the release bars and the lock check at all ten configurations,
brc_slice, brc_fe, brc, brc_b and brc_c at 1.06 GHz and the same with
`_fast` at 1.125 GHz, with no pending row. The project's checks pass on the
three revisions at both grades, and so do stepping C's metal-only comparison
with stepping B and the equivalence of both steppings' netlists with their
RTL. `make` builds the hand-off views of the three revisions (run views-5),
and `.ci/run` passes from a clean clone of the same commit with an empty
HOME (run ci-6). The release run's layouts are byte for byte those of the
working build's whole sign-off (run signoff-2), which recorded the figures.
The commits after 9f7ce76 change documents, records, pictures, the DRC
coverage script (`flow/drc_cover.py`, which reads top windows too), the pin order
table's header and the tools' notes, and add the long-delay derivative
beside the three revisions. None of them changes a file that a stage of the
three revisions reads: `make layout` at commit e6b0c3b skipped every stage,
135 stamps with the derivative's, and `make check-release-layouts` holds the five final
DEFs to release-5's hashes (runs/release-layouts-1.rst, long-pass-1.rst).

Release 1.2 is commit 66a770b (run release-4), release 1.1 commit 862a32b
and release 1.0 commit 9896668; each stays rebuildable from its commit. The
RTL is frozen at commit 2493196 (see *Jetty-BRC plan*, section "RTL
freeze"). Stepping B's RTL is the patch in `eco/`, stepping C's the patch in
`eco/c/` on top of it. The testbench, its SRAM models, the golden cases and
stepping B's testbench patch are the locked copies, unchanged since release
1.0; stepping C's testbench patch is the project's own.

What release 1.3 changed:

- The base top gets sixteen spare groups after its first global placement
  (`flow/brc/spares.tcl`): fourteen on a 7 by 2 grid over the top's logic
  east of the front end, one at the centre of the sequencer-to-lane loop and
  one at the ring node, each of thirteen LVT cells and a tie. Inputs are
  tied low, outputs open, gates dont_touch, flops on their region's clock
  and chain, and every spare is fixed once legalized. The project's spare
  check gives the inventory (runs/spares-1.rst). Stepping B is rerun on the
  new base by its own script and keeps every spare.
- Stepping C: an interface section with its case table, an RTL patch (a
  resync flag beside `wrap_boundary`, joined where the swap flags choose the
  bank from registers alone), a model patch, and a testbench patch written
  from the interface section with a directed test for each case. `make test`
  runs the benches and mutants of steppings B and C on their patched copies.
- Stepping C's layout is a scripted metal-only stage on stepping B's final
  database (`eco/c/metal.tcl`, `flow/metal/`): the change moves nine pins
  onto three spares, and the router works in a scratch design that holds
  every other net as special wiring, so only the touched nets get new wire,
  on M2 to M4 (runs/brc_c-trial-1.rst). The project's metal-only comparison
  shows the same instances and changes only in M1 to M4 and V1 to V3
  (runs/metal-only-2.rst), and sign-off's `frozen` check of `brc_c` holds the
  base layers and V4 to M9 to stepping B's.
- The top's setup loss in release 1.2 came from the slice's new input
  budgets, which moved the top's placement, and appeared in the top's repair
  after the tree; the grid played no part (runs/top-setup-loss-1.rst).
- Every DRC window of both partition dies is now drawn by recorded seed
  runs without a violation (runs/drc-cover-2.rst); the tops' are not (see
  below). `make hold-correlation` compares like with like and exits 0 on
  the release layouts (runs/hold-correlation-3.rst).

Open and known weaknesses:

- Stepping B's and C's flat margin at 0.889 ns is +2.0 ps (flow timer, 5 to
  6 ps pessimistic on that cone in release 1.2's measurement), against +20.1
  ps in sign-off. A repair limited to failing paths after the top's tree
  gave stepping B far more reserve on release 1.2's layout but lost 13 to
  15 ps on an earlier one (runs/top-setup-loss-1.rst), so it was not taken.
- Sign-off's DRC has not read every window of the tops. A top's run draws 76
  of its 378 windows, the same 76 on all three layouts and both grades.
  Further recorded seeds, each without a violation, brought the base top to
  141 windows and stepping B's to 113; stepping C has only its release draw
  of 76. Of the 83 windows a layout that hold top logic or a partition's edge,
  41 stay undrawn on the base and 56 on stepping B. The top's own cells hold
  no HB cell and no other barred cell but the platform's fill, and every
  window inside the partitions is drawn by the partitions' own runs
  (runs/drc-cover-2.rst); what stays unread is the top's own logic and its
  wiring over and at the partitions' edges (runs/drc-cover-3.rst). Each
  seeded top run takes about 33 minutes on two threads. This item is open.
- The metal change's routing step hides each branch's landing point from the
  held wire of its own net in the scratch design; the router then reports
  minimum-area marks at those points, which sign-off's routing check reads
  on the spliced layout, where branch and old wire are one shape.
- Writing stepping C's testbench from the interface brought up four points
  where its stepping C section leaves room (runs/brc_c-trial-1.rst). The
  derivative's section, which has stepping C's function, now states each
  exactly and its testbench tests them (runs/bench-long-1.rst); stepping C's
  own section stays as released. SWAP_DONE reaches the ring within the
  stated five ring_clk cycles with no edge to spare: the first STATUS read
  that sees a swap finished executes at the sixth ring_clk edge after the
  serve, or the seventh when a synchronizer resolves late. One of the four
  points was recorded wrongly: the cycle in which `run` rises counts as
  idle, and a request first seen one cycle later waits for the first wrap
  point, so the outputs can differ.
- The interface's commit rule on a resync ("less than DELAY_B cycles before
  [the copy] starts") is loose at its edges. The RTL drops a resync from
  DELAY_B + 2 cycles before the first copy cycle and keeps one in the copy's
  last two cycles. The base's page stays as released; the derivative's
  section gives the exact window counted from the COMMIT flit.
- The four-state simulator fails the `programming` test on every revision
  with unknown samples: the test reads band A coefficient words that it
  never writes against zero band A samples, and a four-state product of 0
  and an unknown word is unknown. The design and the bench are right, and
  the test passes once the SRAM words start from any known value; sign-off
  runs the bench in Verilator, where it passes (runs/four-state-1.rst).
- The design is well under the requirements' estimate of about 125,000
  cells. At TAPS = 6, the largest allowed, the block places 54,668 cells,
  224 of them spares: a slice 8,909 against 24,000, the front end 9,651
  against 20,000 and the top 9,381 (9,157 of its own) against 9,000.
  Nothing was added or cut to reach a size.
- Two port budgets keep less than the 15 ps guard over the arrivals that set
  them: the front end's control inputs 13.6 ps and the slice's lane
  addresses 14.9 ps (runs/port-budgets-3.rst, on release 1.2's layouts).
- One mutant survives, in the front end (brc_fe 94: band B's delay line write
  pointer resets to 2). No stimulus at the ports can tell it apart, and the
  design review's mutant notes give the argument. Sign-off's own proof does
  not replace it, so it stands as a survivor within the bar (19 of 20).
- The testbench does not check that the top's own clock gate closes, since
  that gate drives no SRAM and changes nothing at the ports. No mutant of the
  draw sits on it.
- The top's SPEF written by sign-off leaves the partition pins out of each
  net, so the flat timing check reads the flow's own final SPEF of the top.
- SRAM timing and power rest on a typical-only model, so the figures that
  depend on them are estimates.

## Long-delay derivative (release 1.4, work in progress)

The next scope's front end skews its bands by more than 63 beats, so the
derivative widens `DELAY_A` and `DELAY_B` to 7 bits (bits 6:0 and 14:8 of
the DELAY word) and holds each band in a 128-word `fakeregfile_128x64`
delay line. The top's run and resync delay is 128 entries deep, and the
drain after `run` falls or a core reset ends is 160 cycles, so that the
gates never close on a beat still in a line. Everything else is stepping
C's function. Its sources are patches in `eco/long/`, applied after stepping
B's and C's (`make eco-source-long`, into `build/eco/src_long`), so the three
revisions build from the same files as before. *Jetty-BRC interface*,
section "Long-delay derivative", specifies it, and *Jetty-BRC plan*, section
"Long-delay derivative", derives its floorplan.

<img src="doc/figures/brc_long_routed.png" width="560" alt="routed long-delay top">

The routed long-delay top (run long-pass-1), on its frozen outline of
270.000 x 131.220 um: the front end is lower and wider than the base's, and
the horizontal channels are 7.29 um.

The first full pass is in run long-pass-1, at commit e6b0c3b: both new
levels from RTL to GDS at 0.889 ns, one whole sign-off run of each of the
four configurations, which all give SIGNOFF PASS (run with `--record`, so
the record check wrote its rows rather than comparing), and the project's
checks on the derivative, 15 of 15 at both grades. A whole `make signoff`
from an empty build of a clean clone of 6460fb6 then rebuilt every layout
byte for byte and passed all fourteen configurations and every check of
both releases in 85 minutes, the derivative's runs comparing their recorded
figures (run signoff-3). `make test` runs the
derivative's model, testbench and mutants and its early sign-off too, and
`.ci/run` passes from a clean clone of aaf10e5 with an empty HOME in 543 s
(run ci-9).

| Figure | Limit | 1.06 GHz | Fast (1.125 GHz) | Run |
|---|---|---|---|---|
| Setup at SS | 0.943 or 0.889 ns, 28 ps uncertainty, 5% OCV | front end +40.2 ps, top +120.6 ps, flat +73.4 ps | +19.8, +66.6 ps, flat +19.4 ps | long-pass-1 |
| Hold | no negative slack | front end +8.4 ps, top +8.9 ps; flat +8.4 ps at FF, +14.2 at TT, +22.1 at SS | the same | long-pass-1 |
| Insertion and skew at SS | 595 ps, 100 ps | 234 and 43 ps over 9,665 sinks | the same tree | long-pass-1 |
| Workload power at the top | reported | 71.65 mW | 73.98 mW | long-pass-1 |
| Idle standard-cell power | at most 15% | 6.4% (2.562 of 40.110 mW) | 6.2% (2.620 of 42.477 mW) | long-pass-1 |
| SLVT share | at most 28% at every level | top 5.1%, front end 25.0%, slice 7.1%, all 10.0% | the same | long-pass-1 |
| Static drop | top 2.2%, each partition 0.8% | top 1.60%, front end 0.39% | 1.65%, 0.41% | long-pass-1 |
| Front end utilization | 54% as placed | 54.3% | the same | long-pass-1 |
| Outline | top about 2:1 | front end 115.824 x 36.180 um (4,190.5 um2); top 270.000 x 131.220 um (35,429.4 um2, 2.06:1), channels 7.29 and 11.95 um | the same | brc_fe_long-floorplan-1, brc_long-channels-1 |
| Pins | the base's sides and order | top as the base's; front end as the base's, its east control pins on their edge in the placer's order | the same | long-pass-1, pin-sides-1 |
| Size | ceilings 20,000 front end, 19,400 top | front end 10,325; top 10,417 (10,193 of its own and 224 spares); 56,378 cells in all | the same | long-pass-1 |
| Throughput, latency at zero delay | 8 samples a cycle, at most 17 cycles | 8.000, 15 | the same | long-pass-1 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 in control | 100%; front end 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | the same | long-pass-1, bench-long-1 |

The front end's outline came from five core heights, every one of which
routed globally without overflow, and the lowest was frozen
(runs/brc_fe_long-floorplan-1.rst). With it, 10 um channels would already
give 1.98:1; the channels were still narrowed to about 7.4 um as the design
review's LD-2 asks, and routed there (runs/brc_long-channels-1.rst).

Open on the derivative:

- The outline's die area is not yet a goal among the locked limits, and
  release 1.4 waits for it.
- Each top run draws 76 of the die's 378 DRC windows, as on the base's tops.
- Four input groups arrive less than the project's 15 ps guard after their
  minimum budgets in `brc_long`: the front end's band (5.8 ps) and control
  inputs (8.6 ps), and the slice's windows (6.2 ps) and write bus (14.6 ps),
  at FF (runs/long-port-budgets-1.rst). The front end still carries the base
  front end's budgets, and the slice's are frozen.
- The top places about 700 cells more of its own than the plan's estimate
  of 9,500, within its ceiling.
- Three mutants survive that no stimulus at the ports can tell apart: the
  delay SRAM's write clock inverted, at both levels, and band B's write
  pointer resetting to 2 in the front end (runs/bench-long-1.rst).
- The testbench's tables of outcomes when a synchronizer resolves late are
  derived from the RTL; simulation never resolves one late.
- No pending row is listed: the project's testbench folder carries none,
  and every run passed without one.
- Not yet run on the derivative: the hand-off views, `make hold-correlation`
  and `make slack-groups`.

## Building and testing

| Command | What it does |
|---|---|
| `make test` | The CI test: model self-tests (base and patched), testbench and mutants at every level, the testbenches and mutants of steppings B and C on their patched copies, the slice through placement with its checks and equivalence, early sign-off of every level; then the long-delay derivative's testbench and mutants at brc_fe_long and brc_long, brc_fe_long's placement check, and the early sign-off of both |
| `make signoff` | The three revisions from RTL to GDS at every level (the base layout with its spares, the stepping B ECO on it, the stepping C metal change on B), then the long-delay derivative's front end and top (`make layout-long`), a whole sign-off run of the ten configurations of release 1.3 (brc_slice, brc_fe, brc, brc_b and brc_c at 1.06 GHz, and the same with `_fast` at 1.125 GHz) and the derivative's four (brc_fe_long and brc_long, each with `_fast`), then the project's own checks on every revision at both grades, stepping C's metal-only comparison and both steppings' equivalence. `SIGNOFF_OPTIONS=--release` adds the release bars to the runs of release 1.3, and `LONG_SIGNOFF_OPTIONS` adds options to the derivative's. The last lines list what each release has signed off and what it has not, and the command fails while anything is not |
| `make` | The hand-off views of each revision, in `build/views/base`, `build/views/b` and `build/views/c`, with a folder of constraints and timing views for each grade |
| `make checks`, `make checks-b`, `make checks-c`, `make checks-long`, and each with `-fast` | The project's own checks on a signed-off build, for each revision and grade, the spare inventory among them, and for the derivative its pins against the base's |
| `make check-metal-only`, `make checks-spares-selftest`, `make check-metal-only-selftest`, `make checks-pin-sides-selftest` | Stepping C's instances and GDS masks against stepping B's, and the spare, metal-only and pin checks on spoiled copies, where they must fail |
| `make equiv-brc_b`, `make equiv-brc_c` | Each stepping's final netlist proved equal to its patched RTL |
| `make picture-brc_c` | The close-up of stepping C's change with its spares |
| `make hold-report-LEVEL`, `make hold-ends-LEVEL` | A partition's hold buffers by endpoint class, and its hold slack after global routing against the final layout |
| `make hold-correlation`, `make port-arrivals` | Hold slack of the flow against sign-off's and the flat hierarchy's, and the top's arrivals at the partitions' inputs, on a signed-off build |
| `make utilization-final` | Each partition's utilization in its final layout, by the script of the utilization check |
| `make slack-groups SLACK_BUILD=DIR SLACK_PERIOD_PS=889` | Setup at SS and hold at FF at every endpoint of a signed-off build, at a given core period, each level alone and flat, and the failing endpoints grouped by register |

`.ci/run` installs what the build needs and runs `make test`. The build
writes under `build/`, which may be a link to a larger disk. Stepping B's
sources are the base's with the patches in `eco/` applied (`make eco-source`
writes them into `build/eco/src`), and stepping C's are stepping B's with the
patches in `eco/c/` applied (`make eco-source-c`, into `build/eco/src_c`).

The project needs the installed `signoff` command, which is the sign-off of
every level (`signoff help`); only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence programs are named,
with their versions and the step each runs, in [tools/README.rst](tools/README.rst).
The layout flow is OpenROAD-flow-scripts with the project's own hooks under
`flow/`. The ECO's patch step also calls the Z3 solver that is installed on
the machine.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file (the base revision) |
| `eco/` | stepping B's RTL, model and testbench patches, and the step that applies them to a copy; `eco/c/` stepping C's patches and its metal change script; `eco/long/` the long-delay derivative's RTL, model and testbench patches |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the reference model, its self-test and the golden case generator |
| `tests/cases/` | golden vectors written by `model/make_cases.py` |
| `doc/` | the plan, the interface specification (every revision), the partition interfaces, the design review and the integration notes |
| `constraints/` | SDC of every level in the func and shift modes; the core period comes from `CORE_PERIOD_PS` |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, spare cells, scan, clock tree, repair, the stepping B ECO stage, the metal-only stage of stepping C (`flow/metal/`), the views, checks |
| `signoff/` | sign-off configurations (brc_b and brc_c are steppings B and C, `_fast` the fast grade) with the files that the grades share, locked limits and the project's own checks (`signoff/scripts/`) |
| `runs/` | the run table (`runs.csv`), the record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the tools, with their versions |
