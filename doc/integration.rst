Jetty-BRC integration
=====================

Jetty-BRC is delivered as one hard block, ``brc``, which the acquisition ASIC
places once per channel. It contains the top logic, the front end ``u_fe``
and the four tap slices ``u_slice0`` to ``u_slice3``, with 18 SRAMs inside
the partitions. It is built in ASAP7, routes signals on M2 to M7 and carries
its supplies up to M9, and it is signed off at SS, 0.63 V, 100 C with the core
clock at 0.943 ns. The newest routed top, run brc-f1, has a die of
270.1 x 136.4 um. Its outline can still shift by a fraction of a micron
while the channels are trimmed to their limits, so the chip's floorplan
should take the size from the final DEF, not from this page.

The ports, registers and behaviour are specified in *Jetty-BRC interface*.
This page covers what the chip needs around the block.

Hand-off views
--------------

``make views``, the default target of the project's make file, lays out every
level to its final stage and copies the views into ``build/views``. Each
file is named after its level.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``brc.gds``
     - the top's final GDS with both partitions' GDS merged in
   * - netlists
     - ``brc.v``, ``brc_fe.v``, ``brc_slice.v``
     - the final netlist of each level, read together, since the top
       instantiates the partitions by module name
   * - parasitics
     - ``brc.spef``, ``brc_fe.spef``, ``brc_slice.spef``
     - one extraction per level, read at each instance, which serves every
       corner because the kit has one set of RC rules
   * - constraints
     - ``brc_func.sdc``, ``brc_shift.sdc``
     - one file per mode, see `Constraints`_
   * - abstract
     - ``brc.lef``
     - LEF of the top, written from its final database
   * - timing models
     - ``brc_slow.lib``, ``brc_typ.lib``, ``brc_fast.lib``
     - Liberty of the top at SS, TT and FF, each written in a session with
       that corner alone and from the functional SDC without its driving
       cells and derates

The timing models leave out path exceptions with ``-through`` or ``-to``,
so they can be tighter than the flat timing of the three netlists with
their SPEF, which is the reference.

The SRAMs are the kit's ``fakeregfile_128x64`` (16, four in each slice) and
``fakeregfile_64x64`` (two, in the front end). The kit has no drawn layout
for them, so their cells are empty in the GDS. Their LEF and Liberty come
from the kit, and the project's behavioural models of them (``tb/sram``)
serve simulation.

Pins
----

The band inputs are on the west edge in bus order, in line with the front
end's own pins. The sample outputs are on the east edge across the middle row,
with bit 0 at the south end. The ring, control, clock and scan pins are on
the south edge, in the mouth of the 12 um channel between ``u_slice2`` and
``u_slice3``, and alternate between M5 and M7 because one layer cannot hold
them there. The north edge has no pins. The table below is taken from the
final DEF of brc-f1.

.. include:: pin_order.inc

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to see 10 fF.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain. The
chip feeds them through 16 um bump pads on M9, 50 um apart on each rail. The
pad columns alternate between the rails every 25 um and are centred on the
die, and each column sits over three M9 straps of its net. The pad sites of
brc-f1 are listed above.

The static drop limit of 3% per rail runs from a bump to a cell, so the chip
must bring the nominal supply to the bumps. The limit is shared out as
follows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share
     - At 0.63 V
     - Measured
   * - bumps to the partitions' power pins and the top's cells
     - 2.2%
     - 13.9 mV
     - with the top's sign-off run
   * - inside each partition
     - 0.8%
     - 5.0 mV
     - 0.41% in a slice (brc_slice-so3), 0.52% in the front end
       (brc_fe-so2)
   * - whole rail
     - 3.0%
     - 18.9 mV
     -

Power
-----

The figures below are averages at SS over the testbench's sustained workload,
which includes its start and idle spells. The SRAM Liberty is typical only,
so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - In the block
     - Power each (mW)
     - Run
   * - ``fakeregfile_128x64``
     - 16
     - 2.06 by its Liberty, counted as 2.56
     - brc_slice-so3
   * - ``fakeregfile_64x64``
     - 2
     - 3.45
     - brc_fe-so2
   * - ``brc_slice``
     - 4
     - 14.28, of which 10.26 in its SRAMs
     - brc_slice-so3
   * - ``brc_fe``
     - 1
     - 11.67, of which 6.89 in its SRAMs
     - brc_fe-so2
   * - ``brc``, own cells
     - 1
     - with the top's sign-off run
     -

A coefficient SRAM reading every cycle draws 2.9 mW by its Liberty, but the
workload stops the clocks while it idles, which gives 2.06 mW. Sign-off adds
0.5 mW to each, so that none counts at less than the 2.5 mW allowed for a
reading SRAM. The delay SRAMs run both ports on the core clock and need no
addition. The partitions alone come to 68.8 mW.

Between acquisitions the block gates its partition clocks. With ``run`` low
and the drain over, the standard cells of all levels draw 2.4 mW against
40.1 mW under full load, 6.0% (the project's idle power check on the final
views of brc-f1, SRAMs left out).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 0.943 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous, and the block synchronizes every crossing
itself. Inside the block the core clock reaches every register and SRAM clock
pin of every level within 228 ps at SS, with 26 ps of skew over its 9,382
sinks (the project's clock tree check on the final views of brc-f1). The
sign-off constraints allow 28 ps of setup and 8 ps of hold uncertainty and a
5% derate on cells and wires.

Constraints
-----------

The port budgets below are what the chip may take outside the block. They
are counted from the mean clock arrival at the block's port registers, not
from the clock pin, so the block's own insertion delay does not enter them.
The port registers of each interface are kept within 30 ps of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside, max
     - Min
   * - ``band_a_*``, ``band_b_*``
     - func
     - ``clk``
     - 330 ps input
     - 0
   * - ``run``, ``resync``
     - func
     - ``clk``
     - 470 ps input
     - 0
   * - ``sample_valid``, ``sample_data``
     - func
     - ``clk``
     - 510 ps output
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - ``ring_clk``
     - 4 ns
     - 0
   * - ``scan_in[0]`` to ``[10]``, ``scan_out[0]`` to ``[10]``
     - func
     - ``clk``
     - 470 ps input, 510 ps output
     - 0
   * - ``scan_in[11]``, ``scan_out[11]``
     - func
     - ``ring_clk``
     - 4 ns
     - 0
   * - every port
     - shift
     - own clock
     - 4 ns
     - 0

The minimum delays are 0, and the block carries the hold buffers that this
needs (in brc-f1 mostly on the 130 band input bits). ``rst_n`` and
``ring_rst_n`` are asynchronous, with a maximum delay of one core period from
the pin to the first synchronizer stage. ``scan_en`` is held at 0 in the
functional mode and at 1 in shift, and it may only change with whole shift
cycles to settle.

Both SDC files express the mean arrival with ``at_mean_arrival``, which they
take from the sign-off tool's SDC procedures in ``/opt/signoff/sdc.tcl``. For
each clock it returns the clock and, once the tree is built, a reference pin
at the register whose clock arrival is nearest the mean. The integrator needs
that file to read the SDC as delivered. Without it, each call can be replaced
by ``-clock clk -reference_pin PIN`` (or ``ring_clk``) with the pin that
``at_mean_arrival`` returns on the delivered netlist.

Scan
----

In shift, ``scan_en`` high opens every root clock gate and both clocks run at
100 MHz. The chain lengths below come from the project's scan check on the
final netlists of brc-f1. The odd chain of each pair, and chain 10, invert.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Flops
   * - 0, 1
     - ``clk``
     - front end
     - 924 and 923 (inverting)
   * - 2 to 9
     - ``clk``
     - tap slice s on chains 2s + 2 and 2s + 3
     - 836 and 835 (inverting)
   * - 10
     - ``clk``
     - top core registers
     - 831, inverting
   * - 11
     - ``ring_clk``
     - top ring registers
     - 566

Resets
------

At power up both resets are asserted together for at least four ``ring_clk``
cycles (40 ns) with both clocks running. Either reset may later be pulsed on
its own, for at least four edges of its clock. Each pin enters its domain
through a two-stage synchronizer, so the release needs no timing from the
chip. What each reset does is specified in *Jetty-BRC interface*, section
"Resets".

The held configuration words have no reset, so software writes every one of
them and commits before the first acquisition.

Revisions
---------

Two revisions are delivered. The base revision is the one described here.
Stepping B follows as a functional change made after netlist freeze, as an
ECO on the top's routed database. It defers a bank swap to the next phase
wrap and makes SWAP_DONE (STATUS bit 5) live. The partitions, the clock tree,
the pins and the power grid stay as they are, and the change adds or moves
at most 200 of the top's cells, so the chip's floorplan and supply plan
hold for both revisions. Stepping B's views come with its own sign-off run.
