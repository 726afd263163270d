Jetty-BRC integration
=====================

Jetty-BRC is delivered as one hard block, ``brc``, which the acquisition ASIC
places once per channel. It contains the top logic, the front end ``u_fe``
and the four tap slices ``u_slice0`` to ``u_slice3``, with 18 SRAMs inside
the partitions. It is built in ASAP7, routes signals on M2 to M7 and carries
its supplies up to M9, and it is signed off at SS, 0.63 V, 100 C at two
grades of the core clock: 0.943 ns (1.06 GHz) and the fast grade's 0.889 ns
(1.125 GHz, 9.0 GSa/s). Both grades share one layout of each revision. The die is 270.000 x 135.810 um, frozen with the RTL,
and is the same in every revision (see `Revisions`_).

The ports, registers and behaviour are specified in *Jetty-BRC interface*.
This page covers what the chip needs around the block.

Hand-off views
--------------

``make``, whose default target is ``views``, lays out every level to its
final stage, builds stepping B on the base top and stepping C on stepping B,
and writes the views of each revision into a folder of its own,
``build/views/base``, ``build/views/b`` and ``build/views/c``. Each folder is
complete. The long-delay derivative's views follow in ``build/views/long``
(see `Long-delay derivative`_). The partitions are the same in every revision, so their files are
equal in the three folders, and only the top's files differ. Every file is named after its level (``brc``, ``brc_fe``,
``brc_slice``). The table lists the top's files, and each partition has the
same set under its own name.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``brc.gds``
     - the top's final GDS with both partitions' GDS merged in
   * - database
     - ``brc.odb``, ``brc.def``
     - the final database in the place-and-route program's own format, and
       its DEF for every other tool
   * - netlist
     - ``brc.v``
     - the final netlist, read with the partitions' netlists, since the top
       instantiates them by module name
   * - parasitics
     - ``brc_slow.spef``, ``brc_typ.spef``, ``brc_fast.spef``
     - read at each instance; see below
   * - constraints
     - ``base/brc_func.sdc``, ``base/brc_shift.sdc``, and the same in
       ``fast/``
     - one file per mode and grade, the grade's core period set at its
       head, see `Constraints`_
   * - abstract
     - ``brc.lef``
     - written from the final database
   * - timing models
     - ``base/brc_slow.lib``, ``base/brc_typ.lib``, ``base/brc_fast.lib``,
       and the same in ``fast/``
     - SS, TT and FF for each grade, see below
   * - sign-off configurations
     - ``signoff/``
     - the top's configurations of the revision at both grades, both
       partitions' own at both grades, and the limits, shared files and
       supply feed points that they include
   * - pin order
     - ``brc_pin_order.inc``
     - the table of `Pins`_, written from the revision's own final DEF
   * - record
     - ``commit``, ``SHA256SUMS``
     - the commit that the folder was built from, and a checksum of every
       file

Each grade has a folder of its own in the revision's folder, ``base/`` for
0.943 ns and ``fast/`` for 0.889 ns, with the level's constraints and timing
models. A grade's SDC files are the committed ones with the grade's
``CORE_PERIOD_PS`` set in their first lines, so the two grades' constraints
differ in the core period and the budgets derived from it only. The timing
models are written once and copied into both folders, since a model does not
depend on the period (a slice's fast model written at 0.889 ns equals the one
written at 0.943 ns byte for byte). The layout, abstract and parasitics serve
both grades.

The kit has one set of RC rules, so each level is extracted once, and its
three SPEF files are copies of that extraction, named for the Liberty that
each goes with. Each timing model is written in a session with that corner
alone, from the functional SDC without its driving cells and derates. The
models leave ``scan_en`` free, so that they keep its setup and hold checks
for the chip's shift timing.

A run empties a revision's folder before filling it, and takes every file from
a final stage. The partitions' views are always those of their final layouts,
whatever partition stage a make call names, so a folder never mixes stages.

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
them there. The north edge has no pins.

Steppings B and C keep every pin of the base, on the same layer and at the
same place, so one table serves every revision. ``make pin-order``, which the
default target runs, writes it with ``doc/pin_order.py`` (kept beside the
table) from the final DEF of each revision, and stops if they give
different tables.

.. include:: pin_order.inc

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every
output to see 10 fF.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no other domain. The
chip feeds them through 16 um bump pads on M9, 50 um apart on each rail. The
pad columns alternate between the rails every 25 um and are centred on the
die, and each column sits over three M9 straps of its net. The pad sites are
listed above, and they are the same in every revision.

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
     - 1.52% at 0.943 ns and 1.57% at 0.889 ns, in every revision
   * - inside each partition
     - 0.8%
     - 5.0 mV
     - 0.42% and 0.44% in a slice, 0.55% and 0.57% in the front end, the
       same in every revision
   * - whole rail
     - 3.0%
     - 18.9 mV
     -

Power
-----

The figures below are averages at SS over the testbench's sustained workload,
which includes its start and idle spells, as each level's whole sign-off run
counts them. The SRAM Liberty is typical only, so every figure here is an
estimate. The partitions are the same in every revision, and their own
whole runs serve all three, so only the top's figures differ. Each grade runs the
workload with its own core clock. The figures come from the whole sign-off
runs of release 1.5.1 (run release-9), the partitions' as in release 1.3.

.. list-table:: SRAMs, each
   :header-rows: 1

   * - SRAM
     - In the block
     - Clocks
     - Counted (mW)
     - Run
   * - ``fakeregfile_128x64``
     - 16, four in each slice
     - read port on ``clk``, write port on ``ring_clk``
     - 2.57 (2.07 by its Liberty, plus 0.5)
     - ``brc_slice``
   * - ``fakeregfile_64x64``
     - 2, in the front end
     - both ports on ``clk``
     - 3.45
     - ``brc_fe``

The specification counts every SRAM at no less than 2.5 mW while it reads
and 0.2 mW while it idles. Sign-off counts each SRAM at one figure, its
average over the workload, which must be at least 2.5 mW and so covers the
idle floor as well. By its Liberty an SRAM takes 1.345 pJ on each clock edge
of either port and leaks 0.129 mW. A coefficient SRAM averages less than
2.5 mW, because the workload stops the core clock while it idles, so its
configuration adds 0.5 mW to each. The delay SRAMs clock both ports every
core cycle and need no addition. Note that an idle SRAM with its clocks
stopped draws only its leakage by the Liberty, which is under the idle floor,
so a drop analysis of the chip should count the SRAMs as sign-off does.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Base, 0.943 ns (mW)
     - Base, 0.889 ns (mW)
     - Steppings B and C, 0.943 and 0.889 ns (mW)
   * - ``brc_slice``, each
     - 4
     - 14.20, of which 10.27 in its SRAMs
     - 14.64, of which 10.54 in its SRAMs
     - as the base
   * - ``brc_fe``
     - 1
     - 11.70, of which 6.89 in its SRAMs
     - 12.16, of which 7.17 in its SRAMs
     - as the base
   * - ``brc``, own cells
     - 1
     - 2.26
     - 2.36
     - 2.28 and 2.37
   * - ``brc``, whole block
     - 1
     - 70.78
     - 73.08
     - 70.80 and 73.10

The whole block's figure is the top's, in which every partition instance
counts with its own run's figure. The top's own cells are that figure less
its partitions' (the report's macro power).

Between acquisitions the block gates its partition clocks. With ``run`` low
and the drain over, the standard cells of all levels draw 2.27 mW against
39.36 mW under full load at 0.943 ns, 5.8%, and 2.31 mW against 41.68 mW at
0.889 ns, 5.6%, or 2.27 against 39.38 mW and 2.32 against 41.71 mW in
steppings B and C (the project's idle power check, run release-9, SRAMs
left out).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 0.943 ns, or 0.889 ns at the fast grade
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous, and the block synchronizes every crossing
itself. Inside the block the core clock reaches every register and SRAM clock
pin of every level within 223 ps at SS, with 38 ps of skew over its 9,407
sinks in the base, and within 224 ps over 9,409 in steppings B and C (the
project's clock tree check, run release-9). The partitions' SRAMs are clocked from the root of their
trees, ahead of the registers, which takes hold delay off their write
inputs. The sign-off constraints allow 28 ps of setup and 8 ps of hold uncertainty and a
5% derate on cells and wires.

Constraints
-----------

The port budgets below are what the chip may take outside the block. They
are counted from the mean clock arrival at the block's port registers, not
from the clock pin, so the block's own insertion delay does not enter them.
The port registers of each interface are kept within 30 ps of that mean.
The budgets are the same at both grades.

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
needs (mostly on the 130 band input bits). ``rst_n`` and ``ring_rst_n`` are
asynchronous, with a maximum delay of one core period from the pin to the
first synchronizer stage. ``scan_en`` is held at 0 in the functional mode.
In shift it switches between shift and capture cycles, so it is timed there
like every other pin, with 4 ns outside against each clock.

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
100 MHz. The chain lengths below are the base's, from the project's scan check
on its final netlists (run release-5). The odd chain of each pair, and chain 10,
invert. Spare flops sit on chains 10 and 11 like the other top registers.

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
     - top core registers, with 15 spare flops
     - 846, inverting (848 in steppings B and C)
   * - 11
     - ``ring_clk``
     - top ring registers, with one spare flop
     - 567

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

Three revisions are delivered: the base, described on this page; stepping
B, a functional change made after netlist freeze as an ECO on the base top's
routed database; and stepping C, a metal-only change of stepping B built
from the base top's spare cells. Stepping B defers a coefficient bank swap to
the next phase wrap and makes SWAP_DONE (STATUS bit 5) live. Stepping C also
serves a waiting swap at a running resync beat. The partitions, the clock
tree, the pins, the power grid and the rest of the top placement stay as
they are. Stepping B adds at most 200 of the top's cells and moves none, and
stepping C adds, removes, moves and resizes none. Each revision has its own
sign-off configurations for the top, with the same limits, and the
partitions' runs serve all three. What differs at the registers is
specified in *Jetty-BRC interface*, sections "Stepping B" and "Stepping C",
and the table below sums it up.

Chip integration chooses a revision by the folder that it reads. The three
folders hold the same file names and the same cell ``brc``, with the same
outline, pins and supply pins, so the chip's floorplan, netlist, constraints
and supply plan stay as they are when it moves from one folder to another.
Because each defines the cell ``brc``, a chip carries one revision in all
four channels. The block has no revision register, so software learns the
revision from the chip's own identification.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Stepping B
     - Stepping C
   * - ports
     - as listed in *Jetty-BRC interface*
     - the same, with the same timing
     - the same, with the same timing
   * - bank swap
     - made as soon as the core sees the request, running or not; the
       first beat to read the new bank is not specified
     - made at the first wrap point of a running beat, which is split
       there, or at once while the core is idle
     - as stepping B, and also at a running resync beat, in every lane of
       that beat
   * - STATUS bit 5, SWAP_DONE
     - reserved, reads 0
     - 1 once a swap has been served and none is outstanding, cleared by
       a core reset
     - as stepping B
   * - scan chain 10
     - 846 flops, 15 of them spares
     - 848: the ECO's two new flops join it
     - 848, as stepping B
   * - masks
     - all
     - all but the partitions'
     - stepping B's, but M1 to M4 and V1 to V3
   * - views
     - ``build/views/base``
     - ``build/views/b``
     - ``build/views/c``

Spare cells
~~~~~~~~~~~

The base top carries 16 spare groups, 224 cells, which every later revision
keeps (*Jetty-BRC plan*, section "Spare cells and stepping C"). Each group
has two NAND2x1, two NOR2x1, two INVx1, an AOI21x1, an OAI21x1, an XOR2x1,
an AO22x1, two BUFx2 and an SDFHx1, all LVT, and its own TIELOx1. Every gate
input and each flop's D is tied low, every output is open, and every spare
is fixed in place. The instances are named ``spare_GROUP_KIND_N`` and the
tie nets ``spare_GROUP_tie_lo``.

.. list-table::
   :header-rows: 1

   * - Groups
     - Centres (um)
     - Flop's clock and chain
   * - 0 to 6
     - x = 124.1, 146.5, 168.6, 190.6, 212.8, 234.9, 257.3 at y = 59.0
     - the top's gated leaf, chain 10
   * - 7 to 13
     - the same x at y = 76.8
     - the top's gated leaf, chain 10
   * - 14, the sequencer-to-lane loop
     - 157.6, 68.6
     - the core clock ahead of the root gates, chain 10
   * - 15, the ring node
     - 134.1, 57.9
     - ``ring_clk``, chain 11

``make checks-spares`` lists the inventory of a layout from its DEF, each
flop's clock and chain, and each group's distance to the loop (run
spares-1).

Stepping C uses three spares of group 14 and moves nine pins:

.. list-table::
   :header-rows: 1

   * - Spare
     - Serves as
     - Pins
   * - ``spare_14_flop_0``
     - the flag ``resync_beat``
     - D from the NOR2, QN (also its scan link) to the AO22
   * - ``spare_14_nor2_0``
     - the flag's next state, ``running_step & resync_load``
     - A and B on the two registers' QN nets
   * - ``spare_14_ao22_0``
     - ``~(wrap_boundary | resync_beat)``, one pair still tied low
     - A1 on ``wrap_boundary``'s QN, A2 on the flag's QN, Y on the net of
       ``wrap_boundary``'s four old logic loads

``wrap_boundary``'s QN and its scan link leave their old net for a net of
their own, so the chain shifts as before. The masks that stepping C changes
are M1, M2, M3 and M4 and V1, V2 and V3 (run metal-only-2); every other mask
is stepping B's, and the partitions' GDS are the same.

The next metal change is made the same way. Its RTL patch goes on the
revision that it changes, and a change script like ``eco/c/metal.tcl`` names
the registers and pins that it rewires and asks for spares by kind; each
spare taken is the free one nearest the centre of the pins that it joins,
and a flop only one on the clock of the registers beside it. ``make
eco-brc_c`` shows the stages: the edit on a copy of the final database, the
routing of the touched nets in a scratch design that holds all other wire,
the splice, the final stage and GDS. The change is accepted when sign-off
passes, its netlist is proved equal to its RTL, the metal-only comparison
lists only M1 to M4 and V1 to V3, and the spare check finds every used spare
within 10 um of the nearest pin of each net that it joins. Spares that the
change leaves free keep their ties.

Long-delay derivative
---------------------

The long-delay derivative is a second block, ``brc_long``, delivered beside
the three revisions for scope front ends whose two bands are skewed by more
than 63 beats. It has stepping C's function with a band delay of 0 to 127
beats. Its front end is ``brc_fe_long``, and its four tap slices are the
base's ``brc_slice`` as released. The module and cell names differ from the
base's, so the views of both designs can sit in one library. The ports,
their budgets, the clocks, the resets and the supplies are those of the base,
and its SDC files differ from the base's in their title lines alone. Its
registers and timing are specified in *Jetty-BRC interface*, section
"Long-delay derivative". For chip integration it differs from stepping C as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Stepping C
     - Long-delay derivative
   * - top cell and die
     - ``brc``, 270.000 x 135.810 um
     - ``brc_long``, 270.000 x 131.220 um
   * - front end and die
     - ``brc_fe``, 109.296 x 35.370 um
     - ``brc_fe_long``, 115.824 x 36.180 um
   * - delay SRAMs in the front end
     - two ``fakeregfile_64x64``
     - two ``fakeregfile_128x64``
   * - DELAY word (0x804)
     - DELAY_A in bits 5:0, DELAY_B in 13:8, 0 to 63 beats
     - DELAY_A in bits 6:0, DELAY_B in 14:8, 0 to 127 beats
   * - latency from band input to sample output
     - 15 cycles, plus the band's delay, at most 78
     - 15 cycles, plus the band's delay, at most 142
   * - drain after ``run`` falls (0 from cycle f on) and after a core reset
     - 96 cycles, last gated edge at the end of cycle f+97
     - 160 cycles, last gated edge at the end of cycle f+161
   * - views
     - ``build/views/c``
     - ``build/views/long``

Software must know which design it drives, because a DELAY write means
different delays in the two. A write of 0x0000_4040 sets both delays to 64
in the derivative and to 0 in the base, where bits 6 and 14 are unused. The
block has no register that tells the designs apart.

After ``run`` falls the gated clocks keep running for the 160 cycles of the
drain, 64 cycles more than in the base, so that no beat is left in a
127-beat delay line. BUSY reads 1 and COMMIT is refused until the drain is
over, plus the lag of the status synchronizer. The other measured figures
on this page (static drop, scan chains and the power of the levels) are the
base's and do not carry over. The derivative's own, on the top laid out
again in release 1.5, are in run release-9:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.943 ns
     - 0.889 ns
   * - clock insertion and skew at SS over the 9,675 sinks of every level,
       midway between early and late arrival
     - 234 ps and 40 ps
     - the same tree
   * - idle standard-cell power, share of full load
     - 6.4% (2.568 of 40.150 mW)
     - 6.2% (2.627 of 42.517 mW)
   * - workload power of the block
     - 71.68 mW
     - 74.01 mW

The flow's own clock report reads the latest arrival and gives more
insertion and skew, 16 ps and 9 ps more on the first pass (run
clock-figures-long-1). The figures above are the clock tree check's, and
they are the ones to budget with.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make`` also writes ``build/views/long``, with the same kinds of files as a
revision's folder for ``brc_long`` and ``brc_fe_long``: the GDS, database,
DEF and netlist, three SPEF copies, the LEF, a ``base/`` and a ``fast/``
folder with both modes' SDC and the SS, TT and FF timing models, the four
sign-off configurations of the derivative with the files that they include,
``brc_long_pin_order.inc``, ``commit`` and ``SHA256SUMS``. The slice's own
files are release 1.3's and are not repeated there, so the chip takes them
from ``build/views/base``. The slice's GDS is already merged into
``brc_long.gds``. The top's timing models are written from its final
database in one session for each corner, over the front end's final models
and the slice's released ones.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps every pin of the base with the same name, edge, order
and layer. Its die is 4.59 um lower, so the west and east pins sit 1.9 to
2.7 um lower than in the base, and the bump pad rows, which are centred on
the die, sit 2.295 um lower. The south pins are where the base has them.
``make pin-order-long``, which the default target runs, writes the table
below from the final DEF of ``brc_long`` with ``doc/pin_order.py``, and
stops unless every pin's name, edge, order and layer equal those in the
base's final DEF.

.. include:: pin_order_long.inc

SRAM power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 18 SRAMs of the derivative are ``fakeregfile_128x64``. As for the base,
the specification counts each at no less than 2.5 mW while it reads and
0.2 mW while it idles, and sign-off counts each at its average over the
workload, which must be at least 2.5 mW. The figures below come from the
whole sign-off runs of run release-7 and are estimates, because the SRAM
Liberty is typical only.

.. list-table:: SRAMs, each
   :header-rows: 1

   * - SRAM
     - In the block
     - Clocks
     - Counted at 0.943 / 0.889 ns (mW)
     - Run
   * - ``fakeregfile_128x64``
     - 16, four in each slice
     - read port on ``clk``, write port on ``ring_clk``
     - 2.57 / 2.64 (2.07 / 2.14 by its Liberty, plus 0.5), as in the base
     - ``brc_slice``
   * - ``fakeregfile_128x64``
     - 2, the delay lines in the front end
     - both ports on ``clk``
     - 3.57 / 3.71, by its Liberty
     - ``brc_fe_long``

The delay lines clock both ports every core cycle, so they need no addition.
The whole block comes to 71.68 mW at 0.943 ns and 74.01 mW at 0.889 ns
(run release-9).
