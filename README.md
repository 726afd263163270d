# Jetty-BRC

Jetty-BRC is the band recombiner of one oscilloscope channel, in ASAP7 at
1.06 GHz. It takes the channel's two digitized bands, eight 8-bit samples per
core cycle each, corrects offset and gain per sub-ADC, aligns the bands by a
programmed delay, and runs both through a bank of six-tap FIRs whose
coefficients follow the mixing phase of every output sample. It sends eight
10-bit samples per cycle (8.5 GSa/s) to the acquisition memory writer. The
block is built in three levels: the top `brc`, the front end `brc_fe` and the
tap slice `brc_slice`, which is placed four times. It holds 18 SRAMs.

<img src="doc/figures/brc_routed.png" width="560" alt="routed top level">

The routed top level (run brc-f2): four tap slices in the outer rows, the
front end and the top's own logic in the middle row, band pins west, sample
pins east, ring, control and clock pins in the south channel.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`, at
SS, 0.63 V, 100 C unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (func) | 0.943 ns period, 28 ps uncertainty, 5% OCV | slack +16.7 ps slice, +10.3 ps front end, +147.8 ps top; +24 ps flat across the hierarchy | signoff-1, checks-1 |
| Hold (8 ps uncertainty), worst corner | no negative slack | +7.8 ps slice, +12.3 ps front end, +13.7 ps top; +13 ps flat | signoff-1, checks-1 |
| Ring clock and scan shift | 10 ns, both modes timed | shift setup slack +1.60, +1.82, +3.95 ns | signoff-1 |
| Port budgets | band 330 ps, run and resync 470 ps, samples 510 ps, ring 4 ns, from the mean clock arrival | met; port-register spread 9.2 ps at the top (limit 30 ps) | signoff-1 |
| Insertion delay, skew over all levels at SS | 595 ps, 100 ps | 232 ps, 28 ps | checks-1 |
| Idle standard-cell power, run low | at most 15% of full load | 6.0% (2.41 against 40.07 mW) | checks-1 |
| SLVT share | at most 28% of cells | 6.7% (slice 3.3%, front end 18.8%, top 7.9%) | checks-1 |
| Partition utilization | 54% | 54.5% slice, 54.2% front end as placed; 57.2% and 57.9% in the final layout | checks-1, signoff-1 |
| Channels | at most 12 um | 12.00 um vertical, 9.95 um horizontal | checks-1 |
| Top outline | about 2:1 | 270.000 x 135.810 um (1.99:1) | brc-f2 |
| Pin sides | bands west, samples east, ring and control south | as placed at the top; each partition's pin sides held by the floorplan check in CI | brc-f2, make test |
| Routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | as routed | signoff-1 |
| Static drop, 3% per rail shared | top 2.2%, each partition 0.8% | top 2.11% (VSS), 1.44% (VDD); slice 0.41%; front end 0.52% | signoff-1 |
| Throughput | 8 samples per cycle | 8.000 | signoff-1 (workload run) |
| Trigger alignment, zero band delay | at most 17 cycles | 15 | signoff-1 (workload run) |
| Size | about 125,000 cells and 18 SRAMs as placed | 59,779 cells (slice 9,855 x 4, front end 10,851, top 9,508) and 18 SRAMs | signoff-1 |
| Coverage | 90% of lines and branches | 100% at every level | signoff-1 |
| Mutants | 26 of 30, and 14 of 20 in control | top 28/30 and 19/20, front end 30/30 and 19/20, slice 30/30 and 3/3 | signoff-1 |

All figures come from the layouts of commit ae49c53 and the testbench of
commit 87f9982. The layout runs were made on their scripts before those were
committed, and the partitions' whole sign-off runs were repeated from commit
da90793 with the same results. SRAM timing and power rest on a typical-only
model, so the figures that depend on them are estimates.

## Status

Every level passes sign-off: the installed `signoff` command gives SIGNOFF
PASS at brc_slice, brc_fe and brc (run signoff-1), with no pending row, and
the project's own thirteen checks pass (checks-1). That is the base
revision. The RTL is frozen at commit 2493196 (see *Jetty-BRC plan*, section
"RTL freeze").

Open and known weaknesses:

- Stepping B, the functional ECO, is not built yet, so the block is not
  done: both revisions must pass.
- The design is well under its planned size. At TAPS = 6, the largest
  allowed, a slice places 9,855 cells against 24,000 and the front end 10,851
  against 20,000; the top has 9,508 against 9,000. The total is 59,779 cells
  against about 125,000.
- The partitions meet 54% utilization as placed. The clock tree and hold
  buffers take them to 57 to 58% in the final layout.
- Four mutants survive, each in logic whose only effect is power or an
  internal position: a clock gate held open, the gate-open term stuck at 1,
  the delay SRAM read while bypassed, and a reset value of a write pointer
  that the read pointer follows. No test at the ports can see them.
- The top's SPEF written by sign-off leaves the partition pins out of each
  net, so the flat timing check reads the flow's own final SPEF of the top.
- The DRC deck runs on a sample of each die's 10 um windows.
- The switching of `scan_en` itself is timed in no mode: both sign-off modes
  hold it constant, and the flow leaves its paths untimed while it repairs
  hold with it free. The scan protocol gives it whole shift cycles to settle,
  and no proof or test of that is kept.
- The top's partition views live in one folder for every partition stage,
  so `make test` in a build folder that also holds final layouts rewrites
  them from the placed partitions.

## Building and testing

| Command | What it does |
|---|---|
| `make test` | The CI test: model self-test, testbench and mutants at every level, the slice through placement with its checks and equivalence, early sign-off of every level (about 11 minutes) |
| `make signoff` | Every level from RTL to GDS, a whole sign-off run of each, then the project's own checks |
| `make` | The hand-off views in `build/views` |

`.ci/run` installs what the build needs and runs `make test`. The build
writes under `build/`, which may be a link to a larger disk.

The project needs the installed `signoff` command, which is the sign-off of
every level (`signoff help`); only its SIGNOFF PASS counts as signed off. The
synthesis, place-and-route, simulation and equivalence programs are named,
with their versions and the step each runs, in [tools/README.rst](tools/README.rst).
The layout flow is OpenROAD-flow-scripts with the project's own hooks under
`flow/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the reference model, its self-test and the golden case generator |
| `tests/cases/` | golden vectors written by `model/make_cases.py` |
| `doc/` | the plan, the interface specification, the partition interfaces, the design review and the integration notes |
| `constraints/` | SDC of every level in the func and shift modes |
| `flow/` | flow settings and hooks: floorplan, pins, power grid, scan, clock tree, repair, checks |
| `signoff/` | sign-off configurations, locked limits and the project's own checks (`signoff/scripts/`) |
| `runs/` | the run table (`runs.csv`), the record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the tools, with their versions |
