Jetty-BRC interface
===================

Jetty-BRC recombines the two digitized bands of one scope channel. Every core
cycle it takes one beat of eight 8-bit samples from each band, corrects and
aligns them, and sends one beat of eight 10-bit output samples to the
acquisition memory writer. Each output sample is a FIR over both bands whose
coefficients are chosen by the mixing phase of that sample. This page gives
everything that is seen at the ports and in the registers, in enough detail to
build a checking model from it.

Conventions
-----------

``clk`` is the core clock and ``ring_clk`` the register ring clock (10 ns).
The core clock runs at 1.06 GHz (0.943 ns, 8.5 GSa/s at eight samples a
cycle) in the base grade and at 1.125 GHz (0.889 ns, 9.0 GSa/s) in the fast
grade, on the same silicon. Nothing else on this page depends on the grade.
The two clocks are asynchronous. A core *cycle c* is the clk period that
ends with the rising edge at which the inputs of cycle c are sampled. Outputs
change just after a rising edge and hold for the whole next cycle.

Samples are two's complement. Sample k of a beat (k = 0 to 7) is in bits
[8k+7:8k] of a band bus and in bits [10k+9:10k] of ``sample_data``. Sample 0 is
the earliest in time. Sample k of each band comes from sub-ADC k.

``TAPS`` is the number of taps per band. It is 6 in this revision.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``band_a_valid``, ``band_a_data``
     - in
     - 1, 64
     - clk
     - band A beat (direct band)
   * - ``band_b_valid``, ``band_b_data``
     - in
     - 1, 64
     - clk
     - band B beat (mixed band)
   * - ``run``
     - in
     - 1
     - clk
     - acquisition running, a level
   * - ``resync``
     - in
     - 1
     - clk
     - phase reload, one cycle per event
   * - ``sample_valid``, ``sample_data``
     - out
     - 1, 80
     - clk
     - output beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring_clk
     - flit from the previous ring node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring_clk
     - flit to the next ring node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - clk, ring_clk
     - scan chains 0 to 10 on clk, chain 11 on ring_clk

The links are valid-only. There is no back-pressure on any port.
``sample_data`` is all zeros in every cycle in which ``sample_valid`` is 0, and
``ring_out_data`` is all zeros in every cycle in which ``ring_out_valid`` is 0.

Data path
---------

Input correction
~~~~~~~~~~~~~~~~

Each sample x of band A goes through offset and gain for its sub-ADC k, and
band B alike with its own registers::

    d = x - OFFSET[k]                       9-bit signed, -255 to 255
    p = d * GAIN[k]                         GAIN is unsigned, 512 means 1.0
    y = sat8((p + 256) >>> 9)               rounded half up, then saturated

``sat8`` clips to -128 and 127, and ``>>>`` is an arithmetic shift. With the
reset values (offset 0, gain 512) y equals x.

Acceptance
~~~~~~~~~~

The core is *running* in cycle c when ``run`` was 1 in cycles c-2, c-1 and c,
the core was out of reset in those cycles, and no configuration copy is in
progress (see `Held words and commit`_). A band beat is *accepted* when its valid is 1 in a
cycle in which the core is running. So after ``run`` rises, beats are accepted
from the third cycle on. This leaves time for the partition clock gates to
open. Beats that are not accepted are dropped: the recombiner treats them as
beats of eight zero samples marked invalid, and they take their place in the
delay lines and in the FIR history like any other beat.

Band delay
~~~~~~~~~~

Each band has a delay ``DELAY_A`` or ``DELAY_B`` of 0 to 63 beats. A band's
corrected beats are delayed by its delay before they enter the FIRs, so that
the band B contribution from input cycle c meets the band A contribution from
input cycle c + DELAY_B - DELAY_A.

Each band's delay line holds its beats in a 64-word SRAM on the front end's
gated clock. A band with a delay of 0 takes a bypass register instead, and its
SRAM makes no read at all, although its clock runs. With a delay of 1 to 63
the SRAM reads at every edge of that clock. So with DELAY_A = 0 and
DELAY_B = 5 only band B's SRAM reads, and only while the gates are open.

FIR
~~~

Let a[i] and b[i] be the corrected and delayed sample streams, indexed by
sample time (8 samples a beat), with dropped beats reading as zeros. Output
sample n has phase index q(n) (see `Phase sequencer`_) and is::

    s = sum over j = 0 .. TAPS-1 of  CA[q][j] * a[n-j] + CB[q][j] * b[n-j]
    out = sat10((s + 32) >>> 6)

CA and CB are 10-bit signed coefficients, s is at most 21 bits, and ``sat10``
clips to -512 and 511. In fixed point, samples are Q0.7, coefficients Q1.8 and
outputs Q0.9. The coefficient set is chosen per output sample position
(0 to 7), so each position has its own table for each band, bank and phase.

The history a[n-j] reaches back across beat boundaries into the previous beats
of that band, as they left the delay line.

Output timing
~~~~~~~~~~~~~

The output beat in cycle u is made from the band A beat of input cycle
u - 15 - DELAY_A and the band B beat of input cycle u - 15 - DELAY_B. With both
delays at 0 the latency from band input to sample output is 15 cycles.
``sample_valid`` in cycle u is 1 when both of those beats were accepted.

Phase sequencer
---------------

The phase belongs to band B's sample time. For each band B input cycle c the
sequencer computes a 28-bit phase acc(c) of sample 0 of that beat::

    acc(c) = INIT                  if resync was 1 in cycle c
           = step(acc(c-1))        else if the core was running in cycle c
           = acc(c-1)              otherwise

    step(x):  s = x + 8 * INC                 29 bits
              if s >= MODULUS: s = s - MODULUS
              result = s mod 2^28

``resync`` is sampled in every cycle out of reset, running or not. After a core
reset acc is 0. The phase of sample k of the beat, and its phase index, are::

    t = acc(c) + k * INC
    if t >= MODULUS: t = t - MODULUS
    q = bits [27:22] of (t mod 2^28)

These formulas hold for every programmed value, including INIT at or above
MODULUS, 8 * INC at or above MODULUS, and MODULUS of 0. MODULUS 0 gives a
plain wrap at 2^28.

The per-sample compare ``t >= MODULUS`` is the lane's *wrap bit*, and the
compare ``s >= MODULUS`` of an advancing step is the sequencer's *wrap select*.
The base revision uses neither outside the formulas above.

Coefficient banks
-----------------

Each output position, band and bank has 64 coefficient words, one per phase
index. A word holds TAPS coefficients, tap j in bits [10j+9:10j] and the
unused high bits ignored. All output samples read from the *active bank*,
which is 0 after a core reset and changes only on a bank swap (see
`Bank swap`_).

Register ring
-------------

A flit is ``ring_in_valid`` with ``ring_in_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - write (1) or read (0)
   * - 46
     - done
   * - 45:44
     - station
   * - 43:32
     - word address
   * - 31:0
     - data

Every node passes every flit on one ring_clk cycle later, with the station
decremented by one (modulo 4). A node executes a flit that it receives with
done 0 and station 0: it sets done, and for a read it puts the read data in
the data field. A refused flit (see `Refusals`_) is passed on with done still 0,
so the controller sees it come back undone and sends it again. The station
wraps to 3 after a refusal, so no later node on the ring executes it.

Register map
~~~~~~~~~~~~

Addresses 0x000 to 0x7FF are coefficient words. The address bits are
{slice[1:0], position[0], band[0], bank[0], phase[5:0]}, where output position
k = 2 x slice + position, band 0 is A and band 1 is B. A coefficient word is
written as a write of its upper 32 bits to COEF_HIGH, then a write of its lower
32 bits to the coefficient address. COEF_HIGH is not consumed, so several words
with the same upper half need one COEF_HIGH write. Coefficient words are write
only, and reads of them return 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x800
     - COEF_HIGH
     - RW
     - 31:0
     - 0 (ring reset)
     - upper half of the next coefficient word
   * - 0x801
     - INC
     - RW, held
     - 24:0
     - none
     - phase increment per sample
   * - 0x802
     - MODULUS
     - RW, held
     - 27:0
     - none
     - phase modulus
   * - 0x803
     - INIT
     - RW, held
     - 27:0
     - none
     - phase loaded by resync
   * - 0x804
     - DELAY
     - RW, held
     - 5:0, 13:8
     - none
     - DELAY_A in 5:0, DELAY_B in 13:8
   * - 0x810 + k
     - OFFSET_A[k]
     - RW, held
     - 7:0
     - none
     - signed offset of band A sub-ADC k
   * - 0x818 + k
     - OFFSET_B[k]
     - RW, held
     - 7:0
     - none
     - signed offset of band B sub-ADC k
   * - 0x820 + k
     - GAIN_A[k]
     - RW, held
     - 9:0
     - none
     - unsigned gain of band A sub-ADC k
   * - 0x828 + k
     - GAIN_B[k]
     - RW, held
     - 9:0
     - none
     - unsigned gain of band B sub-ADC k
   * - 0x840
     - COMMIT
     - W
     -
     -
     - any write requests a commit; reads return 0
   * - 0x841
     - BANK
     - RW, held
     - 0
     - none
     - target bank; a write requests a bank swap
   * - 0x842
     - STATUS
     - R
     - 5:0
     -
     - see below

Unused bits read as 0. Writes to any other address are executed and ignored,
and reads of them return 0.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - the core is in reset, running, draining or copying a configuration
   * - 1
     - COMMIT_PENDING
     - a commit request is outstanding
   * - 2
     - SWAP_PENDING
     - a bank swap request is outstanding
   * - 3
     - CORE_RESET
     - the core domain is in reset or in the first 57 cycles after it
   * - 4
     - ACTIVE_BANK
     - the active bank
   * - 5
     - SWAP_DONE
     - a swap has taken effect and none is outstanding (steppings B and C,
       see `Stepping B`_). It reads 0 in the base revision

Bits 0, 3 and 4 come from registers of the core through synchronizers, so they
lag the core by up to three ring_clk cycles. Let R1 be the first ring_clk edge
after the clk edge at which such a register changes. A STATUS read that
executes at R3 or later gives the new value, or from R4 when the synchronizer
resolves late, which can happen only when R1 falls close to that clk edge.

CORE_RESET shows the core's reset flag. The flag rises at the clk edge at
which the registered outputs show a core reset (see `Resets`_) and falls at
the clk edge that ends cycle z + 56, where z is the first cycle after the
reset (see `Core reset alone`_). So CORE_RESET reads 1 for about 54 ns after
the reset has ended (51 ns in the fast grade) plus the lag above, and COMMIT
and BANK writes are refused until it reads 0.

Held words and commit
~~~~~~~~~~~~~~~~~~~~~

INC, MODULUS, INIT, DELAY, the offsets and the gains are *held words*. They
live on the ring side and take no effect until a commit copies all of them at
once into the active configuration of the core. Held words have no reset value
and are not changed by either reset, so software writes each of them before
the first commit after power-up.

A commit write raises a commit request. The core serves it only while it is
idle (not running and drained, see `Clock gating`_): it copies every held word
into the active configuration, then acknowledges. While the copy is in
progress the core is not running, so no beat is accepted. Software keeps
``run`` low from the commit write until COMMIT_PENDING reads 0.

Let cycle a be the core cycle in which the ring_clk edge that executes the
COMMIT flit falls, with the core idle. The copy then runs in cycles a + 3 to
a + 41, and beats of cycles a + 2 to a + 40 are not accepted. A resync
presented in cycles a + 1 - DELAY_B to a + 39 is dropped, where DELAY_B is
the delay in use before the commit, because the new DELAY_B would otherwise
replay or skip it. A resync presented in cycle a - DELAY_B or earlier, or in
cycle a + 40 or later, is kept. When the request's synchronizer resolves late,
which can happen only when the executing edge falls close to the clk edge that
ends cycle a, each of these cycles is one later.

COMMIT_PENDING reads 1 from the commit write up to the fifth ring_clk edge
after the clk edge that ends the copy. A STATUS read that executes at the
sixth edge or later gives 0, or from the seventh when the acknowledge's
synchronizer resolves late.

For example, with DELAY_B = 3 and the COMMIT flit executed in cycle 1000, the
copy runs in cycles 1003 to 1041. A resync in cycles 998 to 1039 is dropped,
and one in cycle 997 or 1040 is kept. COMMIT_PENDING reads 0 from the sixth
ring_clk edge after the clk edge that ends cycle 1041.

Bank swap
~~~~~~~~~

A write to BANK stores the target bank and raises a swap request. The core
serves it at once, running or not, by making the target bank active, then
acknowledges. Every lane of a beat reads one bank. Which beat is the first to
use the new bank depends on the crossing and is not specified. Serving a swap
request twice has the same effect as serving it once.

Refusals
~~~~~~~~

A node refuses, and passes on undone, these flits and no others:

.. list-table::
   :header-rows: 1

   * - Flit
     - Refused while
   * - write to COMMIT
     - CORE_RESET, BUSY, COMMIT_PENDING or SWAP_PENDING
   * - write to BANK
     - CORE_RESET, COMMIT_PENDING or SWAP_PENDING
   * - write to a held word
     - COMMIT_PENDING

Reads, coefficient writes and COEF_HIGH writes are always executed. So a
request never meets another request, and a held word never changes while a
commit copies it.

Requests meeting one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``resync`` and ``run`` in one cycle
     - resync wins: acc takes INIT for that beat
   * - ``resync`` while not running
     - acc takes INIT and holds it
   * - ring write to a coefficient word of the active bank
     - let a be the core cycle in which the ring_clk edge that executes the
       write falls. Output beats of cycles up to a + 17 read the old word and
       those from cycle a + 20 on the new one. Beats of cycles a + 18 and
       a + 19 may read either word, or an unspecified value where the read
       meets the write. All other samples are exact
   * - bank swap while a commit is outstanding
     - refused, retried by the controller
   * - commit while a swap is outstanding
     - refused, retried by the controller
   * - commit while running or draining
     - refused, retried by the controller
   * - ``run`` rises during a commit copy
     - beats are dropped until the copy ends
   * - two coefficient writes to one word
     - the later write wins
   * - held word write while a commit is outstanding
     - refused, retried by the controller

Resets
------

Both resets are taken in through two-stage synchronizers and act
synchronously, so each takes effect at the second rising edge of its clock at
which the pin is low, and registered outputs show it one edge later. Inputs
sampled at that edge are still taken. At power up, ``sample_valid`` and
``sample_data`` can show it one edge later still, because the clock gate of
their register opens with the reset. A reset pulse must cover at least four
edges of its clock. At power up both are asserted together for at least four
ring_clk cycles with both clocks running.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, band beats are not accepted, ``run`` and ``resync`` are
ignored, ``sample_valid`` is 0 and ``sample_data`` is 0. Every core register
returns to its reset value: acc 0, active bank 0, active configuration INC 0,
MODULUS 0, INIT 0, DELAY_A and DELAY_B 0, offsets 0 and gains 512. Beats
already in the pipeline are lost. The core registers leave reset at the second
rising clk edge at which ``rst_n`` is high; ``run``, ``resync`` and the band
inputs are sampled from the next edge on. That edge ends cycle z, the first
cycle after the reset.

The ring node keeps working: it executes reads, coefficient and COEF_HIGH
writes and held word writes, and shows CORE_RESET, which reads 1 until a few
ring_clk cycles after cycle z + 56 (see `Register map`_). COMMIT and BANK
writes are refused while CORE_RESET reads 1.

A request that the core has served at or before the edge at which its reset
takes effect counts as served, even when its acknowledge has not yet reached
the ring. The reset then returns the active configuration or the active bank
to its reset value, and the request is not served again. A request that the
core has not served by then, because it waits, because the reset cut its
copy or because it was raised during the reset, is served after the reset,
since both requests copy held values. The core sees such a request from
cycle z on and serves it as one first seen in that cycle. So the base
revision makes a waiting swap in cycle z, and a commit is copied once the
core is idle, in cycles z + 97 to z + 135. The steppings serve a waiting swap
as `Stepping B`_ gives for a core reset.

Ring reset alone
~~~~~~~~~~~~~~~~

While the ring node is in reset, flits arriving on ``ring_in`` are dropped,
``ring_out_valid`` is 0 and ``ring_out_data`` is 0, and no coefficient word is
written. COEF_HIGH returns to 0. Held words, the target bank and outstanding
requests are kept, so the core's active configuration, active bank and data
path carry on untouched, and a commit or swap in progress completes. The node
leaves reset at the second rising ring_clk edge at which ``ring_rst_n`` is
high, and flits are sampled from the next edge on.

Both resets are together when the core's reset lies within the ring node's,
that is, when ``rst_n`` falls no earlier than ``ring_rst_n`` and rises no
later, each pulse covering at least four edges of its clock. Together they
clear the outstanding requests as well, and a cleared request is never served.
This holds down to a core reset of four clk edges anywhere in a ring reset of
four ring_clk edges. The core takes ``ring_rst_n`` in through a two-stage
synchronizer of its own, and once it has seen the pin low while its reset
flag is up (see `Register map`_), it serves no request until the flag falls.
The ring node meanwhile clears its requests within four ring_clk edges of the
flag's rise. A core reset alone holds nothing back.

Resets that overlap only in part, or that come close without overlapping,
leave each request either cleared, or kept and served once after the resets.
The core's reset flag at the ring_clk edges from the first at which
``ring_rst_n`` is low to the first at which it is high again tells which:

- When the flag rises while ``ring_rst_n`` is low, the requests are cleared.
  Every core reset within the ring node's is such a case.
- When the flag is already up as ``ring_rst_n`` falls and is still up at the
  fourth ring_clk edge at which ``ring_rst_n`` is low, the requests are
  cleared, except one that the core has served by the third clk edge at which
  ``ring_rst_n`` is low. That one counts as served.
- When the flag is down at every one of those edges, each reset acts alone
  and the requests are kept.

Placements between these can give either outcome. For example, a commit that
waits through a core reset of four clk edges for the core to become idle is
cleared by a ring reset that starts 10 ns after the core's reset ends. When the
ring reset starts 60 ns after it, the commit is kept and copied in cycles
z + 97 to z + 135. A swap that stepping B serves in cycle z + 7, with ``run``
high, is served before either ring reset starts and counts as served.

Clock gating
------------

The front end, the four tap slices and part of the top run on gated clocks,
and all six gates open and close together. In functional mode a gated clock
has a rising edge at the end of cycle c when ``run`` was 1 in at least one of
the cycles c-98 to c-2, and has none otherwise. So the gates open two cycles
after ``run`` rises, in time for the first accepted beat, and with ``run`` 0
from cycle f on, the last edge ends cycle f+97. For example, with ``run`` high
in cycles 10 to 49 alone, the gated clocks have their edges at the end of
cycles 12 to 147. The 96 cycles after ``run`` falls are the *drain*, which
empties the pipeline and both delay lines. The gates are also open while the
core is in reset and for 96 cycles after it ends, while a configuration copy
is in progress, and in scan shift.

The core is *idle* when ``run`` is low and the drain is over. Once idle, every
internal sample, history and delay line entry is zero or marked invalid, so
closing and opening the gates changes nothing that the ports show. The delay
SRAMs and the read ports of the coefficient SRAMs run on the gated clocks, so
while the gates are closed no SRAM read clock has an edge and no SRAM reads.
Coefficient writes on ``ring_clk`` go on as before.

Scan
----

``scan_en`` high selects scan shift in every scan flop and opens every clock
gate. Chains 2s and 2s+1 (s = 0 to 4) run through the front end (s = 0) and
tap slices 0 to 3 (s = 1 to 4), chain 10 through the top's core registers and
chain 11 through the top's ring registers. Chains may invert. In functional
mode ``scan_en`` is 0 and ``scan_out`` is not specified.

Stepping B
----------

Stepping B is the second revision of the block. It differs from the base
revision in the bank swap alone. A swap waits for the next phase wrap, so that
the target bank starts with a new phase period, and STATUS bit 5 (SWAP_DONE)
shows when the swap has taken effect. Everything else on this page holds for
every revision, and this section replaces `Bank swap`_ for stepping B.

Wrap points
~~~~~~~~~~~

A band B beat c is a *running beat* when the core was running in cycle c (see
`Phase sequencer`_), whether or not the beat was accepted. Beats in which acc
holds are not running beats, and neither is a resync beat while ``run`` is low.

The *wrap point* of a running beat is the first lane whose wrap bit is 1. A
running beat *starts on a wrap* when its acc came from an advancing step (not
a resync) whose wrap select was 1, while lane 7 of the beat before had a wrap
bit of 0. The phase then wrapped between the two beats, and the wrap point is
lane 0. Other beats have no wrap point. The wrap bits rise with the lane, so
every lane from the wrap point on has wrap bit 1.

For example, with INIT 0, INC 0x180000 and MODULUS 0x1000000 a phase period is
10 2/3 samples. A resync with ``run`` high gives these running beats:

.. list-table::
   :header-rows: 1

   * - Beat
     - acc
     - Wrap bits, lane 0 first
     - Wrap point
   * - resync beat
     - 0x000000
     - 00000000
     - none
   * - next
     - 0xC00000
     - 00011111
     - lane 3
   * - next
     - 0x800000
     - 00000011
     - lane 6
   * - next
     - 0x400000
     - 00000000
     - none
   * - next
     - 0x000000
     - 00000000
     - lane 0, starts on a wrap

Deferred swap
~~~~~~~~~~~~~

A write to BANK stores the target bank and raises a swap request as in the
base revision, but the core does not serve the request when it sees it. It
waits for the first running beat with a wrap point. In that beat the lanes
before the wrap point read the active bank and the lanes from the wrap point
on read the target bank, which is then the active bank for every later beat.
So one beat is split, at the wrap, and no phase period reads both banks.

The output beat of cycle u takes part when the core has seen the request in
cycle u - 11 or earlier. The core sees a request two cycles after the BANK
flit executes. So if the ring_clk edge that executes the flit falls in core
cycle a, the core sees the request from cycle a + 2, and the output beat of
cycle a + 13 is the first that can read the target bank. A synchronizer that
resolves late adds one cycle.

While the core is idle acc holds and no wrap comes, so the swap does not wait.
A request that the core sees while idle is served at the end of that cycle,
and the next acquisition reads the target bank from its first sample. A
request still waiting when the core becomes idle (``run`` low and the drain
over, see `Clock gating`_) is served then. A swap therefore never waits longer
than the core keeps running, plus the drain.

Acknowledge and status
~~~~~~~~~~~~~~~~~~~~~~

The core acknowledges a swap request when it serves it, at the wrap or while
idle. SWAP_PENDING reads 1 from the BANK write until the acknowledge has come
back. After a serve in core cycle s, let R1 be the first ring_clk edge after
the clk edge that ends cycle s, and R2, R3 and so on the edges after it. A
STATUS read that executes at R1 to R5 gives SWAP_PENDING 1 and SWAP_DONE 0,
and one that executes at R6 or later gives SWAP_PENDING 0 and SWAP_DONE 1
(R7 when the acknowledge's synchronizer resolves late). The two bits change
at the same edge, so no read sees both at 0 or both at 1. ACTIVE_BANK gives
the target from R3 on (R4 when its own synchronizer resolves late). A
synchronizer can resolve late only when R1 falls close to that clk edge. The
core drops its acknowledge within four core cycles of R3, well before R4, so
these counts hold at both grades.

The refusals are those of `Refusals`_, unchanged, so while a swap waits the
ring refuses BANK and COMMIT writes and the target bank cannot change under
it. Held words, coefficient words, COEF_HIGH and reads are executed. A refused
write goes through on a retry once the swap is served. A swap waits only while the core is running or
draining, when COMMIT is refused anyway, so the controller is never held up by
a swap for longer than the acquisition.

SWAP_DONE reads 1 when a swap has been served since the last core reset and no
swap is outstanding. It reads 0 from the BANK write on, for as long as
SWAP_PENDING reads 1, so the controller can poll either bit. A core reset
clears it, together with the active bank. SWAP_DONE and ACTIVE_BANK come from
the core through synchronizers and lag it like bits 0 and 3.

Software writes the target bank's words before the BANK write, and rewrites
words of the old bank only once SWAP_DONE reads 1, because until then the old
bank is still read.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - wrap point at lane k, 1 to 7
     - lanes 0 to k-1 read the old bank and lanes k to 7 the target, and
       every later beat reads the target
   * - beat that starts on a wrap
     - the beat before reads the old bank in every lane, this beat and every
       later one read the target
   * - wrap point in a running beat that is not accepted
     - the swap is served there. That output beat is not valid, and the next
       valid one reads the target
   * - swap requested while idle, then ``run``
     - served while idle, so every sample of the acquisition reads the target
   * - ``run`` falls while a swap waits
     - served at the first wrap point among the running beats still in the
       delay line, else when the core becomes idle
   * - ``resync`` while a swap waits
     - a resync beat never starts on a wrap. The swap takes the first wrap
       point counted from INIT, the resync beat's own lanes included
   * - ``resync`` in the cycle of the beat that would wrap
     - resync wins and acc takes INIT, so that wrap never happens. The swap
       waits for the first wrap point counted from INIT
   * - COMMIT while a swap waits
     - refused, and executed on a retry once the swap is served and the core
       is idle
   * - second BANK write while a swap waits
     - refused. A retry after the first swap is served raises a new request,
       which waits for the next wrap point
   * - ``run`` high with no wrap in reach (INC 0, for example)
     - the swap waits until the core is idle
   * - MODULUS 0
     - every wrap bit is 1, so the first running beat that takes part reads
       the target in every lane
   * - core reset alone while a swap waits
     - the request is kept on the ring side and served after the reset, at
       the first wrap point or when the core becomes idle. The reset returns
       the active bank and SWAP_DONE to 0, and its configuration has
       MODULUS 0, so with ``run`` high from cycle z the swap is served in
       cycle z + 7 by the first running beat, which leaves in output cycle
       z + 17 and reads the target in every lane. With ``run`` low the swap
       is served when the core becomes idle, in cycle z + 96
   * - core reset alone after a serve, SWAP_PENDING still 1
     - the swap counts as served, as in `Core reset alone`_. SWAP_PENDING
       reads 0 from R6 of the serve as without the reset, the reset returns
       the active bank and SWAP_DONE to 0, and the swap is not served again
   * - ring reset alone while a swap waits
     - the request, the target bank and the wait are kept, and the swap is
       served at its wrap point as without the reset. Its acknowledge also
       completes during the ring reset
   * - first flit after a ring reset, a swap waiting
     - a STATUS read gives SWAP_PENDING 1 and SWAP_DONE 0, and a BANK write is
       refused
   * - first cycles after a core reset, a swap waiting
     - inputs are taken as in `Core reset alone`_, and a BANK write is refused
       while CORE_RESET or SWAP_PENDING reads 1
   * - both resets together while a swap waits
     - the request is cleared, as in the base revision, and the active bank
       is 0

Stepping C
----------

Stepping C is the third revision of the block, a change of stepping B's
metal layers. It differs from stepping B in one point: a waiting swap is also
served by a resync. Everything in `Stepping B`_ holds for stepping C unless
this section says otherwise.

Swap at a resync
~~~~~~~~~~~~~~~~

A *resync beat* is a running beat whose acc was loaded from INIT, that is, a
band B beat with ``resync`` 1 in a cycle in which the core was running. When a
swap waits for a resync beat, every lane of that beat reads the target bank,
whatever its wrap bits, and the swap is served in that beat. The core then
acknowledges the request and sets SWAP_DONE exactly as after a serve at a wrap
point, and the target is the active bank for every later beat. So a resync
beat takes a waiting swap as a beat that starts on a wrap does.

A swap waits for a beat as in `Deferred swap`_: the resync beat that leaves in
output cycle u takes a request that the core has seen in cycle u - 11 or
earlier. Cycle u - 10 is the cycle in which that beat's lane addresses are
formed. A request that the core first sees in that cycle misses the resync
beat, which then reads the active bank in every lane, and the swap waits for
the next wrap point as in stepping B. Counted from the ring, the BANK flit
must execute in core cycle u - 13 or earlier, or u - 14 when a synchronizer
resolves late.

A resync while the core is not running is not a running beat. It loads acc
with INIT and serves nothing. The running beats that follow it step from
INIT, so a waiting swap is served at the first wrap point among them, or when
the core becomes idle. A swap that the core sees while idle is served at once,
as in stepping B.

Example
~~~~~~~

Take the example of `Wrap points`_ (INIT 0, INC 0x180000, MODULUS 0x1000000,
``run`` high) with a swap that waits for the resync beat, and let that beat
leave in output cycle u. The two steppings read these banks:

.. list-table::
   :header-rows: 1

   * - Beat
     - Output cycle
     - Wrap point
     - Stepping B
     - Stepping C
   * - resync beat
     - u
     - none
     - old bank in every lane
     - target in every lane, swap served
   * - next
     - u + 1
     - lane 3
     - old bank in lanes 0 to 2, target in lanes 3 to 7, swap served
     - target in every lane
   * - every later beat
     - u + 2 on
     -
     - target
     - target

Eleven output samples differ: the eight of the resync beat and lanes 0 to 2 of
the next beat. Stepping C serves the swap in core cycle u - 10 and stepping B
in u - 9, so the acknowledge and SWAP_DONE rise in the core one cycle (one
beat) earlier in stepping C, and on the ring at the same ring_clk edge or one
edge earlier. For instance, with both band delays 0, ``run`` rising in cycle 0
and ``resync`` in cycle 2, the first running beat is the resync beat and u is
17. A request that the core first sees in cycles 1 to 6 is served in cycle 7
by stepping C and in cycle 8 by stepping B. One first seen in cycle 0 is
served at once while idle in both, and one first seen in cycle 7 is served in
cycle 8 in both, at lane 3 of the next beat.

Cases
~~~~~

The two rows of stepping B's cases on a resync while a swap waits are replaced
by the rows below, and the other rows hold unchanged. Here "waits for the
beat" means that the core has seen the request in cycle u - 11 or earlier, as
above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - running resync beat that a swap waits for
     - every lane reads the target and the swap is served. The acknowledge
       and SWAP_DONE follow as after a wrap, and every later beat reads the
       target
   * - the same beat, not accepted
     - the swap is served there. That output beat is not valid, and the next
       valid one reads the target
   * - resync beat with its own wrap point, a swap waiting for it
     - every lane reads the target, the lanes before the wrap point included
       (stepping B reads the old bank there)
   * - ``resync`` in the cycle of the beat that would wrap, a swap waiting
       for it
     - resync wins and acc takes INIT. The resync beat reads the target in
       every lane and serves the swap
   * - ``resync`` while not running (``run`` low, or in the first two cycles
       of ``run``)
     - acc takes INIT and nothing is served. The swap waits for the first
       wrap point of the running beats that step from INIT, a later running
       resync beat, or idle
   * - request first seen in cycle u - 10 of a resync beat
     - that beat reads the active bank in every lane. The swap waits for the
       next wrap point, a later resync beat, or idle
   * - two resync beats in a row, a swap waiting for the first
     - the first serves the swap, and both read the target in every lane.
       The second serve of the same request changes nothing
   * - two resync beats in a row, the request first seen in cycle u - 10 of
       the first
     - the first reads the old bank in every lane, and the second reads the
       target in every lane and serves the swap
   * - ``run`` falls while a swap waits
     - served at the first wrap point or resync beat among the running beats
       still in the delay line, else when the core becomes idle. A resync
       after ``run`` falls serves nothing
   * - core reset alone while a swap waits
     - as in stepping B. A resync beat still in the pipeline is lost with it
       and serves nothing. The reset configuration has MODULUS 0, so the first
       running beat after the reset reads the target in every lane, whether
       or not it is a resync beat
   * - ring reset alone while a swap waits
     - as in stepping B. The request, the target bank and the wait are kept,
       and the swap is served at its resync beat or wrap point as without the
       reset. Its acknowledge also completes during the ring reset
   * - first cycles after a core reset, a swap waiting
     - inputs are taken as in `Core reset alone`_. A resync in the first two
       cycles in which ``resync`` is sampled is not a running beat and serves
       nothing. A BANK write is refused while CORE_RESET or SWAP_PENDING
       reads 1
   * - first flit after a ring reset, a swap waiting
     - as in stepping B: a STATUS read gives SWAP_PENDING 1 and SWAP_DONE 0,
       and a BANK write is refused

Long-delay derivative
---------------------

The long-delay derivative is a second design, delivered beside the base
revision and its steppings, for scope front ends whose two bands are skewed
by more than 63 beats. Its top is ``brc_long`` and its front end
``brc_fe_long``, and it uses the same four tap slices. It has stepping C's
function, with a band delay of 0 to 127 beats and a longer drain. Its ports
are those of `Ports`_. Everything on this page, `Stepping B`_ and
`Stepping C`_ included, holds for the derivative unless this section says
otherwise.

Delay word
~~~~~~~~~~

Each delay field is 7 bits wide. This row replaces the DELAY row of
`Register map`_:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x804
     - DELAY
     - RW, held
     - 6:0, 14:8
     - none
     - DELAY_A in 6:0, DELAY_B in 14:8

Bits 6 and 14 are part of the fields and read back as written. The other
bits (7, 15 and 31:16) are ignored on a write and read as 0. So a write of
0xFFFF_C0C0 sets DELAY_A and DELAY_B to 64 and reads back as 0x0000_4040,
and a write of 0x0000_7F7F sets both to 127.

Delay lines
~~~~~~~~~~~

Each band's delay ``DELAY_A`` or ``DELAY_B`` runs from 0 to 127 beats, and
each band's delay line holds its beats in a 128-word SRAM on the front end's
gated clock. The rules of `Band delay`_ hold with the wider range. A band
with a delay of 0 takes the bypass register and its SRAM makes no read,
although its clock runs. With a delay of 1 to 127 its SRAM reads at every
edge of that clock.

The output beat in cycle u is made from the band A beat of input cycle
u - 15 - DELAY_A and the band B beat of input cycle u - 15 - DELAY_B, as in
`Output timing`_. The latency is 15 cycles with both delays at 0 and
15 + 127 = 142 cycles for a band at 127. For example, with DELAY_A = 0 and
DELAY_B = 100, the output beat of cycle 300 takes band A's beat of cycle 285
and band B's beat of cycle 185.

Drain and clock gating
~~~~~~~~~~~~~~~~~~~~~~

The drain after ``run`` falls and after a core reset is 160 cycles, where the
base revision has 96. This replaces the figures of `Clock gating`_. In
functional mode a gated clock has a rising edge at the end of cycle c when
``run`` was 1 in at least one of the cycles c-162 to c-2, and has none
otherwise. So the gates still open two cycles after ``run`` rises, and with
``run`` 0 from cycle f on, the last edge ends cycle f+161. For example, with
``run`` high in cycles 10 to 49 alone, the gated clocks have their edges at
the end of cycles 12 to 211. The gates are also open while the core is in
reset and for 160 cycles after it ends, while a configuration copy is in
progress, and in scan shift.

The drain must cover the deepest line. A beat accepted in the last running
cycle passes 4 stages into its delay line, waits up to 127 cycles there and
takes 11 more stages to the output, 142 cycles in all, and 160 keeps the
base revision's reserve of 18 cycles. The drain also writes more than 128
invalid beats into each band's line, so every entry of both valid vectors
reads invalid before the gates close. A delay raised while idle then reads
only invalid entries, and no old beat is replayed as valid.

The core is idle in cycle c when ``run`` was 0 in cycles c-161 to c-1 and
the drain after a core reset is over. BUSY reads 1 until the core is idle,
plus the lag of its synchronizer, so COMMIT is refused up to cycle f+161 and
some ring_clk cycles more when ``run`` is 0 from cycle f on, and likewise
during a core reset and for 160 cycles after it. A swap that still waits when
``run`` falls is served at the latest when the core becomes idle.

Commit and resync
~~~~~~~~~~~~~~~~~

The window of `Held words and commit`_ holds with the wider delay. For
example, at DELAY_B = 127 a resync is dropped from cycle a - 126 on, and one
in cycle a - 127 is kept.

Swap timing
~~~~~~~~~~~

A swap waits for a resync beat or a wrap point exactly as in stepping C, and
the band delay does not change the timing counted from the output cycle. A
running resync beat, or a beat with a wrap point, that leaves in output cycle
u takes a request that the core has seen in cycle u - 11 or earlier, and
serves it in cycle u - 10.
Counted from input time that is cycle c + 4 + DELAY_B for band B's beat of
cycle c, so with DELAY_B = 127 the request must be seen by cycle c + 131.

Counted from the ring, cycle a is the core cycle in which the ring_clk edge that executes the BANK flit falls. The core
sees the request from cycle a + 2, or from a + 3 when the request's
synchronizer resolves late, which can only happen when that ring_clk edge
falls close to the clk edge that ends cycle a.

Two running resync beats in a row, leaving in cycles u and u + 1, take a
swap that no earlier beat has served as follows:

.. list-table::
   :header-rows: 1

   * - BANK flit executes in
     - Synchronizer on time
     - Synchronizer late
   * - cycle u - 14 or earlier
     - the first beat serves
     - the first beat serves
   * - cycle u - 13
     - the first beat serves
     - the second beat serves
   * - cycle u - 12
     - the second beat serves
     - neither serves
   * - cycle u - 11 or later
     - neither serves
     - neither serves

The beat that serves and every later beat read the target in every lane,
and a beat before it reads the active bank in every lane. When the first beat
serves, the second serves the same request again, which changes nothing.
When neither serves, the swap waits for the next wrap point, a later running
resync beat, or idle.

SWAP_PENDING, SWAP_DONE and ACTIVE_BANK follow a serve in core cycle s at
the ring_clk edges R1 to R7 that `Acknowledge and status`_ gives.

The cycle in which ``run`` rises counts as idle. If ``run`` is 1 in cycle r
and 0 in cycles r-161 to r-1, and the drain after a core reset is over, the
core is idle in cycle r. A request that it first sees in cycle r is served
at the end of cycle r, before the first running beat. A request first seen in cycle r + 1 or later
waits, as in stepping B, for the first wrap point or running resync beat of
the acquisition, or for idle. For the idle serve, s is cycle r.

A resync beat lost in a core reset shows at the ports only through the
request. The beat and everything else in the pipeline and the delay lines is
lost, so its output cycle has ``sample_valid`` 0 and nothing is served or
acknowledged. Let z be the first cycle after the reset. SWAP_PENDING reads 1
from the BANK write up to edge R5 of the serve after the reset, and SWAP_DONE
reads 0. CORE_RESET reads 1 from the reset until a few ring_clk edges after
cycle z + 56 (see `Register map`_), and ACTIVE_BANK reads 0 after the reset.
The request is then served after the reset ends. With ``run`` high from cycle
z, it is served in cycle z + 7 by the first running beat (beat z + 2, output
cycle z + 17), since the reset configuration has MODULUS 0 and both delays 0.
With ``run`` low it is served when the core becomes idle, in cycle z + 160. A
lost resync beat and a request that reached the core too late for that beat
look the same at the ports.

Cases
~~~~~

The rows below are added to those of stepping B and stepping C, which hold
unchanged. Cycle z is the first cycle after a core reset, the one whose
inputs are sampled first (see `Core reset alone`_), and f is the first cycle
with ``run`` 0 after a run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - delay 0 on a band
     - the bypass register, no read of that band's SRAM, and the band's
       beat of cycle c leaves in cycle c + 15
   * - delay 63 on a band
     - a read at every gated edge, and the beat of cycle c leaves in cycle
       c + 78
   * - delay 64 on a band
     - a read at every gated edge, and the beat of cycle c leaves in cycle
       c + 79. DELAY reads back 64 in the field
   * - delay 127 on a band
     - a read at every gated edge, and the beat of cycle c leaves in cycle
       c + 142. DELAY reads back 127 in the field
   * - delay changed from 63 to 64, or from 64 to 63, at a commit
     - the commit is served only while idle, when both lines hold invalid
       entries alone, so no beat from before the commit is replayed. Beats
       accepted after the copy follow the formula of `Band delay`_ with the
       new delays, and the SRAM read rule follows the new delays
   * - ``run`` falls with a full 127-beat line
     - every accepted beat leaves in its formula cycle, the last one in cycle
       f + 141 at the latest. The gated clocks run up to the end of cycle
       f + 161, and the core is idle from cycle f + 161
   * - ``resync`` at DELAY_B = 127
     - acc takes INIT for band B's beat of that cycle c, which leaves in
       cycle c + 142. If the core is running in cycle c, it is a running
       resync beat and serves a swap that the core has seen by cycle c + 131
   * - core reset alone in mid-traffic with full lines
     - every beat in the pipeline and both lines is lost, and none of them
       ever leaves. The reset clears both valid vectors and returns both
       delays to 0. The gates stay open during the reset and up to the end
       of cycle z + 160
   * - ring reset alone in mid-traffic with full lines
     - the data path is untouched, and every beat in the lines leaves in its
       formula cycle. Flits are dropped as in `Ring reset alone`_
   * - first cycle after a core reset: a flit
     - executed as without the reset, except that COMMIT is refused while
       CORE_RESET or BUSY reads 1 and BANK while CORE_RESET reads 1.
       CORE_RESET reads 1 up to a few ring_clk edges after cycle z + 56 (see
       `Register map`_), and BUSY through the drain of 160 cycles after the
       reset. A BANK write that executes before the core is idle, with
       ``run`` low, is served when the core becomes idle, in cycle z + 160,
       and a commit that waited through the reset is copied in cycles
       z + 161 to z + 199
   * - first cycle after a core reset: ``run``
     - counts as the first of the three cycles, so the first accepted beat
       is that of cycle z + 2
   * - first cycle after a core reset: ``resync``
     - acc takes INIT of the reset configuration, 0. It is not a running beat
       and serves nothing
   * - first cycle after a core reset: a band beat
     - sampled and dropped, since the core is not yet running
   * - first cycle after a ring reset: a flit
     - executed as in `Ring reset alone`_. ``run``, ``resync`` and band beats
       are taken as without the reset
