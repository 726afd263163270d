Jetty-BRC plan
==============

Jetty-BRC is the band recombiner of one scope channel, and the acquisition
ASIC carries four of them. The scope's analog front end splits the channel
into two bands and mixes the upper one down with a clock that is not locked to
the ADCs, so the digitized pair is a periodically time-varying image of the
input. We undo that with a bank of FIRs whose coefficients follow the mixing
phase of every output sample.

Every core cycle the block takes one beat of eight 8-bit samples from each
band, corrects offset and gain per sub-ADC, aligns the bands by a programmed
delay, and sends eight 10-bit samples to the acquisition memory writer
(8.5 GSa/s). It is built in ASAP7 for 1.06 GHz and signed off at SS, 0.63 V,
100 C. The ports, registers and behaviour are specified in *Jetty-BRC
interface*, and the partition ports and register stages in *Partition
interfaces*. This page covers how the block is built and why.

Levels and instances
--------------------

The block is hardened in three levels, each with its own sign-off
configuration and limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - Requirements' estimate
     - Planned cells, placed at TAPS = 6
     - Cell ceiling in the limits
   * - top
     - ``brc``
     - 1
     - none
     - 9,000 of its own
     - 9,508 of its own
     - 19,000
   * - front end
     - ``brc_fe``
     - ``u_fe``
     - 2 x ``fakeregfile_64x64``
     - 20,000
     - 10,851
     - 22,000
   * - tap slice
     - ``brc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 4 x ``fakeregfile_128x64`` each
     - 24,000 each
     - 9,855 each
     - 20,000

The requirements estimated about 125,000 cells and 18 SRAMs. With ``TAPS`` at
6, the largest value allowed, and every unit at its full function, the block
places 59,779 cells over all levels (the base layouts of runs brc-f2,
brc_fe-r1 and brc_slice-r3, counted with the tree and hold buffers but without
taps and fill). The top is at its estimate, while a slice holds 41% and the
front end 54% of theirs. These placed counts are the planned sizes from the
RTL freeze on, and each level's locked cell ceiling is twice its planned size.
Nothing was added to reach the estimate and nothing was cut to fit it. The
layouts of release 1.0 place 58,526 cells (a slice 9,557, the front end
10,814 and the top 9,484, run release-2), fewer than at the freeze because
the slice's coefficient write bus no longer takes hold buffers against an
ideal clock edge. Release 1.1 places 54,827 (a slice 8,955, the front end
9,648 and the top 9,359, run release-3), after the partitions' hold buffers
came down from 930 and 1,400 to 341 and 311 (run hold-buffers-2). Release
1.2, closed at 0.889 ns, places 54,335 (a slice 8,909, the front end 9,651
and the top 9,048, run release-4). Release 1.3 places 54,668 with the same
partitions and a top of 9,381, of which 224 are spare cells and their ties
and 9,157 the top's own (run release-5).

The top holds the phase sequencer, the lane addresses, the register ring
node, the configuration and status crossings, the root clock gates and the
output register. Stepping B is a fourth configuration, ``brc_b``, built on
the top's routed database with the top's limits.

``TAPS``, the taps per band, sizes the design. The accepted range is 4 to 6,
and the value was to be settled on the first placed cell counts, since the
planned counts are counts as placed. ``TAPS`` sets the window width
(8 x (TAPS + 1) bits per slice and band) and the multiplier count
(4 x TAPS per slice), and nothing else. Throughput stays at eight samples per
cycle whatever its value.

Every value falls far short of the plan, so ``TAPS`` is 6, the largest
allowed and the one that comes nearest. At 6 the first placements held 8,532
slice cells and 9,600 front end cells (taps aside), against some 5,840 and
9,270 estimated at 4 taps (the TAPS trial record).

Data path
---------

The fixed-point formats, the rounding and the saturation are given in
*Jetty-BRC interface*, section "Data path", and the reference model follows
them bit for bit. Here we follow a beat through the hardware.

The front end registers both bands at its west edge and corrects each sample
with its sub-ADC's offset and gain. The difference is kept at 9 bits and the
multiplier is 9 x 10 bits, so that a full-scale sample minus an offset of the
other sign cannot wrap before saturation. Each band is then delayed by 0 to 63
beats in its own ``fakeregfile_64x64``, used as a circular buffer with both
ports on the core clock. A delay of 0 takes a bypass register instead, so the
SRAM never reads and writes one address in one cycle. The SRAM word holds only
the 64 sample bits, so each beat's valid bit travels in a 64-entry register
vector that is delayed exactly like the beat.

After the delay the front end keeps the last TAPS - 1 samples of each band and
forms one window per slice and band. A window holds TAPS + 1 samples, enough
for the two adjacent outputs that a slice makes. At TAPS = 6 that is 56 bits
per window, and the four slices take 448 bits between them, which is the
widest bus of the block.

Offsets, gains and delays are core-domain registers inside the front end.
They are loaded from the top over a narrow configuration port (``cfg_*``, 17
wires), one word per cycle, when a commit is copied. Sent in parallel, the 16
offsets of 8 bits, 16 gains of 10 bits and two delays of 6 bits would take 300
wires across the channel.

Slice s makes output samples 2s and 2s + 1. Each of its four
``fakeregfile_128x64`` serves one output position and one band, and holds TAPS
coefficients of 10 bits per 64-bit word at address {bank, phase index}: two
banks of 64 phases. Both SRAMs of an output position share a lane address, so
a slice takes two 7-bit lane addresses per cycle. The read ports run on the
core clock and the write ports on the ring clock, so coefficients are written
straight from the ring without the core clock or its gates. The 256 read bits
are registered beside the macros and feed 24 multipliers (two positions, two
bands, TAPS taps), two adder trees of 12 products, rounding and saturation. The
top registers the eight outputs at its east edge.

Pipeline and latency
--------------------

Trigger alignment allows at most 17 cycles from band input to sample output
with both band delays at 0. The implementation takes 15, one more than first
planned, because the coefficient read now has a register of its own between
the SRAM and the multipliers. The register stages are listed in *Partition
interfaces*, section "Pipeline".

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Cycles
     - Work
   * - front end
     - 1 to 7
     - 7
     - input, offset, gain, rounding, delay line, delay output, windows
   * - tap slice
     - 8 to 14
     - 7
     - window input, coefficient register, multipliers, adder trees,
       saturation
   * - top
     - 15
     - 1
     - output register
   * - reserve
     -
     - 2
     -

The two reserve cycles are kept for closure. The first candidate for one of
them is a register stage in the channel for the window bus, should placement
show that the bus cannot cross in one cycle. A band delay d adds d cycles to
that band's path from stage 5 on.

Phase sequencer
---------------

The phase is a 28-bit accumulator. Each advancing cycle it adds eight times
the 25-bit increment INC and subtracts the 28-bit MODULUS once the sum reaches
it. A resync reloads INIT, and the accumulator holds while the core is not
running. Every lane address derives from it, so its next value must be exact
in every cycle, and the loop cannot be pipelined.

Written as the model reads, the loop is an add, a compare and a subtract in
series, which does not fit in 943 ps. We compute both
outcomes at once instead::

    s1 = acc + 8 * INC                     29 bits, the sum
    s2 = acc + (8 * INC - MODULUS)         30 bits, two's complement
    next = (s2 < 0) ? s1[27:0] : s2[27:0]

The constant 8 x INC - MODULUS is a core-domain register, computed during the
commit copy, so the loop is one adder and two muxes deep. The priority is
resync (load INIT), then hold, then advance.

The 30 bits follow from the ranges. The accumulator is below 2^28. INC has 25
bits, so 8 x INC is below 2^28, and MODULUS is below 2^28. The sum s1 is then
below 2^29, and s2 = acc + 8 x INC - MODULUS lies in (-2^28, 2^29). A
two's-complement number needs 30 bits to hold that whole range, so the sign of
s2 tells exactly whether the sum reached MODULUS. This holds for every
programmed value, including INIT at or above MODULUS, 8 x INC at or above
MODULUS, and MODULUS of 0, where s2 equals s1 and the phase wraps at 2^28.

One bit fewer is not enough. With MODULUS = 8, INC = 2 and acc = 0xFFFFFF8,
the sum is 0x10000008, and the model subtracts 8 and truncates to 0. In 29
bits s2 = 0x10000000 reads as negative, so a 29-bit sign test would pick s1
and give 8.

The phase belongs to band B's sample time, because band B is the mixed band.
``run`` and ``resync`` are therefore delayed exactly like band B. They are
written into a 64-entry register vector at input time, read at DELAY_B, and
pass a fixed number of registers before the accumulator. The accumulator then
holds the phase of the beat whose lane addresses are registered in the next
cycle. Any pair of band delays, and ``run`` falling with beats still in the
delay line, keep phase and data in step.

Lane addresses
--------------

Lane k (k = 0 to 7) needs the phase of sample k of the beat, acc + k x INC,
with MODULUS subtracted once it is reached. It is formed by the same two-adder
form and the same 30-bit width as the loop, since k x INC is below 2^28 too.
The phase index is bits [27:22] of the result, and the bank bit is the active
bank. The 7-bit address {bank, phase index} goes to the slices.

All eight lane addresses, bank bits included, are registered in the stage
right after the accumulator, and that register is the top's last stage before
the slice pins. The reason is stepping B, which swaps banks at a phase wrap.
A wrap can fall between any two samples of a beat, so each lane then needs its
own bank bit, taken from that beat's per-sample wrap bits. Where the bank bit
is joined in the same stage as the wrap bits, the change stays at one place.
Had the bank bit been added later and carried as one signal down the pipeline,
each of about five stages would have needed eight bank bits, some 40 new
flops against the three that stepping B allows. The per-sample wrap bits and
the loop's wrap select are named signals one register stage from the lane
address register for the same reason.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Drives
   * - ``clk``
     - 0.943 ns, 0.889 ns at the fast grade
     - 10 ns
     - data path, sequencer, SRAM read ports, delay line SRAMs
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - register ring node, coefficient SRAM write ports

The two clocks are asynchronous. The modes are ``func`` (``scan_en`` low) and
``shift`` (``scan_en`` high, both clocks at 100 MHz). Only the synchronizers
and the qualified words listed under `Clock-domain crossings`_ pass between
the clocks.

Resets
------

Each domain has an active-low reset, ``rst_n`` for the core and
``ring_rst_n`` for the ring. Each is taken in through a reset synchronizer
and used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The clock gates are open during a core reset, so the
reset reaches every gated register.

A reset of one domain leaves the other domain's registers as they are. What
each reset does on its own is specified in *Jetty-BRC interface*, section
"Resets". The design points that make this work are that held configuration
words have no reset at all, so a ring reset cannot change the configuration
the core will copy, and that every request across the domains is a four-phase
handshake whose two sides recover their view of each other after their own
reset.

Clock gating
------------

The thermal budget of the ASIC assumes that the recombiners sit idle between
acquisitions most of the time, so the partition clocks are gated near the
root. There are six root gates in the top, each an ASAP7 integrated clock gate
behind the clock gate wrapper: one for each partition instance (five) and one
for the top's gated logic. The sequencer, the ``run`` and ``resync`` input
registers and the configuration handshake registers stay on the ungated clock.

A gate is open while the core is in reset, while ``run`` is high, during the
drain after ``run`` falls, while a configuration copy is in progress, and in
shift (its test enable is ``scan_en``). Beats are accepted from the third
cycle after ``run`` rises. ``run`` is sampled by its input register, sets the
enable register on the next edge, and the gate passes the edge after that,
which is the first edge at which the front end can capture a beat. The
sequencer advances on the same running signal, so no beat is counted that the
data path has dropped.

Each enable register is placed beside its gate but clocked from a balanced
leaf like every other register. An enable register on an early branch next to
the gate would sit some 400 ps ahead of the leaves and break the skew limit.
The enable is timed as a clock-gating check against the early clock at the
gate. It leaves its leaf at about 550 ps and must reach a gate whose clock
arrives at about 150 ps, so it has about 540 ps, and about 350 ps of slack is
left once clock to output, the gate's setup and the uncertainty are counted
(an estimate at SS). With the shorter trees that were built, the enable
registers are clocked at about 258 ps and the gates at about 52 ps in the
tree stage of brc-f1, so the check has some 740 ps and passes in sign-off.

The drain is 96 cycles. A beat accepted in the last running cycle passes 4
stages into the delay line, waits up to 63 cycles there and takes 11 more
stages to the output, 78 cycles in all (the 15-stage pipeline plus the longest
delay). The remaining 18 cycles cover the two reserve stages and the enable
register with room to spare. The drain also flushes the delay lines. During
it more than 64 invalid beats are written into each band, so every entry of
both 64-entry valid vectors reads invalid afterwards. A band delay raised
while idle then reads only invalid entries, and no old beat is replayed as
valid. Once the drain is over the core is idle, and closing and opening the
gates changes nothing that the ports show.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Scheme
   * - ring
     - core
     - held words (INC, MODULUS, INIT, DELAY, offsets, gains) and the target
       bank
     - qualified, stable while a request is outstanding and copied by the
       core after the synchronized request
   * - ring
     - core
     - commit and bank swap requests
     - synchronizer, four-phase request and acknowledge
   * - core
     - ring
     - commit and swap acknowledges
     - synchronizer
   * - core
     - ring
     - BUSY, CORE_RESET and ACTIVE_BANK status levels
     - synchronizer, one per bit
   * - ring
     - core
     - coefficient words
     - two-clock SRAM, written on ``ring_clk`` and read on ``clk``
   * - pins
     - core, ring
     - ``rst_n``, ``ring_rst_n``
     - reset synchronizer in each domain

Held words are stable whenever the core copies them, because the ring refuses
writes to them while a commit is outstanding. The core serves a commit only
while it is idle, and the ring refuses COMMIT while the core is busy, so the
configuration never changes under a running data path. If ``run`` rises during
a copy, beats are dropped until the copy ends. A swap request carries its
target bank in the held BANK word, so serving it twice is harmless. The
acknowledge has no reset, so a request that the core served before a core
reset counts as served, and the core serves one that it had not served after
the reset. No request is lost or served twice across a reset of one side, and
both resets together clear the requests (*Jetty-BRC interface*, section
"Resets"). For that the ring's reset pin also enters the core through a
synchronizer of its own, and a core that sees it low while its reset flag is
up serves nothing until the flag falls.
Coefficient words cross through the SRAMs themselves. Software writes the bank
that is not active and then swaps, and a write to the active bank gives the
unspecified result that the interface page states.

Scan
----

Every level has its scan ports in the RTL with outputs tied low. The flow
swaps in scan flops after the floorplan and stitches the chains by location
after a first global placement. There are twelve chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 0, 1
     - ``clk``
     - front end
   * - 2 to 9
     - ``clk``
     - tap slice s on chains 2s + 2 and 2s + 3
   * - 10
     - ``clk``
     - top core registers
   * - 11
     - ``ring_clk``
     - top ring registers

In shift, ``scan_en`` opens every root gate and both clocks run at 100 MHz.
``scan_en`` is a high-fanout net and gets its own buffer tree.

Floorplan
---------

Outline
~~~~~~~

The outline was first sized from the planned cell counts. We took about
0.124 um2 per synthesized cell (an estimate for a netlist rich in
multipliers, adders and flops), added 30% for scan, the clock tree, hold
buffers and repair, added the macros, and divided by the 54% utilization
target. The macros are 8.36 x 33.6 um (``fakeregfile_128x64``) and
8.36 x 28 um (``fakeregfile_64x64``).

.. list-table::
   :header-rows: 1

   * - Region
     - Cells x 1.3 (um2)
     - Macros (um2)
     - Needed at 54% (um2)
     - Planned (um)
   * - each tap slice
     - 3,869
     - 1,124
     - 9,245
     - 165 x 56
   * - front end
     - 3,224
     - 468
     - 6,837
     - 210 x 34
   * - top logic
     - 1,451
     -
     - 2,687
     - 120 x 34

With slices of 165 x 56 um, two side by side with a 12 um channel and two
rows of them around the middle row and two 10 um channels, the plan came to
about 342 x 166 um (2.06:1).

The partitions came out far smaller, because they hold well under their
planned cells, so each one is now sized from its own figures. A core is
(macros + g x synthesized cell area) / 0.54, where g is the growth from
synthesis to placement measured on the first placements: 1.16 for the slice
(brc_slice-p1) and 1.21 for the front end (brc_fe-p4), against the 1.3 of
the plan. For the slice that is (1,123.6 + 1.16 x 1,196.7) / 0.54, about
4,651 um2, and its core is 125.71 x 36.99 um, 4,650 um2. The core height is set in whole rows from the SRAMs, the width
follows from the area, and the die adds 1.08 um around the core. The
utilization as placed counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization as placed
     - Run
   * - tap slice
     - 127.92 x 39.15
     - 125.71 x 36.99
     - 54.5%
     - brc_slice-p8
   * - front end
     - 109.30 x 35.37
     - 107.14 x 33.21
     - 54.2%
     - brc_fe-p9
   * - top
     - 270.05 x 136.35
     - 267.89 x 134.19
     -
     - brc-f1

The SRAMs stand upright in back-to-back pairs along the far edge of each
partition. The first of a pair is unturned, with its pins to the west, and the
second is mirrored, with its pins to the east, so every pin edge faces the
logic beside it. The SRAMs were first turned by 90 degrees so that one pin
edge faced the logic, but then a third of their pins had no access point
(brc_slice-p6). Every pin is an M4 square on the macro's edge, and the pins
without access are those that lie end to end with the macro's own M4 supply
bars. Turned, M4 runs along the row of pins, so the router can only come in by
a via, whose M4 enclosure meets the bar. Upright, each pin is reached along
M4, and the router is kept off M5 within 0.1 um of each pin edge so that no
via lands on a pin (brc_slice-r2).

The slice's core is 36.99 um high, which leaves seven rows under its 33.6 um
SRAMs. The front end's core is 33.21 um high, with thirteen rows under its
28 um SRAMs. A 28.9 um core, in which the SRAM pair stands the full height,
overflowed global routing by 2,945 tracks, 2,395 of them on M6
(brc_fe-g1). Every wire between the band inputs in the west and the windows
of slices 1 and 3 in the east must cross the pair, and over the SRAMs only M6
runs that way. At 33.2 um, with 10% of M4 to M6 held back in place of the
stock 25%, the route has no overflow (brc_fe-g3). Heights in between were
not tried. The slices gave up three rows to pay for that height and keep the
top at 2:1 (brc_slice-p8).

The top's core is two slices and the vertical channel across,
2 x 127.92 + 12 = 267.8 um, and two slice rows, the middle row and two
horizontal channels up, 2 x 39.15 + 35.37 + 2 x 10 = 133.7 um, which is
2.00:1. The die adds 1.08 um on every side, so that the rails and straps at
the core's edge stay inside it. The channels are whole sites and rows, and
may be 12 um and 10 um at most. In brc-f1, the newest routed top, they were
rounded up to 12.05 and 10.25 um, and the project's channel check fails the
vertical one. Its die is 270.1 x 136.4 um (1.98:1). Rounded down, the channels stay
within their limits and the die loses about half a micron of height.

.. code-block:: text

     136 +--------------------------------------+---+--------------------------------------+
         | u_slice0 (R0)                        |   | u_slice1 (R0)                        |
         | SRAM pairs along the north edge      |   | SRAM pairs along the north edge      |
         |                                      |   |                                      |
         | pins on the south edge               |   | pins on the south edge               |
         |                                      |   |                                      |
      96 +--------------------------------------+---+--------------------------------------+
         |                            horizontal channel, 10 um                            |
      86 +----------------------------------+--+-------------------------------------------+
         | u_fe 109.3 x 35.4                |  | top logic                                 |
       W |                                  |  |                                           |  E
         | band pins to the west            |  | sample pins to the east                   |
         |                                  |  |                                           |
      50 +----------------------------------+--+-------------------------------------------+
         |                            horizontal channel, 10 um                            |
      40 +--------------------------------------+---+--------------------------------------+
         | u_slice2 (MX)                        |   | u_slice3 (MX)                        |
         | pins on the north edge               |   | pins on the north edge               |
         |                                      |   |                                      |
         | SRAM pairs along the south edge      |   | SRAM pairs along the south edge      |
         |                                      |   |                                      |
       0 +--------------------------------------+---+--------------------------------------+
         0                                    129   141                                  270  x (um)
                                                  ^
                                 ring, control, clock and scan pins

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

The front end sits at the west end of the middle row, 4.32 um from the die's
edge, so that slices 0 and 2 take their windows straight across one channel.
It drives the windows of slices 0 and 2 from its west end and those of slices
1 and 3 from its east end. At 109.3 um it no longer reaches under slices 1
and 3, so their windows run east along the horizontal channels before they
cross. They still make the cycle, and no reserve stage was spent. The front
end takes the band inputs on its west edge, and the configuration port,
clock, reset and scan from the top logic on its east edge.

Every slice is one abstract, placed R0 in the north row and mirrored (MX) in
the south row. All its pins are on the edge that faces the middle row, with
the window pins at its west end, then the lane addresses and the ring write
bus, and the outputs at its east end. The 256-bit coefficient read runs from
the SRAM pairs at the far edge into the multipliers beside them.

The top logic takes the rest of the middle row east of the front end, about
143 um, well above its own need. The spare area holds the repeaters of the
buses that cross it and the room kept for stepping B. It holds the
sequencer, the lane address registers, the ring node, the configuration, the
root clock gates, and the output registers beside the east edge. The channel
between slices 2 and 3 carries the south pins up to the channel below the
middle row, which opens there into the top logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``band_a_valid``, ``band_a_data``, ``band_b_valid``, ``band_b_data``
     - 130
   * - east
     - ``sample_valid``, ``sample_data``
     - 81
   * - south
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``run``,
       ``resync``, ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 129
   * - north
     - none
     - 0

The order and position of every pin are listed in *Jetty-BRC integration*,
section "Pins". A slice has 231 pins on its inner edge, 112 of them for its
two windows. The front end has 604, of which 448 are window pins on its
north and south edges and 130 are band inputs on its west edge.

Power grid
----------

The partitions route M1 to M6. Their grid is on M1, M2, M5 and M6, with the
power pins on M6, and M5 straps across each SRAM's M4 supply bars join them
to the M6 straps. The top routes signals on M2 to M7. Its grid has rails and
M5 and M6 straps in its own rows, M7 and M8 meshes over the whole die, and
M9 straps under the bump pads, and the partitions' M6 power pins join the M7
straps. The chip feeds each rail through 16 um bump pads, 50 um apart, on
M9. The pad columns alternate between the rails every 25 um and are centred
on the die, which gives 18 VDD and 15 VSS pads in brc-f1.

The static IR drop limit of 3% per rail covers the whole path from a bump to
a cell, and the drops of the levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share
     - At 0.63 V
   * - bumps to partition power pins and to the top's cells
     - 2.2%
     - 13.9 mV
   * - inside each partition
     - 0.8%
     - 5.0 mV
   * - whole rail
     - 3.0%
     - 18.9 mV

Each SRAM is counted at 2.5 mW while reading (about 4.0 mA at 0.63 V) and
0.2 mW while idle. A slice's four macros read every running cycle, so they
draw about 10 mW together.

Sign-off takes the SRAM power from the Liberty over the testbench's workload,
and the slice's SRAMs come out lower than that. A ``fakeregfile_128x64``
draws 2.9 mW with its read clock running every cycle, but 2.06 mW averaged
over the workload, whose clocks stop while it idles. Sign-off therefore adds
0.5 mW to each, so that every one counts at no less than 2.5 mW. The front
end's ``fakeregfile_64x64`` runs both ports on the core clock and draws
3.45 mW, so nothing is added for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - In its SRAMs (mW)
     - Static drop
     - Run
   * - tap slice
     - 14.28
     - 10.26
     - 0.41%
     - brc_slice-so3
   * - front end
     - 11.67
     - 6.89
     - 0.52%
     - brc_fe-so2

Both partitions stay inside their 0.8%. The SRAM Liberty is typical only, so
these figures, and every power or IR figure that rests on it, are estimates.

Timing budgets
--------------

Partition edges
~~~~~~~~~~~~~~~

A path between two partitions starts at a register in one, crosses the top's
wire and ends at a register in the other. Every partition port has its
register within 20% of the period, and the shares are:

.. list-table::
   :header-rows: 1

   * - Share
     - Of 943 ps
     - Covers
   * - 20%
     - 188.6 ps
     - clock to output and logic to the port, in the launching partition
   * - 50%
     - 471.5 ps
     - top's wire and repeaters between the partitions
   * - 20%
     - 188.6 ps
     - logic from the port to the register and its setup, in the capturing
       partition
   * - 10%
     - 94.3 ps
     - setup uncertainty and OCV

The 10% holds the 28 ps setup uncertainty and the 5% OCV derate on the
849 ps of data path (about 42 ps), and leaves about 24 ps for the derate on
the clock branches the two registers do not share. The partitions' port
budgets are set from these shares and kept in their own configurations, and
flat timing across the hierarchy checks the whole path.

The shares give each partition input a maximum of 754 ps (711 ps at the
fast grade) and a minimum of 0, counted from the partition's mean clock
arrival. Where the top's final layout delivers a later minimum or an earlier
maximum, the budget is that arrival at FF or SS less 15 ps, which covers the
8 ps that the earliest pin of a group moved between two top placements and
the 6 ps by which the top's timing with the partition views reads earlier
than flat timing (run port-budgets-1). Both modes take the same minimums,
and both grades the same minimums and band maximum. They were measured again
on the layouts closed at 0.889 ns (run port-budgets-3).

.. list-table::
   :header-rows: 1

   * - Partition inputs
     - Delivered by the top, release 1.2
     - Budget
   * - front end ``rst_n``, ``accept``, ``cfg_*``
     - 37.6 ps at the earliest
     - minimum 24 ps
   * - slice ``win_valid``, ``win_a``, ``win_b``
     - 29.5 ps
     - minimum 14 ps
   * - slice ``lane_addr0``, ``lane_addr1``
     - 25.9 ps
     - minimum 11 ps
   * - slice ``rst_n``
     - 26.7 ps
     - minimum 10 ps
   * - front end band inputs
     - 6.6 ps at the earliest, 389.0 ps at the latest
     - maximum 407 ps, minimum 0
   * - scan inputs, scan enable
     - 28.4 ps and more
     - minimum 0
   * - slice coefficient write bus
     - 20.6 ps, against the SRAM write clock
     - minimum 0

The band inputs come straight from the top's band pins, whose own minimum is
0, so their minimum stays 0. The scan inputs take a few hold buffers in all,
and their single routes moved by up to 38 ps between top placements, so
they keep 0 as well. Until release 1.2 the coefficient write bus arrived
before its SRAM write clock, since the slice's views gave the top's tree no
insertion behind the ring clock pin. The views now carry it, and every
partition input group arrives no earlier than its own minimum, so each
partition's own sign-off covers its pins.

Top ports
~~~~~~~~~

The top port budgets count from the mean clock arrival at the port registers,
so insertion delay does not enter them. An output register at 550 ps of
insertion does not miss the 510 ps output budget for that reason. Instead the
port registers of each interface must lie within 30 ps of their mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside, after 28 ps uncertainty
   * - band inputs
     - 330 ps
     - 585 ps
   * - ``run``, ``resync``
     - 470 ps
     - 445 ps
   * - ``sample_valid``, ``sample_data``
     - 510 ps
     - 405 ps
   * - ring, and every port in shift
     - 4 ns
     - 5.97 ns

The minimum input delay is 0, so the inputs need hold delay on their way to
the port registers, the 130 band input bits above all. Drivers are
``BUFx4_ASAP7_75t_L`` and loads 10 fF.

``scan_en`` is timed in shift like every other pin, with 4 ns outside at the
top, against both clocks, and 8 ns in the partitions, so its switch between
shift and capture has setup and hold at every scan flop and root gate. The
functional mode holds it at 0. In a slice ``ring_clk`` reaches only the
SRAMs' write ports, so the coefficient write bus counts its budget from an
SRAM's write clock pin, where the other ports count from their registers.

Clock tree
~~~~~~~~~~

Insertion delay is at most 595 ps and skew at most 100 ps over the registers
of all levels at SS. We plan 250 ps from the root to a partition's clock pin
and 300 ps inside a partition, 550 ps in all, with the top's own registers
balanced to the same arrival. The SRAM clock pins hang on the register tree,
not on a separate macro tree.

The trees came out much shorter. Inside a partition the core clock takes
about 110 to 140 ps at SS, 110.9 to 117.9 ps in the slice and 134.6 to
137.8 ps in the front end on their final placements (brc_slice-c4,
brc_fe-c2). Left to itself, the tree builder put the SRAM clock pins on a
macro tree of their own, 47 ps ahead of the flops (brc_slice-c2). They are
now taken off the net before the tree is built and hung back on it
afterwards, each SRAM on a BUFx12f buffer of its own. In release 1.0 that
buffer hung at the leaves' depth, which clocked the SRAMs some 20 ps after
the registers that write them, and every write bit took that much more hold
delay. Since the SRAMs have over 500 ps of setup slack on both sides, release
1.1 hangs the buffer on the root net, beside the root buffer (run
hold-buffers-2). The top's tree balances its own registers against the partitions'
insertion, which their views carry, and reaches the partition clock pins at
107 to 119 ps (brc-f1). Over every register and SRAM clock pin of all
levels, the insertion is 228 ps and the skew 26 ps (the project's clock tree
check on the final views of brc-f1, 9,382 sinks).

The tree reads a partition's insertion from the slow view's longest clock
tree path, at the slew of the pin, and balances it within 11 to 15 ps, so a
partition's reference register lands wherever that spread puts it. The
views give the slice's ring clock, which clocks only SRAM write ports, its
insertion to those pins. Without it the tree took the ring clock pins for
sinks and clocked the SRAMs 40 to 68 ps after the ring node's registers
that write them. The tree is balanced on estimates by the kit's extraction
rules, and it aims at 50 ps edges, so that the front end's pin gets a
buffer behind its root gate. The front end's registers then come 6 to
12 ps ahead of the top's mean, and every partition input arrives no
earlier than its own minimum (run port-budgets-2).

Cells and power
---------------

SLVT cells may be at most 28% of the cells, counted at every level, and LVT
is not restricted. Idle standard-cell power, with ``run`` low and the drain
over, must be at most 15% of full load at SS. With the six root gates closed,
what remains is the tree above the gates, the ungated sequencer, input and
handshake registers, the ring node on its 10 ns clock, and leakage. The
activity for full load comes from the testbench's sustained workload.

As built in release 1.3, SLVT cells are 9.6% of the 54,668 cells of all
levels, spares included, and the front end has the largest share with
25.0%, its budget (the slice 7.1%, the top 3.3%, 3.5% in steppings B and
C). Idle standard-cell power is 2.23 mW against 39.23 mW under full load at
0.943 ns, 5.7%, and 2.27 mW against 41.55 mW at 0.889 ns, 5.5%, in the
base (2.28 against 41.56 mW in steppings B and C). The figures come from the
project's checks in run release-5 (9.7% of 54,335 cells in release 1.2, run
release-4, and 6.5% of 54,827 cells in release 1.1, run release-3).

RTL freeze
----------

The RTL is frozen at commit 2493196, whose front-end reset register and
drain after a core reset came from the front end's first placement (418 ends
failing from the reset fan-out). The benches then reach 100% of lines and
branches at every level, and the mutants pass both bars at every level. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The outline frozen with it is given in
`Outline`_ and the levels' sizes in the table there. Each level's limits hold
its die to that outline as a goal on ``die_area_um2``: 36,700 um2 for the top
(270.000 x 135.810 um), 3,870 um2 for the front end (109.296 x 35.370 um) and
5,010 um2 for a slice (127.920 x 39.150 um).

Stepping B
----------

After netlist freeze we take one functional ECO for stepping B, and both
revisions are delivered. Stepping B defers a bank swap to the next phase wrap
instead of making it at the ring write that requests it, and sets SWAP_DONE
(STATUS bit 5, reserved in the base) when the swap takes effect.

The change is confined to the top. The core leaves a swap request
outstanding, and the ring keeps refusing BANK and COMMIT, until the swap is
made at the next wrap, or at once while the core is idle. In the swap's beat
each lane takes the new bank if the wrap falls at or before its sample, which
is read off the beat's per-sample wrap bits. These rise with the lane, so one
AND per lane does it. A wrap that lands on sample 0 shows only in the loop's
wrap select, which is registered beside the accumulator to meet the lane
stage. The new flops are that delayed wrap select (``wrap_boundary``), a
flag that a swap waits for the beat in the lane stage (``swap_armed``), and
swap done, which the base keeps as a flop held at 0. The logic is eight
bank-bit muxes, the serve term and the set and clear terms of the flag, about
40 to 80 gates. It fits because the base already forms every lane address,
bank bit included, in the stage right after the accumulator, from the wrap
bits of the same beat, and keeps a spare status bit and a reserved register
bit for the flag. The outcome of every case is in *Jetty-BRC interface*,
section "Stepping B".

Partitions, the clock tree and the rest of the top placement are frozen. The
top placement leaves room beside the sequencer and the lane address
registers, so the ECO adds or moves at most 200 top cells, and its flops join
existing clock leaves and scan chain 10. The frozen RTL and scripts stay as
they are. The RTL change is a patch applied to a copy, the ECO is a script on
the top's routed database, and its netlist is proved equivalent to the
patched RTL. It has its own sign-off configuration with the top's limits and
its frozen items.

Fast grade
----------

The product's fast grade runs the same silicon with a 1.125 GHz core clock,
a period of 0.889 ns, so the block takes and sends 9.0 GSa/s at eight samples
per cycle. Each revision has one layout. It is closed at 0.889 ns and signed
off at both grades, by the configurations ``brc_slice_fast``, ``brc_fe_fast``,
``brc_fast`` and ``brc_b_fast`` beside the four of the base grade. The fast
configurations' limits differ from the base grade's in the core period alone.

Every other figure of the specification holds at the fast grade as it
stands: the SS corner, 28 ps of setup and 8 ps of hold uncertainty and the
5% OCV derate, the ring clock and scan shift at 100 MHz, the top's port
budgets (band inputs 330 ps, ``run`` and ``resync`` 470 ps, samples 510 ps,
ring pins 4 ns), 595 ps of insertion and 100 ps of skew, the idle share of
15% (of the fast grade's full load), 28% SLVT at every level, 54%
utilization as placed, channels of 12 um, the outline, pins and routing
layers, the 3% drop split into 2.2% and 0.8% at the fast grade's workload
power, the cell ceilings and stepping B's 200 cells. The latency stays 15
cycles, since the testbench asserts it, so no register stage is added.

The partition edges keep their shares of the shorter period:

.. list-table::
   :header-rows: 1

   * - Share
     - Of 889 ps
     - Covers
   * - 20%
     - 178 ps
     - clock to output and logic to the port, in the launching partition
   * - 50%
     - 444 ps
     - top's wire and repeaters between the partitions
   * - 20%
     - 178 ps
     - logic from the port to the register and its setup, in the capturing
       partition
   * - 10%
     - 89 ps
     - setup uncertainty and OCV

A partition input's maximum is therefore 711 ps, against 754 ps at the base
grade. Each functional SDC reads the core period from one variable,
``CORE_PERIOD_PS``, which each sign-off mode sets and the layout flow
exports at 889 ps, and derives the 80% port budget and the top's crossing
bounds from it. The two grades' constraints differ in nothing else.

The layout flow of every level runs at 0.889 ns. Release 1.1's layouts,
timed at that period, failed in two places only: the front end's gain
multipliers by up to 15.2 ps and stepping B's own cone by 14.0 ps (run
fast-start-1). The flow's own repair closed both once it ran at the new
period, and three changes came from what the runs then showed
(fast-closure-1). The front end's repair had taken it to 28.5% SLVT, so
after global routing the partitions now swap SLVT cells with 10 ps of setup
slack or more back to LVT until each is within a budget of 25%. The hold
margins were measured again on the new layouts and became 8.5 ps in the
slice and 10 ps in the front end (hold-correlation-2). Stepping B's patch
now picks each lane's whole address by its wrap bit alone, so that the ECO
adds one gate after the wrap bit where it added two complex gates and a
buffer (brc_b-fast1). The top's tree was made to see the partitions'
insertion (see `Clock tree`_), and the top's grid was strengthened where its
drop peaks, at the partitions' supply pins (grid-1).

Spare cells and stepping C
--------------------------

Once the block has taped out, a late change comes in metal: the next stepping
keeps every base layer and changes routing masks only. The base top therefore
carries spare cells, and stepping C, the first metal-only change, is built
from them on stepping B. The partitions carry none, since their outlines and
54% utilization are fixed, so a change inside a partition needs a new
partition layout.

Each spare group is one fixed mix of thirteen LVT cells and the group's own
tie cell:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Per group
   * - NAND2, NOR2, inverter
     - NAND2x1, NOR2x1, INVx1
     - 2 each
   * - AOI21 and OAI21
     - AOI21x1, OAI21x1
     - 1 each
   * - XOR2, AO22
     - XOR2x1, AO22x1
     - 1 each
   * - buffer
     - BUFx2
     - 2
   * - scan flop
     - SDFHx1
     - 1
   * - tie low
     - TIELOx1
     - 1

Every master is one that the flow already uses, at x1 or x2 drive, and none
is a fractional-drive cell that the platform bars. There are sixteen groups,
224 cells in all. Fourteen sit on a grid of 7 by 2 over the top's logic region,
the middle row from the front end's east edge to the core's, at a pitch of
22 um by 18 um, so the channels get none. One more sits at the centre of the
loop that a change of the swap or the lane addresses would touch: the pins
of the nets that ``running_step`` and ``resync_load`` drive, and the cells that
drive the data inputs of the accumulator and of lane 7's address register,
which take the wrap select and lane 7's wrap bit. The last sits at the centre
of the ring node's registers. The places are found by query on the global
placement, so they follow the floorplan and the logic.

The flow makes the groups after the first global placement
(``flow/brc/spares.tcl``), before the scan chains are stitched, and
detailed placement legalizes them with the rest. From there on every spare
is fixed in place. Each gate input and each spare flop's D is tied low
through the group's tie cell, outputs are left open, and the gates and ties
are dont_touch, so that no repair resizes or removes them. The spare flops
stay free of dont_touch, since the tree builder stops on such a sink, and the
repair may size them within x1 and x2. Each is an ordinary sink of its
region's clock: the loop's group takes the core clock ahead of the root
gates, as the sequencer and the handshake registers do, the ring node's group
takes ``ring_clk``, and the fourteen others take the top's gated leaf. The
chain stitching then puts each on the chain of its clock (chain 10 for the
core clock, chain 11 for ``ring_clk``), so a metal change rewires its D and
QN only and the chains stay as signed off. Instance names are
``spare_GROUP_KIND_N`` (``spare_14_nor2_0``, say), and the tie net of a group
is ``spare_GROUP_tie_lo``. The project's spare check gives the inventory,
each flop's clock and chain and each group's distance to the loop.

Stepping B is rerun by its own script on the base with spares. It adds its
own cells and leaves every spare as it is, so stepping B holds the base's
whole inventory. Its placement starts each new gate that reads
``wrap_boundary`` 5 um from the loop group's spare AO22, on the line to the
place where that gate would settle among the swap logic, so that the AO22
which stepping C puts between them (below) joins the gate within 10 um.

Stepping C is metal-only: it has exactly stepping B's instances, each with
the same master, place and orientation, tie cells, fillers and taps
included. Only pins of spares, of ties and of the change's own endpoints
move to other nets. Every existing wire is kept except where a pin leaves its
net, and new wire runs on M1 to M4, so in GDS every layer below M1 and M5 to
M9 with V4 and above are stepping B's, and only the masks from M1 to M4 and
V1 to V3 can change. The outcome of stepping C at the ports is in
*Jetty-BRC interface*, section "Stepping C".

Stepping B's late path (the accumulator, the wrap select and lane 7's wrap
bit into ``wrap_boundary`` and the lane address register) keeps little slack
at 0.889 ns, and a spare gate with its wire costs 16 to 30 ps. So the change
enters on the early side. The resync beat is marked by its own flag,
``resync_beat``, registered in the loop group's spare flop from
``running_step`` and ``resync_load`` (a spare NOR2 of their complements), and
the flag joins ``wrap_boundary`` only where the swap flags choose the bank
from registers alone, by a spare AO22 put between ``wrap_boundary`` and its
old loads. The late signals pass exactly the gates that they pass in stepping
B.

The next metal change is made the same way. Its RTL patch goes on the
stepping that it changes, and its change script names the registers and pins
that it rewires and asks for spares by kind. The script takes, for each
spare, the free one of that kind nearest the centre of the pins that it
joins, and for a flop only one on the clock of the registers beside it. A
change that needs a flop on a clock with no free spare flop nearby, or more
gates than the groups near its logic hold, is no metal change. The
routing step then cuts the nets that lost pins, joins each new pin to its
net's nearest wire on M2 to M4, and routes new nets whole. A base is
accepted only when the change closes with its spares within about 10 um of
the pins that they join.

Long-delay derivative
---------------------

The next scope's front end leaves more skew between its two bands than 63
beats can take up. The long-delay derivative is a second design, delivered
beside the base and its steppings, in which each band's delay runs from 0 to
127 beats. It is a new tape-out, so it takes the newest function, stepping
C's, into its RTL rather than as an ECO. The base, stepping B and stepping C
stay exactly as released in 1.3, with their RTL, scripts, layouts and ten
configurations. What is seen at the ports is in *Jetty-BRC interface*,
section "Long-delay derivative".

.. list-table::
   :header-rows: 1

   * - Level
     - Configurations
     - Module
     - Change from release 1.3
   * - top
     - ``brc_long``, ``brc_long_fast``
     - ``brc_long``
     - stepping C's top with a 128-entry run and resync delay, 7-bit delay
       fields and a drain of 160 cycles, spares as in the base top
   * - front end
     - ``brc_fe_long``, ``brc_fe_long_fast``
     - ``brc_fe_long``
     - two ``fakeregfile_128x64`` delay lines in place of the
       ``fakeregfile_64x64``, 128-entry valid vectors and 7-bit pointers
   * - tap slice
     - ``brc_slice``, ``brc_slice_fast``
     - ``brc_slice``
     - none, the signed-off layout and views are used as they are

The top keeps the base's instance names (``u_fe``, ``u_slice0`` to
``u_slice3``), so the base top's flow scripts, which find their objects by
instance name, serve the derivative unchanged. Module names differ from the
base's so that the views of both designs can sit in one library. Fourteen
configurations are signed off at release 1.4. The derivative's four include
locked limits that differ from the base's in their titles and cell ceilings
alone, until the outline joins them as a goal on ``die_area_um2``.

Form
~~~~

The derivative's sources are patches, kept in ``eco/long``, that apply after
stepping B's and stepping C's patches to a copy of the base's sources, and
``make eco-source-long`` builds them in ``build/eco/src_long``. So the base,
stepping B and stepping C build from exactly the files that built release
1.3, and no stamp of a base stage changes. The derivative's own flow
settings, constraints and sign-off configurations stand beside the base's,
under names that carry ``long``. The testbench patch is written from the
interface section alone, by an engineer other than the RTL's author.

Size
~~~~

Each band's valid vector in the front end grows from 64 to 128 flops, 128
more in all, and the front end gains a wider pointer and read multiplexer
and 94 um2 of SRAM (2 x 8.36 x 5.6 um). From the base front end's 9,651
placed cells that gives about 9,650 + 350 = 10,000.

The top's first estimate, about 9,500 cells of its own, counted the 128 new
run-delay flops but little of the logic round them, and it took stepping
C's function at the size of stepping B's ECO. Synthesis of the derivative
gives 6,658 cells of the top's own against the base top's 5,746 (6,663
and 5,751 with the five partition instances). We found
each change's share by synthesizing the derivative's RTL again with that
change alone undone (the run delay back to 64 entries, the drain back to 96
cycles), and stepping C's share from stepping C's own RTL:

.. list-table:: Growth of the top's own cells in synthesis
   :header-rows: 1

   * - Change
     - Registers
     - Cells
   * - Stepping B and C function (swap at a wrap or a resync beat,
       ``SWAP_DONE``)
     - +3
     - +168
   * - Run and resync delay from 64 to 128 entries: the entries, their
       write enables, the 2-bit 128-to-1 read multiplexer and the wider
       pointer
     - +129
     - +688
   * - Drain counter from 96 to 160 cycles
     - +1
     - +1
   * - 7-bit delay fields in the configuration and ring registers
     - +3
     - +55
   * - Total
     - +136
     - +912

The run delay is the main item. Its flops are 129 of the 688 cells, and the
read multiplexer and write enables take about 4.4 cells per entry. Placement,
the clock tree and repair then add about as many cells as on the base top,
3,535 against 3,411. The difference is mostly slew, load and wire-length
buffers:

.. list-table:: The top's own cells as placed (run long-pass-1)
   :header-rows: 1

   * - Class
     - Base top
     - ``brc_long``
   * - Synthesized logic, after resizing and remapping
     - 5,790
     - 6,675
   * - Rebuffering
     - 1,970
     - 1,958
   * - Slew and load repair
     - 568
     - 663
   * - Wire-length repair
     - 343
     - 401
   * - Port buffers
     - 258
     - 280
   * - Hold buffers
     - 156
     - 138
   * - Clock tree buffers
     - 72
     - 78
   * - Own cells
     - 9,157
     - 10,193

So the top was estimated at about 10,200 cells of its own and 224 spares,
about 10,400 in all. The partitions' guard then added 438 hold buffers
(run long-port-budgets-2), and the released top places 10,575 of its own
and 224 spares (run release-7). The locked ceilings stay. They are twice the front
end's estimate and 1.9 times the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate, placed
     - Ceiling in the limits
     - Placed
   * - front end ``brc_fe_long``
     - about 10,000
     - 20,000
     - 10,325 in the first pass's final layout (run long-pass-1), 10,210
       in the release's (run release-7)
   * - top ``brc_long``
     - about 10,200 of its own and 224 spares
     - 19,400
     - 10,193 of its own and 224 spares at the first pass (run
       long-pass-1), 10,575 and 224 in the release (run release-7)

Drain
~~~~~

The drain must cover the deepest delay line, or the gates would close on a
beat still in it. A beat accepted in the last running cycle passes 4 stages
into its delay line, waits up to 127 cycles there and takes 11 more stages
to the output, 142 cycles in all. The base's 96 cycles covered 78 with 18 to
spare, and we keep that reserve, so the drain is 160 cycles. The drain
counter grows from 7 to 8 bits. A gated clock then has an edge at the end of
cycle c when ``run`` was 1 in one of the cycles c-162 to c-2, and the last
edge ends 161 cycles after the first cycle with ``run`` low.

The drain also flushes both valid vectors. Beat x is written into its line
at the edge that ends cycle x + 4, and the last gated edge ends cycle f +
161 when ``run`` is low from cycle f on, so the beats of cycles f to f + 157
are written, 158 invalid beats against the 128 entries of each vector. A
delay raised while idle then reads only invalid entries. The top's run and
resync vector runs on the ungated clock and is cleared by the core reset and
by a configuration copy, so it needs no flush.

Clocks and power
~~~~~~~~~~~~~~~~

The clock plan is the base's. The six root gates, their enable registers and
the clock-gating check stay as they are, and only the drain that holds the
gates open grows. The top's 128 new run-delay flops sit on the ungated clock
beside the sequencer, as the base's 64 entries do. The front end's SRAM
clock pins hang on the register tree as in the base. Insertion at most 595
ps and skew at most 100 ps hold over every register and SRAM clock pin of
all levels.

The grid keeps the base's structure at both levels. The front end's grid is
on M1, M2, M5 and M6, with M5 straps across each SRAM's M4 supply bars, and
the top's has M7 and M8 meshes and M9 straps under the bump pads. The static
drop is still shared as 2.2% for the top and 0.8% in each partition, with
each SRAM counted at no less than 2.5 mW reading and 0.2 mW idle. The
``fakeregfile_128x64`` gives the same energy per edge in its Liberty as the
``fakeregfile_64x64``, and the front end runs both ports of its SRAMs on the
core clock, so they draw about the 3.45 mW each of the base front end and
nothing is added for them. Release 1.3's drops at the fast grade were 0.57%
in the front end and 1.57% at the top (run release-5), and the derivative's
are measured at its first sign-off. The 128 flops on the ungated clock add
about 0.3 mW to the idle power (an estimate), against 2.27 mW idle and 41.55
mW under full load in the base at 0.889 ns, so the idle share stays near 6%
of the 15% allowed.

Port budgets
~~~~~~~~~~~~

The shares of the base hold: each partition keeps 20% of the period on its
side of a port (188.6 ps, or 178 ps at the fast grade), the top's wire 50%
and 10% is left for uncertainty and OCV. Sign-off holds every partition
output to a maximum of at least 80% of the period outside and a minimum of
at most 0. The minimums are set as in the base, from the long top's own
earliest arrival at FF less the guard of 15 ps, and a group that arrives
earlier than its minimum plus the guard needs either a lower minimum (front
end) or a later arrival (slices, whose budgets are frozen).

The first pass left four groups short of the guard (run
long-port-budgets-1): the front end's band inputs (5.8 ps over a minimum of
0) and control inputs (8.6 ps over 24 ps), the slices' windows (6.2 ps over
14 ps) and their coefficient write bus (14.6 ps over 0). The narrower
channels shortened the window wires to slices 0 and 2, and those slices are
clocked up to 12 ps after the front end.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget
     - How the guard is kept
   * - front end band inputs
     - minimum -10 ps (was 0), maximum 416 ps (was 407)
     - the top's hold repair, which asks for the minimum plus the guard;
       the maximum is the latest arrival at SS plus the guard
   * - front end ``rst_n``, ``accept``, ``cfg_*``
     - minimum 17 ps (was 24)
     - the top's hold repair, as above
   * - slice windows, lane addresses, ``rst_n``, write bus
     - the slice's frozen minimums (14, 11, 10 and 0 ps)
     - the top's hold repair, as above
   * - front end window outputs
     - maximum 80% of the period outside, minimum 0
     - unchanged

The windows could have been held back at their source instead, with
minimum output budgets on ``brc_fe_long``. We tried it and dropped it,
because it costs setup at the fast grade. To reach slices 0 and 2 at 29 ps,
their windows have to leave the front end at 58 ps after its clock, against
45.5 ps at the earliest, so a minimum of -50 ps. The front end's repair
then had to pad 220 of the 224 outputs of those slices by up to 12.5 ps at
FF. Because a window output's only path is register, buffer and pin, the
same cells delay it at SS, where the outputs have only 20% of the period.
The worst window output's setup slack at 0.889 ns fell from +29.2 ps to
+0.75 ps, and hold repair stopped 12.9 ps short because setup repair could
not win the slack back. Giving the windows 30% of the period inside would
make room, but sign-off refuses an output maximum under 80% outside.

The top has the room instead. Its windows reach the slices by 345.7 ps at
SS against their 711 ps, so hold delay in the channels costs nothing that
matters. Its repair sees the slices through their timing models, whose hold
checks are not the slices' minimums, so in the flow alone every slice input
gets a minimum delay (``flow/brc_long/partition_guard.tcl``). At each pin
the model's hold slack and the flat arrival's margin over the minimum differ
by an offset that belongs to the slice and its model (10 to 51 ps over the
812 pins, within 8.6 ps between the same pin of different slices, and
within 5 ps between two top layouts). The minimum delay is that offset plus
the guard and 3 ps of allowance, less the 7 ps that the repair keeps
anyway. The constraints that sign-off reads do not hold it.

The front end's own minimums alone did not hold the guard either. Each band
input runs from its top pin through one buffer to the front end, and its
earliest arrival moved with that buffer's placement, 5.8, 11.5 and 2.2 ps
in three top layouts against the new minimum of -10 ps. So the same table
covers the front end's inputs. It is generated by ``make
partition-guard-brc_long`` from the third layout, whose front end is the
final one, and holds 971 pins.

With both changes every input group of every partition arrives at least
15 ps after its minimum at FF (run long-port-budgets-2, which gives the
figures). The top's repair placed 438 hold buffers more than in the first
pass. Setup at the fast grade went from +66.6 to +67.0 ps at the top, whose
worst path is its own lane-step adder, from +19.8 to +19.1 ps in the front
end and from +19.4 to +19.0 ps flat. The band inputs' hold delay lengthens
them at SS too, so their latest arrival, 410.7 ps, keeps only 5.3 ps of the
guard under the maximum of 416 ps. The front end captures them with over
180 ps to spare, so a later layout can raise that maximum.

The window bus to slices 1 and 3 starts farther from their window pins than
in the base, about 9 um more, because the front end is taller and narrower.
The top's 444 ps of wire at the fast grade is checked on the first
placement of ``brc_long``, flat timing included.

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The top's width is fixed by the two frozen slices and the 12 um vertical
channel at 270 um. Its height is the two slice rows, the middle row and the
two horizontal channels, plus 1.08 um at each edge::

    height = 2 x 39.15 + front end die height + 2 x channel + 2.16

The front end's core height is set by its SRAM pair, as in the base, where a
28 um pair needed a 33.21 um core so that the band-to-east wires could cross
it on M6 (runs brc_fe-g1 and brc_fe-g3). The same clearance above a 33.6 um
pair gives 38.81 um, 144 rows or 38.88 um, and a die of 41.04 um. The width
follows from (macros + 1.21 x synthesized cell area) / 0.54 and comes to
about 96 to 105 um, so the front end becomes taller and narrower than the
base's 109.30 x 35.37 um.

With 10 um channels the top is 2 x 39.15 + 41.04 + 2 x 10 + 2.16 = 141.5 um
high, 1.91:1, short of the 2:1 outline. The base reached 1.99:1 by giving up
slice rows, which the frozen slices no longer allow. A 2:1 die of 135 um
would leave the front end a core of 32.4 um, lower than its SRAMs. So the
horizontal channels are narrowed toward about 7.4 um, which gives a die of
about 136.4 um and 1.98:1, as far as a global-route trial of ``brc_long``
shows that the window buses and the other channel wires fit without
overflow. The outline is frozen at the narrowest channels that route, and
its die area then joins the derivative's limits (LD-2 in *Design review*).
The top logic region east of the front end grows with the narrower front
end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
     - Run
   * - front end core, height x width (um)
     - 38.88 x 96 to 105
     - 34.020 x 113.664
     - brc_fe_long-floorplan-1
   * - front end die (um)
     - about 41.04 x 100
     - 36.180 x 115.824, 4,190.5 um2
     - brc_fe_long-floorplan-1
   * - horizontal channel (um)
     - toward 7.4, at most 10
     - 7.29 (27 rows)
     - brc_long-channels-1
   * - top die (um) and aspect
     - 270 x about 136.4, 1.98:1
     - 270.000 x 131.220, 35,429.4 um2, 2.06:1
     - brc_long-channels-1
   * - front end utilization as placed
     - 54%
     - 54.3%
     - brc_fe_long-floorplan-1, long-pass-1

The trials came out lower than this derivation. Every front end core from
34.02 um up routed without overflow, because a 33.6 um SRAM has room for
525 M6 tracks over it against the base pair's 437, enough for the
east-bound wires with no row under the pair. We froze the lowest, which
gives the top the most room. With that front end, 10 um channels already
give 1.98:1. The channels still went down to the plan's 7.4 um, as LD-2
asks, and routed without overflow there, at 27 rows (7.29 um). We went no
further than that target, although a trial at 6.48 um routed too and one at
5.40 um overflowed. The outline is frozen at 7.29 um channels, 2.06:1, with
4% less area than at 10 um. Its die area joins the
derivative's limits as a goal once the limits are locked with it.

Hazards
-------

The SRAM pins are all on the left edge, on M4, and need about 50 ps of hold
at every corner. Their Liberty is typical only, so they carry a 10% derate
and every timing figure that rests on them is an estimate. The pins lie
against the macro's own M4 supply bars, which is why the SRAMs stand upright
and the router keeps M5 clear of their pin edges (see `Outline`_).

The window bus must cross a channel in one cycle. If placement shows that it
cannot, a register stage goes into the channel from the reserve, which takes
the latency to 16 cycles. As built it crosses in one cycle, and the latency
is 15 cycles in every sign-off run.
