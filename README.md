# Jetty-BRC

Jetty-BRC is the band recombiner of one oscilloscope channel, in ASAP7 at
1.06 GHz. It takes the channel's two digitized bands, eight 8-bit samples per
core cycle each, corrects offset and gain per sub-ADC, aligns the bands by a
programmed delay, and runs both through a bank of six-tap FIRs whose
coefficients follow the mixing phase of every output sample. It sends eight
10-bit samples per cycle (8.5 GSa/s) to the acquisition memory writer. The
block is built in three levels: the top `brc`, the front end `brc_fe` and the
tap slice `brc_slice`, which is placed four times. It holds 18 SRAMs.

Two revisions are delivered. The base swaps the coefficient bank as soon as
the ring asks for it. Stepping B, a functional ECO on the base top's routed
database, defers the swap to the next phase wrap and shows SWAP_DONE in the
status word. Both have the same outline, pins and partitions.

<img src="doc/figures/brc_routed.png" width="560" alt="routed top level">

The routed top level of the base (run release-2): four tap slices in the
outer rows, the front end and the top's own logic in the middle row, band
pins west, sample pins east, ring, control and clock pins in the south
channel.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`, at
SS, 0.63 V, 100 C unless the row says otherwise. Where stepping B differs
from the base, its figure follows after "B".

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 0.943 ns period, 28 ps uncertainty, 5% OCV | slack +15.4 ps slice, +5.4 ps front end, +118.1 ps top, B +17.7 ps; flat across the hierarchy +25 ps, B +5 ps | release-2 |
| Hold (8 ps uncertainty), worst corner | no negative slack | +7.5 ps slice, +9.4 ps front end, +12.6 ps top, B +12.7 ps; flat +13 ps in both revisions | release-2 |
| Ring clock and scan shift | 10 ns, both modes timed, scan_en an input | shift setup slack +1.59, +1.31, +3.93 ns, B +3.93 ns | release-2 |
| Port budgets | band 330 ps, run and resync 470 ps, samples 510 ps, ring and shift 4 ns, from the mean clock arrival | met; port-register spread 4.4 ps at the top, B 4.5 ps (limit 30 ps) | release-2 |
| Insertion delay, skew over all levels at SS | 595 ps, 100 ps | 227 ps and 23 ps over 9,382 sinks, the same in B over 9,384 | release-2 |
| Idle standard-cell power, run low | at most 15% of full load | 5.8% (2.32 against 39.84 mW), the same in B | release-2 |
| SLVT share | at most 28% of cells | 6.7%, B 6.8% | release-2 |
| Partition utilization | 54% | 54.5% slice, 54.2% front end as placed; 56.6% and 57.8% in the final layout | release-2 |
| Channels | at most 12 um | 11.95 um widest, 9.95 um narrowest | release-2 |
| Top outline | about 2:1, die at most 36,700 um2 | 270.000 x 135.810 um (1.99:1), 36,668.7 um2, in both revisions | release-2 |
| Partition outlines | die at most 5,010 and 3,870 um2 | 5,008.1 um2 slice, 3,865.8 um2 front end | release-2 |
| Pin sides | bands west, samples east, ring and control south | as placed at the top; each partition's pin sides held by the floorplan check in CI; one pin order for both revisions | release-2, make test |
| Routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | as routed | release-2 |
| Static drop, 3% per rail shared | top 2.2%, each partition 0.8% | top 2.11% in both revisions; slice 0.41%; front end 0.73% | release-2 |
| Throughput | 8 samples per cycle | 8.000 in both revisions | release-2 (workload run) |
| Trigger alignment, zero band delay | at most 17 cycles | 15 in both revisions | release-2 (workload run) |
| Size | cell ceilings 19,000 top, 22,000 front end, 20,000 slice (twice the planned sizes) | 58,526 cells (slice 9,557 x 4, front end 10,814, top 9,484), B top 9,546, and 18 SRAMs | release-2 |
| Stepping B change | at most 200 top cells added or moved, new flops on existing leaves and chains | 95 added, none moved, 33 removed; 2 new flops on an existing leaf, in chain 10 (831 to 833 flops); proved equal to the patched RTL | release-2 |
| Coverage | 90% of lines and branches | 100% at every level and in stepping B | release-2 |
| Mutants | 26 of 30, and 14 of 20 in control | top 30/30 and 20/20, front end 30/30 and 19/20, slice 30/30 and 3/3, B 30/30 and 20/20 | release-2 |

All figures come from the release run of commit 9896668 (runs/release-2.rst),
which rebuilt both revisions at every level from an empty build, with the
recorded sign-off figures of commit bc05bf5; the commits after it up to the
one that records the run change documents only. SRAM timing
and power rest on a typical-only model, so the figures that depend on them
are estimates.

## Status

This is release 1.0 of both revisions, and both are signed off. In one
`make signoff` from an empty build (run release-2), the installed `signoff`
command gives SIGNOFF PASS at brc_slice, brc_fe, brc and brc_b, with the
goals check passing at every level and no pending row, and the project's
thirteen checks and its placement and floorplan checks pass on both
revisions. The first release run (release-1) had found the top's placement
check failing on two faults of the project, which are mended: the east
slices stood 24 nm past the core, and the check counted the reset
synchronizers' inputs as unconstrained. The RTL is frozen at commit 2493196
(see *Jetty-BRC plan*, section "RTL freeze"); stepping B's RTL is the patch
in `eco/`.

Open and known weaknesses:

- The design is well under the requirements' estimate of about 125,000
  cells. At TAPS = 6, the largest allowed, the block places 58,526 cells:
  a slice 9,557 against 24,000, the front end 10,814 against 20,000 and the
  top 9,484 against 9,000. The corrected planned sizes of the plan are the
  placed counts at TAPS = 6, and nothing was added or cut to reach a size.
- One mutant survives, in the front end (brc_fe 94: band B's delay line write
  pointer resets to 2). No stimulus at the ports can tell it apart, and the
  design review's mutant notes give the argument. Sign-off's own proof does
  not replace it, so it stands as a survivor within the bar (19 of 20).
- The testbench does not check that the top's own clock gate closes, since
  that gate drives no SRAM and changes nothing at the ports. No mutant of the
  draw sits on it.
- Stepping B's setup margin at SS is +17.7 ps against the base's +118.1 ps:
  the new path from the accumulator through lane 7's wrap bit into the
  active bank register is now the top's worst.
- The frozen table of stepping B names the base gates that the ECO removes
  by their generated names. A base rebuild that renumbers them needs the
  list taken again from the ECO's cell report.
- The partitions meet 54% utilization as placed; the clock tree and hold
  buffers take them to 56.6% (slice) and 57.8% (front end). Of the hold
  buffers, the slice's write bus lost 284 to a constraint fix; those left
  (runs/hold-buffers-1.rst) follow from the zero minimum port budgets, the
  SRAMs' 50 ps hold and the flow's 15 ps hold margin, and their recovery is
  left for later.
- The top's SPEF written by sign-off leaves the partition pins out of each
  net, so the flat timing check reads the flow's own final SPEF of the top.
- The DRC deck runs on a sample of each die's 10 um windows.

## Building and testing

| Command | What it does |
|---|---|
| `make test` | The CI test: model self-test, testbench and mutants at every level, stepping B's testbench on the patched copy, the slice through placement with its checks and equivalence, early sign-off of every level |
| `make signoff` | Both revisions from RTL to GDS at every level (the base layout, then the stepping B ECO on it), a whole sign-off run of brc_slice, brc_fe, brc and brc_b, then the project's own checks on both revisions |
| `make` | The hand-off views of each revision, in `build/views/base` and `build/views/b` |

`.ci/run` installs what the build needs and runs `make test`. The build
writes under `build/`, which may be a link to a larger disk. Stepping B's
sources are the base's with the patches in `eco/` applied, and
`make eco-source` writes that copy into `build/eco/src`.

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
| `eco/` | stepping B's RTL, model and testbench patches, and the step that applies them to a copy |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the reference model, its self-test and the golden case generator |
| `tests/cases/` | golden vectors written by `model/make_cases.py` |
| `doc/` | the plan, the interface specification (both revisions), the partition interfaces, the design review and the integration notes |
| `constraints/` | SDC of every level in the func and shift modes |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, repair, the stepping B ECO stage, the views, checks |
| `signoff/` | sign-off configurations (brc_b is stepping B), locked limits and the project's own checks (`signoff/scripts/`) |
| `runs/` | the run table (`runs.csv`), the record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the tools, with their versions |
