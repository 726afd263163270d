Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding came with
a concrete case that fails. The plan was fixed as shown, and the last column
names the testbench runs (each chosen with the ``+test`` plusarg), the
project's checks (``make checks``) and the run records that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The front end's gate is closed while idle. A write of DELAY_B = 12
       reaches its registers with no clock edge and is lost, while the ring
       reads back 12.
     - high
     - A gate stays open while a configuration write to its partition is in
       progress, and the write is acknowledged.
     - ``idle_config``
   * - DR-2
     - The sequencer ran at input time while data are delayed. With both band
       delays at 2, every beat met the phase of the beat two later (16 phase
       rows off), and ``run`` falling stepped the phase.
     - high
     - The phase follows band B's time. ``run`` and ``resync`` pass through
       band B's delay vector and a fixed delay before the sequencer.
     - ``delays``, ``resync``, the model's self-test
   * - DR-3
     - Gate enable registers clocked beside the gates, about 400 ps ahead of
       the leaves, break the 100 ps skew, and the ``run`` and ``resync`` port
       registers must lie within 30 ps of their mean.
     - high
     - Every register is on a balanced leaf. The enable is timed as a
       clock-gating check against the early clock at the gate.
     - sign-off's clocks check (port register skew) in brc-f1,
       brc_slice-so3 and brc_fe-so2, the gating check in brc-f1's timing,
       and the project's ``clock_tree`` check
   * - DR-4
     - Toggle crossings misfire when one domain is reset. A ring reset after
       an odd number of swaps swaps the core to the bank being rewritten or
       copies reset values, and ring writes during a core reset are lost
       though acknowledged.
     - high
     - Four-phase request and acknowledge. Each side reloads its view of the
       other's level after its own reset, and commit and swap writes are
       refused while the core is in reset or a request is outstanding.
     - ``reset_core``, ``reset_ring``, ``reset_crossing``
   * - DR-5
     - The gates open three cycles after ``run`` rises, so beats of the first
       cycles are dropped while the sequencer advances.
     - medium
     - Beats are accepted from the third cycle after ``run`` rises, as the
       interface states, and the sequencer uses the same running signal.
     - ``run_edges``
   * - DR-6
     - Sample -127 with offset +3 gives -130, which wraps to +126 in 8 bits
       and leaves as a full-scale positive sample.
     - medium
     - The difference is kept at 9 bits, the multiplier is 9 x 10, and
       saturation follows it.
     - ``saturation``, the model's self-test
   * - DR-7
     - With MODULUS = 8, INC = 2 and acc = 0xFFFFFF8, the model gives 0 and a
       29-bit sign test gives 8. An increment wider than 25 bits overflows
       the constant 8 x INC - MODULUS.
     - medium
     - INC is 25 bits, and the second sum is 30 bits in the loop and in the
       lane adders.
     - ``programming``, the model's self-test
   * - DR-8
     - A bank bit carried down some five stages needs eight bank bits per
       stage for a swap at a wrap inside a beat, about 40 flops against the
       three that stepping B allows.
     - medium
     - Lane addresses are formed in the stage right after the accumulator,
       each lane's bank bit from that beat's wrap bits.
     - the stepping B ECO's frozen check and its goal on cells added and
       moved (run brc_b-eco1: two new flops, 97 cells added, none moved)
   * - DR-9
     - A slice core of 7,600 um2 sized at 54% from synthesized cells reaches
       62 to 69% once scan, the clock tree and repair add 20 to 35%.
     - medium
     - Cores are sized as (macros + 1.3 x synthesized cell area) / 0.54 and
       corrected at the first placement. TAPS is chosen on placed counts.
     - brc_slice-p1 and brc_fe-p4 (growth measured at 1.16 and 1.21), the
       TAPS trial record, the project's ``utilization_brc_slice`` and
       ``utilization_brc_fe`` checks
   * - DR-10
     - A split of 25%, 50% and 25% of the period across a partition edge
       left nothing for the 28 ps uncertainty and 5% OCV.
     - low
     - 20% in each partition, 50% on the top's wire and 10% for uncertainty
       and OCV.
     - the partitions' port budgets in brc_slice-so3 and brc_fe-so2, the
       project's ``flat_timing`` check
   * - DR-11
     - Output registers at 550 ps insertion appeared to miss the 510 ps
       output budget by 130 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, which must lie within 30 ps of their mean, and the band
       inputs need hold delay.
     - the top's port budgets and clocks check in sign-off (brc-f1)

Second reading
--------------

A second reading of the fixed plan worked four more cases through it, and a
fifth, the resync that meets a configuration copy, was decided during the
design. Each is now handled as below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - How the design handles it
     - Covered by
   * - A band delay is raised while idle, and old beats left in the delay
       line are replayed as valid.
     - The drain keeps the gates open for 96 cycles after ``run`` falls, so
       every entry of both 64-entry valid vectors is flushed.
     - ``idle_config``
   * - Held configuration words change while the core copies them.
     - Held words have no reset and are kept through a ring reset, and writes
       to them are refused while a commit is outstanding.
     - ``reset_ring``, ``banks``, ``idle_config``
   * - A request pending across a core reset is never served.
     - The acknowledge has no reset and changes only with the request. A
       request that the core served before its reset counts as served, and
       one that it had not served is served after the reset (*Jetty-BRC
       interface*, section "Core reset alone").
     - ``reset_core``
   * - Band B's delay is changed during a run.
     - COMMIT is refused while the core is running, draining or copying, and
       the core serves a commit only while idle. Beats are dropped during a
       copy.
     - ``banks``, ``delays``
   * - A resync is presented during a configuration copy, or shortly
       before the copy starts.
     - A resync from DELAY_B + 2 cycles before the copy to its third-last
       cycle is dropped (*Jetty-BRC interface*, section "Held words and
       commit"). The run vector that delays ``run`` and ``resync`` like band
       B is cleared during the copy, so a new DELAY_B can neither replay nor
       skip it. The accumulator keeps its value, and the new INIT waits for
       the next resync.
     - ``resync``

Mutant notes
------------

Four mutants of sign-off's default draw sit in logic whose only effect is
power or an internal position. The testbench checks the clock gating and
delay line rules of *Jetty-BRC interface*, sections "Clock gating" and "Band
delay", against the read clock edges and reads that its SRAM models count,
and so it catches three of them. The fourth changes nothing at the ports and
stays a survivor.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - Level, mutant
     - Change
     - Verdict
     - Covered by
   * - brc 14
     - Slice 0's gate enable stuck at 1, so its gate never closes
     - caught
     - clock gating check, every run
   * - brc 100
     - The gate-open term stuck at 1, so all six gates stay open
     - caught
     - clock gating check, every run
   * - brc 3
     - Band A's delay SRAM read while the line is bypassed (delay 0)
     - caught
     - delay read check, every run
   * - brc_fe 94
     - Band B's delay line write pointer resets to 2 instead of 0
     - survives
     - none, equivalent at the ports

Mutant brc_fe 94 is equivalent. The read pointer is loaded from the write
pointer every cycle (write pointer + 1 - DELAY), and the SRAM and the valid
vector are indexed by the same two pointers. Another reset value of the write
pointer therefore moves every beat to another word, but each read still finds
the beat written DELAY edges before it, or a word not written since the
reset. The reset clears the valid vector, so such a word reads as invalid
and is zeroed in both designs, and in the first cycle after the reset the
line takes the bypass. Only the SRAM's address pins differ. Sign-off's proof
cuts the SRAM out, and its set-aside rule covers one address bit inverted at
every access, not an address moved by 2, so it can replace neither.

The top's own gate drives no SRAM, and holding it open changes nothing at
the ports, so the testbench does not check it. No mutant of the draw sits on
it alone.

Stepping B
----------

Working the cases of *Jetty-BRC interface*, section "Stepping B", through the
plan's deferred swap gave the faults below. Each is fixed in the stepping B
design as shown, and the runs named are those of the stepping B testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - A swap written while idle waits for a wrap that never comes, because
       acc holds. COMMIT is refused while SWAP_PENDING reads 1, so a
       controller that writes BANK and then COMMIT before raising ``run``
       retries forever.
     - high
     - A swap seen while idle, or still waiting when the core becomes idle,
       is served at once.
     - ``swap_wrap``
   * - B-2
     - With the acknowledge given when the core sees the request,
       SWAP_PENDING clears while the swap waits. A second BANK write then
       changes the target bank while the lane stage may be reading it at the
       wrap, and holding the target in the core would take a fourth flop.
     - high
     - The core acknowledges at the swap, so BANK stays refused until the
       swap is served.
     - ``swap_wrap``, ``banks``
   * - B-3
     - SWAP_DONE from the previous swap still reads 1 for a few cycles after a
       new BANK write, until the new request has crossed. A controller that
       polls it would rewrite the bank that is still read.
     - medium
     - The ring shows SWAP_DONE only while no swap is outstanding.
     - ``swap_wrap``, ``banks``
   * - B-4
     - A swap seen just after a beat whose lanes 5 to 7 wrapped finds the
       loop's wrap select set, and switches at lane 0 of the next beat, in
       the middle of a phase period.
     - medium
     - The registered wrap select counts only when lane 7 of the beat before
       had not wrapped.
     - ``swap_wrap``
   * - B-5
     - A one-cycle dip of ``run`` holds acc on a beat whose last lanes
       wrapped. A swap seen during the hold would switch at that wrap,
       although the phase wrapped before the request.
     - medium
     - Only running beats take part, so the swap waits for the next wrap.
     - ``swap_wrap``
   * - B-6
     - A resync in the cycle of a wrapping step replaces the step, but the
       step's wrap select would still mark the resync beat as starting on a
       wrap.
     - medium
     - A resync beat never starts on a wrap.
     - ``swap_wrap``
   * - B-7
     - A core reset alone while a swap waits clears the core's active bank.
       Had it cleared the core's view of the request too, the swap would be
       lost while SWAP_PENDING still read 1.
     - medium
     - The request's synchronizer and the acknowledge have no reset, so the
       core sees the request again after the reset and serves it at the
       first wrap or at idle.
     - ``reset_core``
   * - B-8
     - A ring reset alone while a swap waits must neither drop the request
       nor stall its acknowledge, which can arrive during the reset.
     - low
     - As for DR-4, the ring clears its request only while both domains are
       in reset, and the acknowledge clears it during a ring reset.
     - ``reset_ring``
   * - B-9
     - With INC 0, or a phase held below MODULUS, no wrap comes while the
       core runs, and SWAP_PENDING stays 1 for the whole acquisition.
     - low
     - None beyond B-1. The swap is served when the core becomes idle, and
       the interface says so.
     - ``swap_wrap``

Fast grade
----------

The plan's fast grade, with the core clock at 0.889 ns on the same
silicon, was reviewed by one reviewer who had no part in it and had the
requirements, the plan with its fast grade section and the released
project's records. Each finding came with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FG-1
     - Stepping B's own cone (the accumulator, a lane's wrap bit, the bank
       bit, ``active_bank``) held +40.0 ps at 0.943 ns against the base
       top's +133.8 ps, so about -14 ps at 0.889 ns and -28 ps flat. On a
       frozen base the ECO has no useful skew, no pipelining and about 111
       cells left for repair.
     - high
     - A base is taken only when the ECO trial on it closes ``brc_b_fast``,
       flat timing included, within 200 cells. Stepping B's patch picks each
       lane's whole address by its wrap bit alone, so that one gate follows
       the wrap bit, with the same function and the same two new flops.
     - runs brc_b-fast1 (trials on two bases, stepping B's bench, coverage,
       mutants and equivalence) and release-4 (``brc_b_fast``,
       ``eco_cells``, the flat check of stepping B at 0.889 ns)
   * - FG-2
     - The front end held 20.3% SLVT of its 9,648 cells, about 740 swaps from
       the 28% cap, and its placement repair at 0.943 ns had run at 24 to 27%
       in early runs. Its worst hold, +6.0 ps at FF, is an SLVT scan link.
     - medium
     - SLVT is budgeted per level. After global routing, SLVT cells with
       10 ps of setup slack go back to LVT until a partition is within 25%.
     - runs fast-closure-1 (28.5% at the first fast layout, 25.0% after)
       and release-4 (the project's ``slvt_share`` check at both grades,
       sign-off hold at FF of ``brc_fe_fast``)
   * - FG-3
     - The slack table took 54 ps off every partition path, but a path to a
       partition port loses 11 ps, since its budget is 80% of the period.
       The front end's worst path at 0.943 ns is such a path, while the
       paths that fail at 0.889 ns are internal ones that no record named.
     - low
     - Closure starts from a read-only timing of release 1.1's layouts at
       0.889 ns with the fast budgets, listing the failing endpoint groups
       of every level, partition and flat apart.
     - run fast-start-1 (``make slack-groups`` and sign-off's slack check
       of every fast configuration on release 1.1's layouts)

Spare cells and stepping C
--------------------------

The plan's spare cells and stepping C were reviewed by one reviewer who had
no part in the change and had the requirements, the plan with its section on
them and the released project's records (interface, floorplan, stepping B's
RTL patch and ECO scripts). Each finding came with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC-1
     - Written as ``running_step & (resync_load | (wrap_select &
       ~lane_wrap_last))`` on ``wrap_boundary``'s D, stepping C puts a spare
       gate and its wire (16 to 30 ps) on stepping B's late path, which
       held +18.0 ps in sign-off and +3.4 ps flat at 0.889 ns.
     - high
     - The resync beat gets its own flag, ``resync_beat``, in a spare flop
       beside ``wrap_boundary``, and joins it only where the swap flags
       choose the bank from registers alone, so the late signals pass the
       gates that they pass in stepping B.
     - runs brc_c-trial-1 (the trial on each candidate base, ``brc_c_fast``
       slack and the flat check at 0.889 ns) and release-5
   * - SC-2
     - "Only spares and existing ties are reconnected" forbids moving the
       pins that the change must move, and stepping B's reroute destroys a
       touched net's whole wire and routes it up to M7, which changes M5 to
       M7.
     - medium
     - Metal-only is the same instances, masters, places and orientations.
       Only pins of spares, ties and the change's endpoints move, every
       other wire is kept but at a cut, and new wire runs on M1 to M4.
     - runs metal-only-1 (the comparison seen failing on a moved cell and a
       changed M5 shape), metal-only-2 (stepping C against stepping B) and
       release-5 (``frozen`` of ``brc_c`` and ``brc_c_fast``)
   * - SC-3
     - At 13 cells a group, 180 cells make 14 groups, which cannot cover the
       channels and the top logic at 20 um, and the loop's nearest group can
       lie 10 to 20 um away without the flop that the change needs.
     - medium
     - Fourteen groups on the top logic region at about 20 um, one at the
       centre of the loop's nets and one beside the ring node.
     - runs spares-1 (the spare inventory check with each group's distance
       to the loop) and brc_c-trial-1 (the distance of each used spare to
       the pins that it joins)
   * - SC-4
     - A spare flop on the gated leaf has no edge while idle, one by the ring
       node on the core clock would be an unsynchronized crossing, and the
       platform bars every scan flop and fractional-drive cell.
     - medium
     - Each spare flop is clocked by its region's clock and sits on a chain
       of that clock, and the masters are x1 or x2 cells that the flow
       already uses.
     - runs spares-1 (each flop's clock and chain in the inventory check)
       and release-5 (scan shift of every configuration)
   * - SC-5
     - For the interface's example, stepping C reads 11 samples otherwise
       than stepping B and acknowledges one beat earlier, so with an RTL
       patch alone ``brc_c``'s bench fails or the new term is untested.
     - medium
     - Stepping C has its own interface section, model patch and testbench
       patch, the testbench written from the interface alone, apart from
       the RTL and model patches, with a directed test for every case of the
       table.
     - ``make test`` (``brc_c``'s bench and mutants) and run brc_c-trial-1
       (coverage of the new term, the bench failing on stepping B's RTL)

Long-delay derivative
---------------------

The plan's long-delay derivative was reviewed by one reviewer who had no part
in it and had the requirements and the whole plan, which it read against the
released project. Each finding came with its failing case, and none was
high. The test names are those of the derivative's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LD-1
     - The testbench is built around 6-bit delays. A case of DELAY_A = 64
       written with its configuration type programs 0, and 127 programs 63,
       so the new range passes untested. Its delay-0 read check takes 64 for
       0, its ring model expects 0 and 0 after a write of 0xFFFF_C0C0 where
       the derivative holds 64 and 64, and its drain (96) and last-edge (98)
       constants fail the gate check once the drain covers 127 beats, at
       least 4 + 127 + 11 = 142 cycles.
     - medium
     - The derivative's interface section states the drain as 160 cycles
       and the gate rule that follows (an edge when ``run`` was 1 in cycles
       c-162 to c-2). The derivative's testbench patch widens the
       configuration type, the ring model's masks and the delay-0 check to
       7 bits, takes the drain and last-edge figures from that section,
       moves the unused-bit case to bits 7 and 15, and checks the DELAY
       read-back at 64 and 127.
     - the derivative's testbench runs ``long_delays``, ``long_resync``,
       ``long_resets``, ``long_swaps`` and ``programming`` (DELAY read-back
       at 64 and 127, unused bits 7 and 15) with its other runs, on
       ``brc_long``'s and ``brc_fe_long``'s RTL and in sign-off's gate-level
       runs (run bench-long-1, runs long-pass-1), and the unchanged
       testbench on the base, stepping B and stepping C (``make test``)
   * - LD-2
     - The outline was called about 2:1, but the plan's own figures give
       2 x 39.15 + 41.04 + 2 x 10 + 2.16 = 141.5 um by 270 um, 1.91:1. With
       10 um channels a die of 135 um leaves the front end a core of
       32.4 um, lower than its 33.6 um SRAMs, and the frozen slices can no
       longer give up rows.
     - medium
     - The horizontal channels are narrowed toward about 7.4 um (1.98:1) as
       far as a global route of ``brc_long`` shows that the window buses and
       the other channel wires fit without overflow. The outline is frozen
       at the narrowest channels that route, and its die area then joins the
       derivative's limits.
     - run brc_long-channels-1 (the first floorplan and global route of
       ``brc_long`` with the project's floorplan check), then the goal on
       ``die_area_um2``
   * - LD-3
     - The plan kept the cell ceilings at 22,000 and 19,000, while the
       locked limits give 20,000 for ``brc_fe_long`` and 19,400 for
       ``brc_long``. Its top estimate of about 9,220 cells of its own was
       below the base top's 9,157 plus 128 new flops, before the read
       multiplexer, the pointer and stepping C's cells.
     - low
     - The plan quotes the locked ceilings and estimates the top at about
       9,500 cells of its own and 224 spares.
     - runs long-pass-1 (sign-off's cell counts against the locked ceilings
       on the first layouts of ``brc_fe_long`` and ``brc_long``)
