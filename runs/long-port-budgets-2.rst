long-port-budgets-2: the derivative's partition inputs with their guard
=======================================================================

Run long-port-budgets-1 left four input groups of ``brc_long`` less than
15 ps after their minimums at FF: the front end's band inputs (5.8 ps) and
control inputs (8.6 ps), and the slices' windows (6.2 ps) and write bus
(14.6 ps). We moved the front end's minimums, tried and dropped minimum
output budgets on its windows, and gave the top's hold repair a guard on
every partition input. Five layouts were measured with ``make
port-arrivals ARRIVALS_TOP=brc_long`` (``CORE_PERIOD_PS=889``, 4 threads),
each after whole sign-off runs of the levels that changed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Front end
     - Top
   * - 1, first pass (long-pass-1)
     - base front end's budgets
     - no guard
   * - 2, working copy
     - band minimum -10 ps, control 17 ps
     - guard on the slices' inputs, from layout 1
   * - 3, working build
     - band maximum 416 ps as well (final front end)
     - as layout 2
   * - 4, commit 86e91f2 (run release-6)
     - as layout 3
     - guard on every partition input, from layout 3
   * - 5, final (commit 6e491ac, run release-7)
     - as layout 3
     - as layout 4, with the spare flops held at their size in placement

Front end's window minimums, dropped
------------------------------------

The windows reach slices 0 and 2 up to 28.8 ps earlier, in those slices'
reference, than they leave the front end in its own, so they would have to
leave at 58 ps to arrive at 14 + 15 ps. With output minimums of -50 ps on
those 224 windows (-29 ps on the others) the front end's flow ran as
follows, on the working copy:

.. list-table::
   :header-rows: 1

   * - Window outputs of ``brc_fe_long``
     - Before
     - Minimums, 80% outside
     - Minimums, 70% outside
   * - hold at FF, worst
     - +37.0 ps
     - -14.7 ps (``win_b[151]``)
     - +6.6 ps
   * - setup at SS, 0.889 ns, worst
     - +29.2 ps (``win_b[18]``)
     - +0.75 ps (``win_b[137]``)
     - +14.6 ps
   * - flow's hold repair
     - met
     - stopped 12.9 ps short, because the setup slack that it took could not be won back
     - met

With the base's 80% outside, hold repair stopped short because the delay
that it adds also lands on the output's only setup path. With 70% outside
both met, but sign-off's sdc check refused the constraints::

    FAIL  sdc          19 of 20 items passed
        fail output_delay/func: win_a[0], win_a[10], win_a[112] and 221 more: [-0.05, 0.622] ns
        against the mean clock arrival at SS (min at most 0, max at least 0.711)

So the windows keep their budgets, and the delay goes in the top, whose
windows arrive by 345.7 ps at SS against 711 ps.

The top's guard
---------------

In the flow alone, ``constraints/brc_long_func.sdc`` reads
``flow/brc_long/partition_guard.tcl``, a minimum delay at each partition
input, so that the top's hold repair keeps the input the guard after its
minimum. ``make partition-guard-brc_long`` writes it from the routed top's
hold slack at each pin (``flow/brc_long/partition_pin_slack.tcl``, the
constraints read without the table) and the flat arrivals. The offset
between the two at a pin changed by at most 4.7 ps (median 0.1 ps) between
layouts 1 and 3. The generator was seen to stop on a slack table missing
one pin, on a pin with no slack (INF), on arrivals without the front end's
pins, and without a run name.

Earliest arrivals
-----------------

Earliest arrival of each group at FF, in ps, over every pin and instance
(``scan_en`` in shift, the rest in func), and the last layout's margin
over the minimum:

.. list-table::
   :header-rows: 1

   * - Group
     - Minimum
     - 1
     - 2
     - 3
     - 4
     - 5
     - Margin
   * - front end band inputs
     - -10 (was 0)
     - 5.8
     - 11.5
     - 2.2
     - 11.9
     - 5.4
     - 15.4
   * - front end ``rst_n``, ``accept``, ``cfg_*``
     - 17 (was 24)
     - 32.6
     - 42.6
     - 32.9
     - 34.5
     - 35.9
     - 18.9
   * - front end ``scan_in``
     - 0
     - 29.3
     - 20.7
     - 25.2
     - 25.9
     - 26.5
     - 26.5
   * - front end ``scan_en``
     - 0
     - 24.1
     - 45.7
     - 42.8
     - 57.3
     - 23.2
     - 23.2
   * - slice windows
     - 14
     - 20.2
     - 50.2
     - 44.0
     - 48.5
     - 48.9
     - 34.9
   * - slice lane addresses
     - 11
     - 31.6
     - 34.9
     - 35.5
     - 36.2
     - 33.3
     - 22.3
   * - slice ``rst_n``
     - 10
     - 28.4
     - 34.6
     - 34.6
     - 41.2
     - 42.4
     - 32.4
   * - slice ``scan_in``
     - 0
     - 47.1
     - 32.5
     - 35.2
     - 40.7
     - 47.9
     - 47.9
   * - slice write bus, against the SRAM write clock
     - 0
     - 14.6
     - 28.6
     - 26.0
     - 30.1
     - 26.8
     - 26.8
   * - slice ``scan_en``
     - 0
     - 75.0
     - 76.3
     - 72.3
     - 106.9
     - 101.4
     - 101.4

Every group of every partition keeps the guard in layouts 4 and 5, the
band inputs in layout 5 with 0.4 ps to spare. Layout 3 shows why the front
end's inputs joined the table: each band input runs through one top buffer,
and its earliest arrival moved from 11.5 to 2.2 ps with that buffer's
placement.

The band inputs' latest arrival at SS was 385.1, 400.8, 385.7, 411.0 and
410.7 ps in the five layouts. The maximum went from 407 to 416 ps after
layout 2. Since layout 4 the hold delay on the band inputs lengthens them at
SS as well, and 410.7 ps keeps 5.3 ps of the guard under 416 ps. This is the
one budget that misses the guard. The front end captures the band inputs
with over 180 ps of setup slack at SS, so a later layout can raise the
maximum to 426 ps.

Timing and cost
---------------

Sign-off runs of the final layout (made with ``--record``, all SIGNOFF
PASS with the die-area goals) and ``make slack-groups SLACK_REVISION=long``
for the flat figures:

.. list-table::
   :header-rows: 1

   * - Figure, 1.06 GHz / fast
     - First pass (long-pass-1)
     - Layout 4
     - Final, layout 5
   * - setup, front end
     - +40.2 / +19.8 ps
     - +30.9 / +19.1 ps
     - +30.9 / +19.1 ps
   * - setup, top
     - +120.6 / +66.6 ps
     - +115.1 / +61.1 ps
     - +121.0 / +67.0 ps
   * - setup, flat
     - +73.4 / +19.4 ps
     - +73.0 / +19.0 ps
     - +73.0 / +19.0 ps
   * - hold at FF, front end, top, flat
     - +8.4, +8.9, +8.4 ps
     - +7.7, +6.9, +6.5 ps
     - +7.7, +5.8, +8.4 ps
   * - the top's hold buffers
     - 138
     - 716
     - 576
   * - the top's cell area
     - 1,443.7 um2
     - 1,515.1 um2
     - 1,476.5 um2
   * - power at the top
     - 71.65 / 73.98 mW
     - 71.86 / 74.20 mW
     - 71.66 / 74.00 mW

The front end's setup at 1.06 GHz lost 9.3 ps to its own new layout, on its
band correction multipliers, and 0.7 ps at the fast grade. The top's worst
setup path at the fast grade is its own lane-step adder
(``u_config.lane_step_3`` to ``lane_step_wrap``), not a partition path, and
in the final layout it is 0.4 ps better than at the first pass.

Not checked
-----------

- The partitions' outputs against their output budgets: the script times
  input pins.
- A fifth layout to see whether the guard table, taken from layout 3,
  holds when the front end changes again. The front end is final.
- The hold buffers' share of the top's congestion, apart from global
  routing's zero overflow and the router's zero violations.
