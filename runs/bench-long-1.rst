bench-long-1: the long-delay testbench on the derivative and on stepping C's function
=====================================================================================

The derivative's testbench is stepping C's bench with ``eco/long/tb.patch``
applied (``eco/long/make_tb_patch.sh`` writes it from a working copy). It was
written from the interface's section "Long-delay derivative" without the
derivative's RTL and model patches at hand. It widens the configuration
type, the ring model's DELAY mask and the read check's delay to 7 bits,
takes the drain of 160 cycles and the gate rule "run in cycles c-162 to
c-2", moves the unused-bit write to 0xFFFF_8080 and reads DELAY back after
writes of 0x0000_7F40, 0xFFFF_C0FF and 0x0000_4040. It counts SRAM activity
on the 128x64 models alone, since the derivative has no 64x64 macro.

Where the section states a number exactly, the bench now checks it exactly
instead of with the locked bench's margins: the core is idle in cycle c when
``run`` was 0 in cycles c-161 to c-1 and cycle z + 160 after a core reset is
reached; the gates run through a core reset and up to the end of cycle
z + 160 and no further with ``run`` low; and STATUS reads at ring_clk edges
R1 to R5 of a serve show SWAP_PENDING 1 and SWAP_DONE 0, from R6 on 0 and
1, with ACTIVE_BANK on the target from R3.

The bench keeps twelve runs. Three of the locked runs now carry earlier
tests beside the new ones, so the run list names the new tests:

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
     - New cases
   * - ``long_delays``
     - ``delays``, ``idle_config`` (at 127), ``long_delays``
     - each band at 0, 63, 64 and 127, every commit across 63 and 64 or
       between the ends; ``run`` falling with both lines full and COMMIT
       refused until f + 160; one band at a time in traffic
   * - ``long_resync``
     - ``resync``, ``long_resync``
     - resync cases at DELAY_B 127 and 64; resync just before a commit at
       127 dropped, 167 cycles before kept; 127 to 0 dropped, 0 to 127 kept;
       the window at a commit with a in a clear ring_clk edge: a - 127 kept,
       a - 126 and a + 39 dropped, a + 40 kept; ``run`` rising in the copy,
       with no beat accepted in cycles a + 2 to a + 40
   * - ``long_resets``
     - ``long_resets``
     - core reset alone with both lines full, ``run`` and ``resync`` in
       cycle z; a core reset with full lines and ``run`` low, then a commit
       back to 127 with no old beat replayed; ring reset alone with full
       lines and reads from the first cycle after it; a commit across a ring
       reset into 64 and 127
   * - ``long_swaps``
     - ``swap_wrap``, ``swap_resync``, ``long_swaps``
     - two resync beats at DELAY_B 127 with BANK in cycles u - 14 to u - 11;
       a request first seen as ``run`` rises (served at idle) and a cycle
       later (served at f + 161); a resync beat lost in a core reset, served
       in z + 7 with ``run`` high and z + 160 with ``run`` low; COMMIT and
       BANK from cycle z

``resync``, ``delays`` and ``idle_config`` still run alone by name. Each
serve of the swap cases is planned next to a ring_clk edge, once on each
side, so that its acknowledge moves by an edge when the serve comes a cycle
early or late.

Results
-------

``make eco-source-long``, then ``signoff run signoff/brc_long.toml --only
lock,design,bench,coverage,mutants -j 3`` and the same for ``brc_fe_long``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants
     - Control mutants
   * - ``brc_long``
     - 16 of 16, all 12 runs pass
     - 100%, 100%
     - 29 of 30
     - 20 of 20
   * - ``brc_fe_long``
     - 15 of 15, as ``dut.u_fe``
     - 100%, 100%
     - 29 of 30
     - 19 of 20

The workload gives 8 samples a cycle and a latency of 15 cycles, and the
runs last 2,771 to 29,208 cycles (``long_swaps``). Each run takes well under
a second; the bench's time is its build.

The three survivors change nothing at the ports, so no test can catch them.
A delay SRAM with its write clock inverted (``brc_delay_ram.sv``, line 12,
band B's in the top's draw and band A's in the front end's) writes each word
at the falling edge half a cycle before the rising edge that would write it,
and no word is read at the edge that writes it, so every read returns the
same data. Band B's write pointer reset to 2 instead of 0
(``brc_fe_delay.sv``, line 34) moves both pointers together, and the valid
vector is cleared by the same reset.

The front end's run used a local copy of ``designs/brc_fe_long.json`` with
``long_swaps`` in place of ``swap_wrap``; the committed file names
``swap_wrap`` and then runs only stepping C's swap cases.

The bench on stepping C's function
----------------------------------

Two scratch copies in the working build, neither committed, show that the
new checks fail where the derivative differs. Stepping C's RTL with its top
module renamed ``brc_long`` fails all 12 runs at the first clock edge, since
its band delay lines are 64x64 macros::

    [943] ERROR 0 SRAM models at place 0, expected 1

Stepping C's RTL widened to 128-word lines, 7-bit delays and a drain of 160
cycles, but with the ring node keeping DELAY bits 5:0 and 13:8 as stepping C
does, passes the 7 runs that stay at delays of 63 and below and fails the 5
that go above:

.. code-block:: text

    programming  ERROR ring cycle 53: flit 080400000000 came back as 780400003f00 (read data, expected 00007f40)
    long_delays  ERROR cycle 10165: sample_valid/sample_data expected 0/00000000000000000000, got 1/5df6eac911f186be5854
    long_resync  ERROR cycle 6024: sample_valid/sample_data expected 0/00000000000000000000, got 1/ef48a1b3b310eec292fc
    long_resets  ERROR cycle 1533: sample_valid/sample_data expected 0/00000000000000000000, got 1/1679e2d8d2e8815e8046
    long_swaps   ERROR cycle 19487: sample_valid/sample_data expected 0/00000000000000000000, got 1/2801a36c5df9f8bebb95

The same widened copy with a drain of 142 or 170 cycles fails ``workload``,
``long_delays`` and ``long_resets`` on the gate check, and one with band
B's delay kept at 6 bits in the sequencer failed ``long_delays``,
``long_resync`` and ``long_resets`` on the samples. The exact checks were
also run on the derivative's RTL with spoiled copies of the bench, and each
of these failed: a serve expected one cycle early or late in z + 7, z + 160
or f + 161; the BANK flit of each two-resync row a cycle earlier than its
row (the rows u - 12 and u - 11 fail); each of the four resync window
decisions inverted; the copy's last unaccepted cycle taken as a + 39 or
a + 41.

Not checked
-----------

- The late-synchronizer columns of the section's tables cannot be reached,
  because simulation never resolves a synchronizer late. Every planned
  edge is kept 100 ps clear of the clk edges.
- Gate-level and four-state runs of the new tests were not made.
