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

The base swaps the coefficient bank as soon as the ring asks for it, and its
top carries sixteen groups of spare cells for later metal changes. Stepping
B, a functional ECO on the base top's routed database, defers the swap to
the next phase wrap and shows SWAP_DONE in the status word. Stepping C, a
metal-only change of stepping B built from the spare cells, also serves a
waiting swap at a running resync beat. The three revisions share the
outline, pins and partitions, and each has one layout, closed at the fast
grade's 0.889 ns and signed off at both grades.

The long-delay derivative is a second design beside them. Its top
`brc_long` and front end `brc_fe_long` reuse the signed-off tap slices, and
each band's delay runs from 0 to 127 beats in a 128-word delay line.
Everything else is stepping C's function.

Release 1.5 repairs the crossing of the core reset and of the commit and
swap handshakes to the ring, which all four tops share: every core reset
now shows as CORE_RESET, both resets together clear the requests, and a
handshake keeps its phase through a reset of either side (see the [release
notes](doc/releases.rst#core-reset-crossing-repair)). The partitions keep
their released layouts, and the four tops are laid out again by their own
scripts.

<img src="doc/figures/brc_routed.png" width="420" alt="routed top level">

The routed top level of the base (run release-9): four tap slices in the
outer rows, the front end and the top's own logic in the middle row, band
pins west, sample pins east, and ring, control and clock pins in the south
channel.

## Targets

Figures come from the run named in the last column, recorded in `runs/`, at
SS, 0.63 V, 100 C unless the row says otherwise. Every revision is measured
on its one layout at both grades, the base grade at 0.943 ns and the fast
grade at 0.889 ns. Where stepping B or C differs from the base, its figure
follows after "B" or "C". The rows marked "long-delay" give the derivative's
front end and top, and its slices are the base's. Release 1.2's figures are
kept in the [release notes](doc/releases.rst#earlier-figures).

| Target | Limit | 1.06 GHz | Fast (1.125 GHz) | Run |
|---|---|---|---|---|
| Core clock, setup at SS (func) | 0.943 or 0.889 ns, 28 ps uncertainty, 5% OCV | slack +24.4 ps slice, +31.6 ps front end (release-5), +111.3 ps top, B and C +70.2 ps; flat across the hierarchy +78 ps, B and C +57 ps | +13.4, +20.6 ps (release-5), top +57.3 ps, B and C +16.2 ps; flat +24 ps, B and C +3 ps | release-9 |
| Setup, long-delay | the same | front end +30.9 ps (release-7), top +142.0 ps, flat +73 ps | +19.1 ps (release-7), top +88.0 ps, flat +19 ps | release-9 |
| Hold (8 ps uncertainty), worst corner | no negative slack | +6.0 ps slice, +5.5 ps front end (release-5), +8.9 ps top, B +7.1 ps, C +6.2 ps; flat +8.4 ps at FF, +14.2 at TT, +24.2 at SS (B +8.1, C +6.5 at FF, both +14.2 at TT and +24.2 at SS) | the same (hold does not depend on the period) | release-9 |
| Hold, long-delay | no negative slack | front end +7.7 ps (release-7), top +7.7 ps; flat +7.4 ps at FF, +11.1 at TT, +16.1 at SS | the same | release-9 |
| Ring clock and scan shift | 10 ns, both modes timed, scan_en an input | shift setup slack +1.51, +1.39 ns (release-5), top +3.90 ns, B and C +3.91 ns; every chain shifts in every revision | the same | release-9 |
| Port budgets | band 330 ps, run and resync 470 ps, samples 510 ps, ring and shift 4 ns, from the mean clock arrival; partitions 80% of the period | met; the top's port registers within 4.4 ps of their mean clock arrival, B and C 4.5 ps (limit 47 ps); front end band inputs 8.7 ps after their minimum at FF | met, partition maximum 711 ps | release-9, reset-crossing-layouts-1 |
| Port budgets, long-delay | the same; every partition input 15 ps or more after its minimum at FF | met; the closest groups 15.0 ps (front end `scan_in`), 16.8 ps (front end band inputs), 19.7 ps (control); the band maximum keeps 25.7 ps at SS | met | reset-crossing-layouts-1 |
| Insertion delay, skew over all levels at SS | 595 ps, 100 ps | 223 ps and 38 ps over 9,407 sinks, B 224 and 38 ps over 9,409 | the same tree | release-9 |
| Insertion and skew, long-delay | 595 ps, 100 ps | 234 and 40 ps over 9,675 sinks | the same tree | release-9 |
| Workload power at the top | reported at both grades | 70.78 mW, B 70.80 mW | 73.08 mW, B 73.10 mW | release-9 |
| Workload power, long-delay | reported | 71.68 mW | 74.01 mW | release-9 |
| Idle standard-cell power, run low | at most 15% of full load | 5.8% (2.266 against 39.360 mW), B 2.272 against 39.380 mW | 5.6% (2.313 against 41.677 mW, full load at 0.889 ns), B and C 2.320 against 41.707 mW | release-9 |
| Idle power, long-delay | at most 15% | 6.4% (2.568 of 40.150 mW) | 6.2% (2.627 of 42.517 mW) | release-9 |
| SLVT share | at most 28% of cells at every level | 9.7% of all cells: slice 7.1%, front end 25.0%, top 3.8% (B 3.9%) | the same layout | release-9 |
| SLVT share, long-delay | at most 28% at every level | top 6.2%, front end 25.0%, slice 7.1%, all 10.1% | the same | release-9 |
| Partition utilization | 54% as placed | 54.3% slice, 53.6% front end as placed; 55.3% and 54.9% in the final layout | the same layout | release-5 |
| Front end utilization, long-delay | 54% as placed | 54.0% | the same | release-7 |
| Channels | at most 12 um | 11.95 um widest, 9.95 um narrowest | the same | release-5 |
| Top outline | about 2:1, die at most 36,700 um2 | 270.000 x 135.810 um (1.99:1), 36,668.7 um2, in every revision | the same | release-5 |
| Partition outlines | die at most 5,010 and 3,870 um2 | 5,008.1 um2 slice, 3,865.8 um2 front end | the same | release-5 |
| Outline, long-delay | top about 2:1, die at most 4,195 um2 front end and 35,450 um2 top | front end 115.824 x 36.180 um (4,190.5 um2); top 270.000 x 131.220 um (35,429.4 um2, 2.06:1), channels 7.29 and 11.95 um | the same; both die-area goals met | release-7, brc_fe_long-floorplan-1, brc_long-channels-1 |
| Pin sides | bands west, samples east, ring and control south | as placed at the top; one pin order for every revision, unchanged | the same | release-5, make test |
| Pins, long-delay | the base's sides and order | top as the base's; front end as the base's, its east control pins on their edge in the placer's order | the same | release-7, pin-sides-1 |
| Routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | as routed; stepping C's new wire on M2 to M4 | the same | release-5 |
| Static drop, 3% per rail shared | top 2.2%, each partition 0.8%, at the grade's workload | top 1.52% (B and C 1.52%); slice 0.42%; front end 0.55% | top 1.57%; slice 0.44%; front end 0.57% | release-9 |
| Static drop, long-delay | top 2.2%, each partition 0.8% | top 1.60%, front end 0.53% | 1.65%, 0.55% | release-9 |
| Throughput | 8 samples per cycle | 8.000 in every revision | 8.000 | release-5 (workload run) |
| Trigger alignment, zero band delay | at most 17 cycles (the locked testbench asserts 15) | 15 in every revision | 15 | release-5 (workload run) |
| Throughput and latency, long-delay | 8 samples a cycle, at most 17 cycles | 8.000, 15 | the same | release-7 |
| Size | cell ceilings 19,000 top, 22,000 front end, 20,000 slice | 54,768 cells (slice 8,909 x 4, front end 9,651, top 9,481: 9,257 of its own and 224 spares), B's top 9,568 (9,344 and 224), and 18 SRAMs | the same layout | release-9 |
| Size, long-delay | ceilings 20,000 front end, 19,400 top | front end 10,210; top 10,695 (10,471 of its own and 224 spares); 56,541 cells in all | the same | release-9 |
| Spare cells | about 14 groups at 20 um in the top logic, one by the loop, one by the ring node; clock and chain of the region | 16 groups of 13 LVT cells and a tie: 208 spares and 16 ties; 15 flops on chain 10 (14 gated, the loop's on the core clock ahead of the gates), one on ring_clk in chain 11 | the same | spares-1, release-5 |
| Stepping B change | at most 200 top cells added or moved, new flops on existing leaves and chains | 118 added (with 16 buffers that isolate far ECO loads), none moved; 2 new flops in chain 10; every spare kept; proved equal to the patched RTL through its synthesized netlist | the same ECO | release-9, reset-crossing-layouts-1 |
| Stepping C change | no instance added, removed, moved or resized; masks within M1 to M4 and V1 to V3 | none; masks changed M1, M2, M3, M4, V1, V2, V3; 3 spares used, each within 4.9 um of another pin of every net that it joins (limit 10 um); proved equal to its RTL through its synthesized netlist | the same change | release-9, reset-crossing-layouts-1 |
| Coverage | 90% of lines and branches | 100% at every level and in steppings B and C | the same, in the fast configurations' own runs | release-9 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30/30 and 20/20, front end 30/30 and 19/20, slice 30/30 and all of its control mutants, B and C 30/30 and 20/20 | the same, in the fast configurations' own runs | release-9 |
| Coverage and mutants, long-delay | 90%; 26 of 30, 14 of 20 in control | 100%; front end 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | the same | release-7 (front end), reset-crossing-tests-1 (top) |

## Status

This is release 1.5.1, commit 4ae1d33: release 1.5 with stepping B's new
gate on `wrap_boundary` placed beside the loop group's spare cells, so that
stepping C's metal change joins every net within 10 um of its spares. In
one `make signoff SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release`
from an empty build of a clean clone of that commit (run release-9, 82
minutes), the installed `signoff` command gives SIGNOFF PASS with the
release bars, the lock check and the record check at all fourteen
configurations, with no pending row; every project check passes, and
`make signoff` exits 0. The final DEFs equal those of the working build
byte for byte (runs signoff-5 and signoff-4), and the partitions' equal
their released ones. `make` builds the hand-off views of every revision
and of the derivative from that build (run views-8), and `.ci/run` passes
from a clean clone with an empty HOME (run ci-12). The figures in the
targets table come from the runs that they name. The commits after 4ae1d33
change documents and records only. Every release and its changes are
listed in the [release notes](doc/releases.rst).

Closed in release 1.5.1:

- Stepping C's spare inventory passes at both grades: its three spares lie
  within 4.9 um of another pin of every net that they join, against 10 um
  (run [release-9](runs/release-9.rst)). Stepping
  B's placement starts its gate on `wrap_boundary` beside the loop group's
  spare AND, which stepping C puts in front of it ([release
  notes](doc/releases.rst#stepping-cs-spare-distance)).

Closed in release 1.5:

- Every core reset of four clk edges shows as CORE_RESET, both resets
  together clear the requests, a handshake keeps its phase through a reset
  of either side, and STATUS never reads the core idle while it is in reset
  or draining, in every revision at both grades ([tests
  fail before and pass after](runs/reset-crossing-tests-1.rst), [probes of
  the interface's figures](runs/interface-probes-2.rst)).
- The four tops [laid out again](runs/reset-crossing-layouts-1.rst) by
  their own scripts, stepping B as an ECO on the new base and stepping C as
  a metal-only change of B, and signed off at both grades; the partitions
  keep their released layouts byte for byte.
- *Jetty-BRC interface* states the reset crossing, the commit window, the
  commit and swap status edges and the coefficient write window exactly.
- Every partition input of the derivative keeps the 15 ps guard, and its
  band maximum now keeps 25.7 ps at SS.

Open:

- Sign-off's DRC reads 76 of the 378 windows of each top, and seeded runs
  reached only part of the rest on earlier layouts ([three
  revisions](doc/releases.rst#open-on-the-three-revisions),
  [derivative](doc/releases.rst#open-on-the-derivative)).
- The base top's front end band inputs keep 8.7 ps, under the 15 ps guard
  ([release notes](doc/releases.rst#open-on-the-three-revisions)).
- The repair's [open points](doc/releases.rst#open-on-the-repair): the
  flag's length assumes the specified ring clock, the steppings' equivalence
  goes through their synthesized netlists, the metal cut can leave a piece
  under minimum area, and the test's known limits.
- Mutants that no stimulus at the ports can tell apart survive, one in the
  [base front end](doc/releases.rst#open-on-the-three-revisions) and the
  delay SRAM's write clock in the
  [derivative](doc/releases.rst#open-on-the-derivative).
- The four-state simulator [fails the `programming`
  test](doc/releases.rst#open-on-the-three-revisions) on every revision, on
  unwritten SRAM words and not a design fault.
- The testbenches of steppings B and C carry [three
  faults](doc/releases.rst#open-on-the-derivative) that the derivative's
  testbench no longer has.
- Known weaknesses that need no change to the design are listed with each
  release's [open items](doc/releases.rst).

## Building and testing

| Command | What it does |
|---|---|
| `make test` | The CI test: model self-tests (base and patched), testbench and mutants at every level, the testbenches and mutants of steppings B and C on their patched copies, the slice through placement with its checks and equivalence, early sign-off of every level; then the long-delay derivative's testbench and mutants at brc_fe_long and brc_long, brc_fe_long's placement check, and the early sign-off of both |
| `make signoff` | The three revisions from RTL to GDS at every level (the base layout with its spares, the stepping B ECO on it, the stepping C metal change on B), then the long-delay derivative's front end and top (`make layout-long`), a whole sign-off run of the three revisions' ten configurations (brc_slice, brc_fe, brc, brc_b and brc_c at 1.06 GHz, and the same with `_fast` at 1.125 GHz) and the derivative's four (brc_fe_long and brc_long, each with `_fast`), then the project's own checks on every revision at both grades, stepping C's metal-only comparison, the equivalence of both steppings and of the derivative's two levels, and the partitions' layouts against their released hashes. `SIGNOFF_OPTIONS=--release` adds the release bars to the three revisions' runs, and `LONG_SIGNOFF_OPTIONS` adds options to the derivative's. The last lines list what each design has signed off and what it has not, and the command fails while anything is not |
| `make` | The hand-off views of each revision, in `build/views/base`, `build/views/b` and `build/views/c`, and of the long-delay derivative's brc_long and brc_fe_long in `build/views/long`, each with a folder of constraints and timing views for each grade, and the pin tables of both designs (`doc/pin_order.inc`, `doc/pin_order_long.inc`) |
| `make checks`, `make checks-b`, `make checks-c`, `make checks-long`, and each with `-fast` | The project's own checks on a signed-off build, for each revision and grade, the spare inventory among them, and for the derivative its pins against the base's |
| `make check-metal-only`, `make checks-spares-selftest`, `make check-metal-only-selftest`, `make checks-pin-sides-selftest` | Stepping C's instances and GDS masks against stepping B's, and the spare, metal-only and pin checks on spoiled copies, where they must fail |
| `make equiv-brc_b`, `make equiv-brc_c`, `make equiv-brc_fe_long`, `make equiv-brc_long` | Each stepping's final netlist proved equal to its patched RTL through its synthesized netlist, and each of the derivative's levels to the derivative's RTL |
| `make picture-brc_c` | The close-up of stepping C's change with its spares |
| `make hold-report-LEVEL`, `make hold-ends-LEVEL` | A partition's hold buffers by endpoint class, and its hold slack after global routing against the final layout |
| `make hold-correlation`, `make port-arrivals` | Hold slack of the flow against sign-off's and the flat hierarchy's, and the top's arrivals at the partitions' inputs, on a signed-off build. `CORRELATION_REVISION=long` takes the derivative, and `CORRELATION_PERIOD_PS=943` or `889` the sign-off runs of that grade |
| `make partition-guard-brc_long GUARD_ARRIVALS=FILE GUARD_RUN=NAME` | The long top's guard on the partitions' inputs, from the arrivals of `make port-arrivals ARRIVALS_TOP=brc_long` and the routed top's hold slack; it writes `flow/brc_long/partition_guard.tcl`, which is committed |
| `make utilization-final` | Each partition's utilization in its final layout, by the script of the utilization check |
| `make slack-groups SLACK_BUILD=DIR SLACK_PERIOD_PS=889` | Setup at SS and hold at FF at every endpoint of a signed-off build, at a given core period, each level alone and flat, and the failing endpoints grouped by register. `SLACK_REVISION=long` takes the derivative |

`.ci/run` installs what the build needs and runs `make test`. The build
writes under `build/`, which may be a link to a larger disk. Stepping B's
sources are the base's with the patches in `eco/` applied (`make eco-source`
writes them into `build/eco/src`), and stepping C's are stepping B's with the
patches in `eco/c/` applied (`make eco-source-c`, into `build/eco/src_c`).
The derivative's are stepping C's with the patches in `eco/long/` applied
(`make eco-source-long`, into `build/eco/src_long`).

The project needs the installed `signoff` command, which is the sign-off of
every level (`signoff help`); only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence programs are named,
with their versions and the step each runs, in [tools/README.rst](tools/README.rst).
The layout flow is OpenROAD-flow-scripts with the project's own hooks under
`flow/`. The ECO's patch step also calls the Z3 solver that is installed on
the machine.

