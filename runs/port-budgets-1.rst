port-budgets-1: the top's arrivals at the partitions' input pins
================================================================

Every input of both partitions has a minimum input delay of 0, counted from
the partition's own mean clock arrival, so the hold repair has to find all of
the hold time at a port register or an SRAM input inside the partition.
Most paths into a partition deliver more than that. The top's registers
launch the lane addresses, the resets, the configuration and the write bus,
the front end launches the windows, and each of those paths has a clock to
output and a wire before it reaches the partition pin. We measured what the top delivers in
the final layouts of release 1.0 (run release-2, commit 9896668) and propose
minimum budgets from it, and a maximum for the front end's band inputs,
which today assume 754 ps where the top's band pins give at most 330 ps.

How it was measured
-------------------

``make -f flow/arrivals.mk port-arrivals ARRIVALS_BUILD=DIR`` runs
``flow/port_arrivals.py``, which drives ``flow/port_arrivals.tcl`` through
four timing sessions for each mode (func, shift) and corner (FF, SS, TT):

- each partition alone, with its SPEF and its own constraints read after the
  tree, which gives the register its ``at_mean_arrival`` picks and the wire
  from each port to the first cell inputs behind it
- the top alone with the partitions' Liberty views, as the top's sign-off
  sees it
- the flat design, with every level's netlist and SPEF as the flat timing
  check reads them (sign-off's netlists and partition SPEF, the flow's final
  SPEF of the top)

The results are ``pins.tsv`` (every pin, mode and corner), ``groups.tsv`` and
``summary.txt`` in the output folder. We ran it on the builds of release-2
and, for the guard, release-1, each in under a minute on four threads.

A figure in this record is the input delay that the partition's own timing
would need in order to see the same arrival as the flat design. It is taken
as follows.

- The arrival at a pin is the earliest (for a minimum) or latest (for a
  maximum) data arrival at the first cell inputs behind it in the flat
  design, less the delay from the port to those inputs in the partition
  alone. That delay holds the partition's own model of its port driver, so
  the figure includes the top's whole wire up to the pin.
- Pins that the top drives straight from its own input pins (band, scan in,
  scan enable) start from the top's reference register, from which the
  top's own budgets count (0 and 330 ps for the band inputs).
- The reference is the register that the partition's constraint counts from
  at that corner. For the slice's write bus it is the first SRAM write clock
  pin (``g_memory[0].u_ram.u_macro/wclk``). A minimum counts from the late
  arrival at the partition's clock pin plus the early insertion inside, from
  that pin to the reference, which is how the partition's own check sees the
  reference against a late capture clock. A maximum takes it the other way
  round.
- The 5% derates and the SRAMs' 10% are in every session. No credit for
  clock reconvergence is taken.

We checked the definition by hand on five paths against the exact figure,
the flat hold or setup slack less the partition's own slack on the same path.
On none of them is the method the optimistic one. It agrees within 1 ps where a top
pin launches the path and leaves 5 to 8 ps unclaimed where a register does,
which is the reconvergence credit (2.9 ps on the window path, 6.0 ps on the
write bus) and the sharper slew of the partition's port driver model.

.. list-table::
   :header-rows: 1

   * - Pin, corner
     - Exact (ps)
     - This method (ps)
   * - ``u_fe/band_a_data[63]``, minimum at FF
     - 8.3
     - 7.9
   * - ``u_fe/band_a_valid``, maximum at SS
     - 382.8
     - 383.7
   * - ``u_fe/cfg_addr[5]``, minimum at FF
     - 44.7
     - 39.3
   * - ``u_slice0/win_a[28]``, minimum at FF
     - 45.5
     - 37.5
   * - ``u_slice1/coef_wen[2]``, minimum at FF
     - -3.0
     - -10.5

The timer used here picks a different register from the one that sign-off's
timer picks at each corner, since hundreds of registers lie within a
picosecond of the mean. In the flat design the two choices arrive within
0.2 ps of each other in both partitions, either way. At the top they differ
by up to 1.4 ps (0.05 ps at FF), and the choice here is the more
pessimistic one for both the minimum and the maximum.

Arrivals
--------

Functional mode, all instances together, in ps. The minimum, 1st percentile
and median are of each pin's earliest arrival at FF, which binds every
group but the write bus (its least is -10.8 ps at SS). The last column
counts the partition's hold buffers in the fan-out of the group's pins, in
one instance.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Pins
     - Min at FF
     - 1st percentile
     - Median
     - Min at SS
     - Max at SS
     - Hold buffers behind
   * - brc_fe
     - ``band_a_*``, ``band_b_*``
     - 130
     - 7.9
     - 7.9
     - 9.5
     - 16.6
     - 390.9
     - 127
   * - brc_fe
     - ``rst_n``, ``accept``, ``cfg_*``
     - 19
     - 39.3
     - 39.3
     - 41.3
     - 76.3
     - 156.3
     - 41
   * - brc_fe
     - ``scan_in``
     - 2
     - 25.8
     - 25.9
     - 34.0
     - 47.4
     - 593.8
     - 4
   * - brc_slice
     - ``win_valid``, ``win_a``, ``win_b``
     - 4 x 113
     - 32.0
     - 34.0
     - 66.4
     - 49.7
     - 376.6
     - 256
   * - brc_slice
     - ``lane_addr0``, ``lane_addr1``
     - 4 x 14
     - 32.0
     - 33.8
     - 55.5
     - 62.1
     - 302.4
     - 39
   * - brc_slice
     - ``rst_n``
     - 4 x 1
     - 26.6
     - 26.7
     - 34.9
     - 55.3
     - 123.5
     - 2
   * - brc_slice
     - ``scan_in``
     - 4 x 2
     - 51.2
     - 51.3
     - 68.0
     - 94.7
     - 673.7
     - 4
   * - brc_slice
     - ``coef_*`` (ring_clk)
     - 4 x 75
     - -10.5
     - -6.2
     - 59.0
     - -10.8
     - 362.0
     - 332

The earliest pin of each slice group, by instance, at FF:

.. list-table::
   :header-rows: 1

   * - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - windows
     - 32.0
     - 52.1
     - 33.9
     - 42.7
   * - lane addresses
     - 42.5
     - 35.5
     - 42.9
     - 32.0
   * - ``rst_n``
     - 38.0
     - 31.7
     - 45.7
     - 26.6
   * - ``scan_in``
     - 65.5
     - 51.2
     - 70.4
     - 51.8
   * - write bus
     - -7.8
     - -10.6
     - -4.8
     - -6.7

In the shift mode every group that registers launch arrives exactly as in
the functional mode, and the band and scan inputs differ only in their
maximum (4 ns outside at the top). The scan enable reaches the front end at
50.4 ps and the slices at 56.4 to 112.1 ps (FF), with no hold buffer behind
it in either partition since run scan-en-1.

The band inputs arrive early because the top counts them from its own mean
clock arrival, which lies within a few picoseconds of the front end's, and
the pins are next to the front end's west edge. The front end's band minimum
is the top's own minimum plus about 8 ps, so a band minimum can only come
from outside the block. The write bus arrives up to 10.8 ps before the SRAM
write clock. The write clock reaches the SRAMs about 40 ps after the slice's
ring clock pin, which is about what the ring node's clock to output and the
wire take, since the ring node is clocked about as early as that pin. The
bus's present zero is therefore not something the top delivers (by about
3 ps on the exact figure). The top's sign-off with the slice views and the
flat timing check still time these pins against the real write clock, and
both pass in release-2.

Stepping B's top (``ARRIVALS_TOP=brc_b``) gives the same figures within
-1.2 to +3.2 ps, the most on the lane addresses, whose bank bit the ECO
changes. Its band maximum at SS is 391.1 ps against the base's 390.9 ps.

No partition input in release-2 has a hold buffer of the top in its fan-in.
The top's 363 hold buffers all feed its own registers, mostly the ring
node's configuration words and ring output, and its scan links. In
release-1 one partition input had one, ``hold4126`` ahead of
``u_slice3/coef_wen[0]``.

Cross-check with the top alone
------------------------------

The top alone with the partitions' views gives the same figures within
-6.2 to +7.7 ps at FF. One pin of each group:

.. list-table::
   :header-rows: 1

   * - Pin (FF)
     - Flat arrival, reference, figure
     - Views arrival, reference, figure
     - Views less flat
   * - ``u_fe/band_a_data[63]``
     - 128.9, 121.1, 7.9
     - 129.5, 127.8, 1.7
     - -6.2
   * - ``u_fe/cfg_addr[5]``
     - 160.4, 121.1, 39.3
     - 162.2, 127.8, 34.4
     - -4.9
   * - ``u_fe/scan_in[0]``
     - 146.8, 121.1, 25.8
     - 149.0, 127.8, 21.2
     - -4.6
   * - ``u_slice0/win_a[34]``
     - 155.6, 123.5, 32.0
     - 155.4, 125.1, 30.3
     - -1.7
   * - ``u_slice3/lane_addr1[6]``
     - 160.3, 128.3, 32.0
     - 162.2, 129.9, 32.2
     - +0.3
   * - ``u_slice3/rst_n``
     - 154.9, 128.3, 26.6
     - 155.4, 129.9, 25.5
     - -1.0
   * - ``u_slice1/scan_in[1]``
     - 179.6, 128.4, 51.2
     - 180.5, 130.0, 50.6
     - -0.6
   * - ``u_slice1/coef_wen[2]``
     - 100.2, 110.8, -10.6
     - 104.7, 115.2, -10.5
     - +0.0
   * - ``u_fe/scan_en`` (shift)
     - 171.5, 121.1, 50.4
     - 175.3, 127.8, 47.5
     - -3.0

As a worked example, take ``u_slice0/win_a[34]`` at FF. In the flat design
the slice's input buffer behind the pin sees the earliest data at 156.25 ps.
The slice alone takes 0.69 ps from its port to that buffer, so the data is
at the pin at 155.56 ps. The slice's clock pin sees the clock between 57.45
and 66.55 ps, and its reference register
(``g_position[0].u_fir.g_tap[4].u_multiplier_b.partial_high[8]``) at
114.41 ps early, 56.96 ps inside the pin. The reference is 66.55 + 56.96 =
123.52 ps, and the figure is 32.04 ps. With the views, the front end's
clock to output arcs put the data at the pin at 155.40 ps, the clock pin
sees its late edge at 67.03 ps and the slice alone inserts 58.06 ps, so the
reference is 125.10 ps and the figure 30.30 ps.

In the front end most of the difference sits in the reference. With a view
the top's clock reaches ``u_fe/clk`` 3.5 to 4.0 ps later than with the front
end's own net, and the front end alone, driven at its clock port by the port
driver model, inserts 2.7 ps more than inside the flat design (11.7 ps more
at SS). Its reference is thus 6.7 ps later with the views at FF and 16.2 ps
at SS, where its pins read up to 15 ps earlier than in the flat design. The
slices' core clock references agree within 1.6 ps (2.4 ps at SS), their
write clock within 4.5 ps (8.7 ps at SS). The data arrivals agree within
-3.0 to +9.3 ps at FF, the views being mostly the later.

Guard
-----

The guard has to cover what moves between this layout and the one that
will be signed off with the new budgets. Two top placements with the same
partition views exist, release-1 and release-2, between which the east
slices were stepped back inside the top's core. Between them the earliest
arrival of each group moved as follows (ps, least over corners and
instances):

.. list-table::
   :header-rows: 1

   * - Group
     - release-1
     - release-2
     - Moved
   * - band, minimum
     - 2.5
     - 7.9
     - +5.4
   * - band, maximum at SS
     - 382.0
     - 390.9
     - +8.9
   * - front end control
     - 37.4
     - 39.3
     - +1.9
   * - front end ``scan_in``
     - 36.0
     - 25.8
     - -10.2
   * - windows
     - 30.2
     - 32.0
     - +1.8
   * - lane addresses
     - 25.5
     - 32.0
     - +6.5
   * - slice ``rst_n``
     - 25.9
     - 26.6
     - +0.7
   * - slice ``scan_in``
     - 51.1
     - 51.2
     - +0.1
   * - write bus
     - -18.8
     - -10.8
     - +8.0
   * - front end ``scan_en`` (shift)
     - 51.7
     - 50.4
     - -1.2
   * - slice ``scan_en`` (shift)
     - 94.9
     - 56.4
     - -38.5

Single pins moved by up to 73 ps at FF, but the least of a group of many
pins moved by at most 8.0 ps. Much of that is the top's own clock. Its
reference register arrives 5.9 ps later at FF in release-2, and the band
inputs moved with it. The second term is the top's own check with the new
views, which reads the front end's pins up to 6.2 ps earlier than the flat
design at FF. OCV is in the figures, the reference register choice moves
them by less than 0.2 ps at FF, and the unclaimed reconvergence credit is
left as margin. We propose a guard of 15 ps, which covers the 8.0 and 6.2 ps
together. Applied to release-1, every minimum proposed below still holds,
the lane addresses by the least (9.5 ps). The new partition layouts and
views of release 1.1 are not in this sample, so the budgets must be
measured again on the release 1.1 build with the same target before
sign-off, and every group must still measure at or above its budget.

Proposed budgets
----------------

A minimum is the least figure over FF, SS, TT and every instance, less
15 ps, rounded down. The band inputs' maximum is the largest figure, which
stepping B gives at SS, plus 15 ps, rounded up. Values are in ps and hold in both modes unless the
row says otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Today
     - Measured
     - By the rule
     - Proposed
   * - brc_fe
     - band inputs, minimum
     - 0
     - 7.9
     - -8
     - 0
   * - brc_fe
     - band inputs, maximum (func)
     - 754
     - 391.1
     - 407
     - 407
   * - brc_fe
     - ``rst_n``, ``accept``, ``cfg_*``
     - 0
     - 39.3
     - 24
     - 24
   * - brc_fe
     - ``scan_in``
     - 0
     - 25.8
     - 10
     - 0
   * - brc_fe
     - ``scan_en`` (shift)
     - 0
     - 50.4
     - 35
     - 0
   * - brc_slice
     - windows
     - 0
     - 32.0
     - 17
     - 17
   * - brc_slice
     - lane addresses
     - 0
     - 32.0
     - 16
     - 16
   * - brc_slice
     - ``rst_n``
     - 0
     - 26.6
     - 11
     - 11
   * - brc_slice
     - ``scan_in``
     - 0
     - 51.2
     - 36
     - 0
   * - brc_slice
     - ``scan_en`` (shift)
     - 0
     - 56.4
     - 41
     - 0
   * - brc_slice
     - write bus (ring_clk)
     - 0
     - -10.8
     - -26
     - 0

We keep the scan inputs and the scan enable at 0 although the rule allows
more. They hold 20 and no hold buffers in all, and their single routes moved
by 10.2 and 38.5 ps between the two placements, where the groups of many
pins moved by 8.0 ps at most. The band minimum stays at 0 because the top's band pins give it
nothing to pass on. The write bus cannot rise. The rule would lower it to
-26 ps, which would make the slice's own check a bound by itself at the
cost of more buffers. We leave it at 0 and rely on the top's check with views and
the flat check, which see the real write clock. If the slice keeps one
minimum for all its core inputs, it is 11 ps, set by ``rst_n``.

The minima must go into the shift constraints as well as the functional
ones, because sign-off checks hold in both modes on the same paths. Sign-off
holds each SDC minimum to at most the first value of ``input_ns`` in the
level's configuration, so each group also needs a named port entry there,
ahead of ``"*"``.

Before and after
----------------

The front end's worst setup path at SS, as sign-off reports it in run
release-2, counts the band input from 754 ps after its reference register
(``win_b[171]``, 136.1 ps), and ends through a hold buffer::

                              0.7540    0.8901 v input external delay
     1    2.4547    0.0161    0.0041    0.8942 v band_a_valid (in)
     2    5.8603    0.0110    0.0185    0.9127 v input198/Y (BUFx12f_ASAP7_75t_SL)
     3    9.8864    0.0259    0.0147    0.9273 ^ rebuffer946/Y (INVx5_ASAP7_75t_SL)
     6    6.4114    0.0170    0.0139    0.9412 v rebuffer948/Y (INVx6_ASAP7_75t_SL)
    17   10.6671    0.0146    0.0224    0.9636 v rebuffer2266/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6245    0.0095    0.0222    0.9858 v _12413_/Y (AND2x2_ASAP7_75t_SL)
     1    0.6037    0.0090    0.0212    1.0070 v hold2420/Y (BUFx2_ASAP7_75t_L)
                    0.0090    0.0000    1.0070 v input_a_data[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                        1.0124   data required time
                                        0.0054   slack (MET)

To see what the proposed budgets give before anything is rebuilt, we timed
both partitions' release-2 layouts with a copy of their functional
constraints, outside the repository, that carries the proposed values. The
timer is the flow's, which gives +5.3 ps where sign-off gives +5.4 ps. Every
hold buffer is still in place, so the hold figures show the margin that a
rebuild could spend down to the flow's 15 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before
     - After, same layout
   * - brc_fe
     - ``band_a_valid`` to ``input_a_data[23]``, setup at SS
     - +5.3
     - +352.3
   * - brc_fe
     - worst setup at SS
     - +5.3
     - +14.0 (output ``win_b[122]``)
   * - brc_fe
     - worst hold at FF, control inputs
     - +14.9
     - +38.9
   * - brc_fe
     - worst hold at FF, band inputs
     - +9.4
     - +9.4
   * - brc_slice
     - worst hold at FF, windows
     - +7.5
     - +24.5
   * - brc_slice
     - worst hold at FF, lane addresses
     - +16.5
     - +32.5
   * - brc_slice
     - worst hold at FF, ``rst_n``
     - +16.5
     - +27.5
   * - brc_slice
     - worst hold at FF, write bus
     - +11.5
     - +11.5

Not checked
-----------

The budgets were not applied, and no partition was rebuilt with them, so
the hold buffers that they free are not counted. The buffers behind each
group bound that number from above (297 in each slice and 168 in the front
end, apart from the write bus and the scan inputs). The two top placements
are one sample of how far the arrivals move, and both use the same
partition views. The write bus figures rest on the SRAMs' typical-only
model and are estimates. The timing after the change was taken on the
functional constraints only, with the flow's timer, not with sign-off.

Applied
-------

The budgets of the table above went into the partitions' constraints and
configurations as proposed (commit 8504833), in both modes, with the band
minimum, the scan inputs and the write bus kept at 0. The partitions and the
top were then rebuilt with the other changes of release 1.1 (run
hold-buffers-2), and ``make port-arrivals`` was run again on that build and
its sign-off runs. The earliest arrival of each group at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1 build
     - Budget
   * - front end control
     - 39.3
     - 25.4
     - 24
   * - slice windows
     - 32.0
     - 31.5
     - 17
   * - slice lane addresses
     - 32.0
     - 29.7
     - 16
   * - slice ``rst_n``
     - 26.6
     - 21.8
     - 11
   * - front end band inputs
     - 7.9
     - -3.6
     - 0
   * - slice write bus
     - -10.5
     - -11.8
     - 0

The four groups with a minimum above zero keep it, the front end's control
inputs by 1.4 ps. Their arrivals fell by up to 13.9 ps, more than the 8 ps
that two placements of the same views gave, because the new partition views
changed the top's tree. The front end's view now gives the top 55.4 to
69.8 ps of insertion at FF, against 57.8 to 75.4 ps, and the front end's
registers are now clocked about 11 ps later against the top's own (the band
inputs, which the top drives from its own pins with no register, moved by
that much). The same shift takes the band inputs below the front
end's zero minimum, by 3.6 ps at FF (16.0 ps at SS), as the write bus was
already below the slice's. For these two groups the partition's own check is
not a proof on its own. The top's sign-off, which times them against the
partitions' views, passes with +8.8 ps of hold, and the flat hold check over
the hierarchy passes at every corner: +6.0 ps at FF, +11.3 ps at TT and
+21.1 ps at SS (+6.0, +11.3 and +18.1 ps in stepping B). A minimum from the
rule (-8 ps for the band, -26 ps for the bus) would move the hold delay that
the top's tree takes away into the partitions, and was not applied.

The front end's worst setup path of release 1.0, ``band_a_valid`` to
``input_a_data[23]``, now runs through its input buffer, one rebuffer and
the AND gate, with no hold buffer, and holds +301.5 ps at SS in the flow's
timing (+5.4 ps in sign-off in release 1.0). The front end's worst setup
path in sign-off is now at its window outputs, +35.3 ps.

