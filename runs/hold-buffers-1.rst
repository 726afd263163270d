hold-buffers-1: where the partitions' hold buffers sit
======================================================

In their final layouts the partitions carry 1,210 (slice) and 1,400 (front
end) hold buffers, 12.3% and 12.9% of their cells. Most are inserted by the
repair after the clock tree (1,088 and 1,223), the rest after global route
(110 and 145). The setup repair at placement adds 12 and 32, all on SRAM
inputs. The repair's lines are in ``tools/logs/hold-buffers-1.txt``. We
sorted the buffers by what they feed, on the layouts of commit dcf369b
(before) and of commit 5bacd35, which times scan_en (after), the same
layouts as run scan-en-1.

``make hold-report-LEVEL`` runs ``flow/hold_report.tcl`` on the tree stage
and the final database. The script follows the output of every buffer that
the repair named ``hold<N>`` through combinational cells to the endpoints
it reaches, and puts each endpoint in a class:

- scan path, the SI pin of a scan flop
- scan enable, an SE pin
- SRAM input, split by whether an input port reaches it through logic alone
- port register, a flop whose D pin an input port reaches in the same way
- other, any other D pin

A buffer whose endpoints fall in more than one class has a row for that set
of classes. Every endpoint gets its worst hold slack at the slow and at the
fast corner, from the SPEF in the final layout and from the placement
estimate at the tree stage, as that repair saw it. The binding corner of an
endpoint is the one with the smaller slack.

Counts
------

Hold buffers by class, each entry before / after:

.. list-table::
   :header-rows: 1

   * - Class
     - brc_slice tree
     - brc_slice final
     - brc_fe tree
     - brc_fe final
   * - SRAM input from a port
     - 532 / 536
     - 618 / 616
     - none
     - none
   * - scan path
     - 216 / 217
     - 238 / 238
     - 664 / 637
     - 705 / 678
   * - SRAM input from registers, with other D pins
     - none
     - none
     - 406 / 401
     - 467 / 466
   * - port register
     - 289 / 286
     - 291 / 289
     - 135 / 136
     - 165 / 168
   * - SRAM input from registers
     - 52 / 51
     - 60 / 57
     - 55 / 46
     - 62 / 53
   * - scan path, SRAM input and other D pins
     - none
     - none
     - 30 / 35
     - 30 / 35
   * - scan enable
     - 9 / 0
     - 11 / 0
     - 8 / 0
     - 11 / 0
   * - other, and scan path with other
     - 10 / 10
     - 10 / 10
     - none
     - none
   * - total
     - 1,108 / 1,100
     - 1,228 / 1,210
     - 1,298 / 1,255
     - 1,440 / 1,400

Hold slack of the endpoints behind the buffers in the final layouts (after),
worst and median, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Slow
     - Fast
   * - brc_slice
     - SRAM input from a port
     - 288
     - +109.6, +155.8
     - +33.2, +53.3
   * - brc_slice
     - port register
     - 130
     - +21.5, +49.8
     - +8.8, +17.7
   * - brc_slice
     - scan path
     - 236
     - +34.3, +58.1
     - +14.2, +25.1
   * - brc_slice
     - SRAM input from registers
     - 28
     - +85.9, +99.6
     - +20.6, +24.8
   * - brc_fe
     - scan path
     - 675
     - +39.2, +56.2
     - +16.0, +24.4
   * - brc_fe
     - SRAM input from registers, with other D pins
     - 390
     - +68.9, +106.6
     - +21.6, +40.6
   * - brc_fe
     - port register
     - 113
     - +28.7, +44.1
     - +12.0, +17.8

The fast corner binds at every endpoint of every class in both partitions,
before and after. Apart from scan enable, whose chain of 11 buffers is gone
(run scan-en-1), no class moved by more than 27 buffers (4%) from one
layout to the next.

Slice: the coefficient write bus
--------------------------------

Half of the slice's buffers (616) sit on its coefficient write bus, the 75
ports ``coef_wdata``, ``coef_waddr`` and ``coef_wen`` that go on ring_clk
straight to the write pins of the four SRAMs. That is about eight buffers a
port. The worst path at FF::

     4.6    4.6 ^ coef_wen[0] (in)
    15.8   20.5 ^ input334/Y (BUFx2_ASAP7_75t_L)
    13.1   33.6 ^ hold1464/Y (BUFx4_ASAP7_75t_L)
     ...
    13.4  127.2 ^ hold1471/Y (BUFx4_ASAP7_75t_L)
    15.1  142.3 ^ hold1995/Y (BUFx2_ASAP7_75t_L)
     0.5  142.9 ^ g_memory[0].u_ram.u_macro/wen_in (fakeregfile_128x64)
     0.0    0.0   clock ring_clk (rise edge)
    47.9   47.9   clock network delay (propagated)
     8.0   55.9   clock uncertainty
    50.0  105.9   library hold time

The data starts at the ideal edge of ring_clk at the slice pin (input
external delay 0 with no clock network delay), while the SRAM write clock
comes 47.9 ps later at FF and 80.3 ps later at SS, through two BUFx12f
stages. Together with the SRAM's 50 ps hold, the uncertainty and the 15 ps
margin, every port must carry about 120 ps at FF.

The 50 ps hold of the SRAM is the hazard that *Jetty-BRC plan*, section
"Hazards", names. The write clock's insertion is a fault of the constraint,
of the same kind as scan_en had. In the slice ring_clk reaches only the four
SRAMs, and the port budget helper leaves macros out of the mean clock
arrival, so ``at_mean_arrival ring_clk`` gives ``-clock ring_clk`` with no
reference pin. Every other port of the partition counts its zero minimum
from its registers' mean clock arrival. The coefficient bus counts it from a
point that no sink of its clock sees.

The hierarchy does not need that much. At the top the ring node launches
the bus from leaves at 59.0 ps (FF), and it reaches the pins of u_slice0 at
142.8 ps, 70.8 ps after the slice's ring_clk pin (72.0 ps). At SS the gap
is 142.6 ps. The top's hold check at ``u_slice0/coef_wen[0]`` has +122.7 ps at
FF.

The fix, not made here: in ``constraints/brc_slice_func.sdc`` after line 44
(``set ring [at_mean_arrival ring_clk]``) and in
``constraints/brc_slice_shift.sdc`` after line 33, the write bus should
count from an SRAM write clock once the tree is built::

    if { [llength $ring] == 2 && [info exists ::clock_tree_built] && $::clock_tree_built } {
      lappend ring -reference_pin [get_pins {g_memory[0].u_ram.u_macro/wclk}]
    }

The four write clocks lie within 1.4 ps of each other at both corners, so
one of them serves. We timed the final slice with that change in a scratch
copy. The write bus's hold at FF rises from +33.2 to +74.9 ps (median from
+53.3 to +95.0 ps), about 60 ps above the margin, which is four BUFx4 of
13.4 ps on each of the 75 ports. That puts some 300 of the 616 buffers in
each slice in doubt, and about 1,200 over the four slices. Sign-off's slack,
clocks, constrained and sdc checks passed on that copy, port budgets
included. The top's hold at the slice pins would fall by about the delay
taken out, from +122.7 ps, and was not timed.

The fix was then made (commit be00b6f), with the reference pin taken as the
first SRAM write clock pin that the constraint finds, in every session that
reads it. We rebuilt the slice and the top from it. The slice's hold
buffers at its final stage, from ``make hold-report-brc_slice`` on that
build:

.. list-table::
   :header-rows: 1

   * - Class
     - Before the fix
     - After the fix
   * - SRAM input from a port
     - 616
     - 332
   * - port register
     - 289
     - 296
   * - scan path
     - 238
     - 237
   * - SRAM input from registers
     - 57
     - 54
   * - other and mixed
     - 10
     - 11
   * - total
     - 1,210
     - 930 (9.7% of 9,557 cells)

The write bus now takes about one buffer a port (332 on 288 ends), its
worst hold at FF is +12.3 ps against the flow's 15 ps margin, and the slice's
final utilization fell from 57.2% to 56.6%. Sign-off's slack, sdc, clocks,
constrained, electrical and exceptions checks pass on the rebuilt slice
(setup +15.4 ps, hold +7.5 ps).

Front end: the scan path
------------------------

The front end's largest class is the scan path, 678 buffers on 675 SI pins,
one buffer on each link that has any. A typical link at FF::

    64.6 ^ win_b[198]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    89.4 v win_b[198]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   101.1 v hold1656/Y (BUFx2_ASAP7_75t_L)
   101.2 v win_b[158]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
    84.9   data required time
    16.3   slack (MET)

Clock to QN is 24.7 ps against a required 20.3 ps (later capture clock,
8 ps uncertainty and 7.4 ps hold time), so the link holds by 4.4 ps without
a buffer but not by the 15 ps margin of the flow. The check has meaning,
since shift runs these links on the same tree. SLVT launching flops, whose
clock to output is the fastest, make most of the difference to the slice:

.. list-table::
   :header-rows: 1

   * - SI links, launching to receiving flop
     - brc_fe, with a hold buffer
     - brc_slice, with a hold buffer
   * - LVT to LVT
     - 266 of 1,041
     - 214 of 1,625
   * - SLVT to SLVT
     - 289 of 464
     - 7 of 10
   * - LVT and SLVT, mixed
     - 128 of 340
     - 17 of 34

These buffers come from the margin (``HOLD_SLACK_MARGIN``, 15 ps against the
5 ps that flat timing reads worse), not from a fault in a constraint or in
the tree.

Other classes
-------------

The buffers at the port registers (289 and 168) cover the partitions' zero
minimum input delay from the mean clock arrival. An earlier version of this
record said that the locked port budgets ask for that zero, which is wrong:
only the top's port budgets are locked, and the partitions' are the
project's own (``signoff/brc_slice.toml``, ``signoff/brc_fe.toml``). Run
port-budgets-1 derives them from the top's arrivals.
The SRAM inputs from registers (57 in the slice, 519 with their shared D
pins in the front end) carry the SRAM's 50 ps hold, which rests on the
typical-only model, so those figures are estimates. Neither shows a check
without meaning or a misplaced clock. Their recovery is left for later.

Not checked
-----------

The TT corner was not
reported. The top's own hold buffers (417) were not sorted. At placement the
clocks have no tree, so the slacks there mean nothing and only the class of
those 12 and 32 buffers was read.
