hold-correlation-1: hold slack of the flow, sign-off and flat timing
====================================================================

The partitions and the top repair hold with ``HOLD_SLACK_MARGIN = 15`` ps.
The reason given so far was that flat timing reads hold inside a block about
5 ps worse than the block alone, and nobody had measured it. This run
measures how far the flow's own view of the final layouts is from the two
views that judge them: sign-off's layout and extraction of each level, and
the flat hierarchy of the project's flat check. The SDC's 8 ps hold
uncertainty and the 5% OCV stay as they are.

The data are the layouts and sign-off runs of release-2 (release 1.0,
commit 9896668), read from that run's build folder and never written::

    make -j 2 hold-correlation CORRELATION_BUILD=<build folder of release-2>

``flow/correlation.mk`` runs ``flow/hold_correlation.tcl`` in the
place-and-route program once for each level, mode (func, shift) and
corner (SS, TT, FF), twice over:

- the flow's view: ``6_final.odb`` with ``6_final.spef``, and the flow's
  LVT and SLVT libraries of the corner (at the top with the partitions'
  views of that corner). The flow itself times no typical corner, so its TT
  sessions take the TT libraries.
- sign-off's view: sign-off's own DEF of the layout (``layout/final.def``,
  written with its database) with its SPEF of the corner and the RVT
  libraries as well. No layout holds an RVT cell.

Six more sessions time the flat hierarchy as the flat check loads it:
sign-off's netlists of every level, sign-off's SPEF of each partition
instance and the flow's SPEF of the top, with the top's SDC of the mode.
Every session reads the committed SDC with ``::clock_tree_built`` set, after
the SPEF, with clocks propagated and ``SCAN_EN_FREE`` unset, so the
functional mode holds scan_en at 0 as sign-off does. Each session writes
the worst hold slack of every endpoint with its class (the classes of
``flow/hold_report.tcl``, plus partition pins at the top) and whether that
path starts at a port. ``flow/hold_correlation.py`` joins the tables. It
compares every endpoint whose slack is below 30 ps in either session, by
level, mode, corner and class. The 42 sessions took 45 s, two side by side.

The sessions reproduce sign-off's worst hold at every level, mode and
corner within 0.35 ps, and the endpoint counts are sign-off's (3,681,
4,299 and 3,900 in func, 5,352, 6,146 and 5,308 in shift). The flat session
gives +13.15 ps at FF, as the flat check's +13 ps.

.. list-table:: Worst hold, func (ps): here on sign-off's layout, in sign-off's report
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - brc_slice
     - +15.66 / +15.68
     - +10.88 / +11.05
     - +7.48 / +7.50
   * - brc_fe
     - +26.19 / +26.30
     - +14.52 / +14.31
     - +9.38 / +9.36
   * - brc
     - +33.25 / +33.26
     - +20.59 / +20.51
     - +12.80 / +12.64

In shift the partitions give the same figures, and the top +26.26 / +26.27
(SS), +18.89 / +18.54 (TT) and +12.80 / +12.64 ps (FF).

The flow against sign-off
-------------------------

Difference in hold slack, sign-off's view minus the flow's, at FF in func
(ps, negative where sign-off reads worse). Shift gives the same rows and
adds scan enable (one end in brc_fe at -0.65 ps, 26 at the top at worst
-0.22 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Worst
     - 1%
     - Median
   * - brc_slice
     - scan path
     - 1,473
     - -2.48
     - -1.39
     - -0.28
   * - brc_slice
     - other
     - 373
     - -2.12
     - -1.65
     - -0.34
   * - brc_slice
     - port register
     - 133
     - -2.12
     - -1.91
     - -0.19
   * - brc_slice
     - SRAM from port
     - 203
     - -1.38
     - -1.32
     - -0.44
   * - brc_slice
     - SRAM from register
     - 22
     - -1.33
     - -1.33
     - -0.75
   * - brc_slice
     - output port
     - 18
     - -0.69
     - -0.69
     - -0.14
   * - brc_fe
     - scan path
     - 1,747
     - -4.16
     - -1.34
     - -0.36
   * - brc_fe
     - SRAM from register
     - 89
     - -3.42
     - -3.42
     - -1.55
   * - brc_fe
     - other
     - 351
     - -2.23
     - -2.10
     - -0.82
   * - brc_fe
     - port register
     - 149
     - -1.28
     - -0.97
     - +0.30
   * - brc_fe
     - output port
     - 2
     - +0.13
     - +0.13
     - +1.77
   * - brc
     - scan path
     - 1,383
     - -3.77
     - -1.37
     - -0.40
   * - brc
     - other
     - 65
     - -1.69
     - -1.69
     - -0.35
   * - brc
     - port register
     - 116
     - -1.65
     - -1.37
     - -0.12
   * - brc
     - partition pin
     - 8
     - -0.76
     - -0.76
     - -0.54

Over all classes, worst, 1% and median at the other corners:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
   * - brc_slice
     - 11 ends: -3.70, -3.70, -0.37
     - 726 ends: -2.89, -1.67, -0.35
   * - brc_fe
     - 7 ends: -1.33, -1.33, +0.30
     - 799 ends: -2.88, -1.92, -0.56
   * - brc
     - none in func, 5 scan enable ends in shift: -0.14
     - 756 ends: -2.09, -1.71, -0.56

Sign-off's extraction gives less wire capacitance than the flow's: 10.93
against 11.77 pF in brc_fe and 7.46 against 8.07 pF in brc_slice, and 0.90
of the flow's on the median net above 0.5 fF. Data and clock both get
faster, and the typical endpoint loses 0.3 to 0.4 ps. The tails come from
long data nets that speed up more than their clock. The worst in brc_fe, at
FF::

    flow:      10.77   55.67   19.93  114.85 v rebuffer910/Y (INVx1_ASAP7_75t_L)
                       61.73    9.14  123.98 v win_a[181]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
                                       34.13   slack (MET)
    sign-off:   8.53   44.06   16.60  112.70 v rebuffer910/Y (INVx1_ASAP7_75t_L)
                       49.97    7.97  120.67 v win_a[181]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
                                       29.97   slack (MET)

The worst at the top starts at ``scan_in[10]``. Its data arrives at
``partition_rst_n[3]$_DFF_P_/SI`` within 0.2 ps in both views, while the
capture clock comes 3.5 ps later in sign-off's (141.19 against 137.65 ps).
The input budget counts from the register nearest the mean clock arrival,
which is ``u_config.lane_step_wrap[5]`` in the flow's layout and
``u_gating.enable_q[3]`` in sign-off's, 2.0 ps later. That is part of what
sign-off judges, so it counts.

Alone against the flat hierarchy
--------------------------------

Each partition alone is taken on sign-off's SPEF, the one that the flat
session reads at its instances. The top alone is taken on the flow's SPEF,
the one that the flat session reads for the top, since sign-off's leaves
the partitions' pins off the top's nets. Difference flat minus alone at FF
in func (ps, negative where the flat hierarchy reads worse):

.. list-table::
   :header-rows: 1

   * - Instance
     - Class
     - Endpoints
     - Worst
     - 1%
     - Median
   * - u_fe
     - scan path, other, SRAM from register
     - 2,183
     - -0.00
     - -0.00
     - +0.00
   * - u_fe
     - port register
     - 20
     - +26.34
     - +26.34
     - +46.47
   * - u_fe
     - launched at a top port
     - 131
     - +4.97
     - +5.04
     - +7.74
   * - u_slice0 to 3, each
     - scan path, other, SRAM from register
     - 1,865
     - -0.01
     - -0.01
     - +0.00
   * - u_slice0 to 3, each
     - port register
     - 133
     - +7.53
     - +7.85
     - +59.25 to +84.02
   * - u_slice0
     - SRAM from port
     - 202
     - -0.41
     - +11.71
     - +89.81
   * - u_slice1
     - SRAM from port
     - 202
     - -3.01
     - +15.33
     - +66.07
   * - u_slice2
     - SRAM from port
     - 202
     - +3.03
     - +7.44
     - +69.57
   * - u_slice3
     - SRAM from port
     - 202
     - +1.91
     - +9.00
     - +51.09
   * - brc
     - scan path, other, port register
     - 1,438
     - -0.25
     - +0.00
     - +0.00
   * - brc
     - launched at a top port
     - 116
     - -3.32
     - -3.32
     - +0.00

Inside a partition the two views agree within 0.01 ps at every endpoint
that one of its own registers launches, at every corner. They read the same
SPEF, and the top's clock tree lies on both the launch and the capture
path, so it cancels. The 5 ps that the old comment gives is not there. The
differences sit at the partitions' inputs. Where a partition's input comes
from a register at the top, the flat hierarchy is mostly better, because
the top's drivers arrive later than the zero minimum delay from the mean
clock arrival that the partition's SDC gives.

The exception is the coefficient write bus. Alone, the slice starts it at
its first SRAM's write clock with zero delay, so the data for ``wen_in`` of
``g_memory[2]`` enters the slice 2.8 ps before that SRAM's own write clock.
In the flat hierarchy a register of the top's ring node launches it, and it
enters u_slice1 14.5 ps before the write clock, or 8.5 ps net of the 6.0 ps
reconvergence credit. The slower edge from the top's inverter adds 2.7 ps
in the slice's input buffer, which gives part of it back::

     60.24 ^ clkbuf_leaf_28_ring_clk/Y (BUFx12f_ASAP7_75t_L)
     62.74 ^ u_ring_node.coef_wen[6]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     91.43 v u_ring_node.coef_wen[6]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
    101.95 ^ _06794_/Y (INVx2_ASAP7_75t_L)
    118.11 ^ u_slice1/input336/Y (BUFx2_ASAP7_75t_L)
    ...
    184.84 ^ u_slice1/g_memory[2].u_ram.u_macro/wen_in (fakeregfile_128x64)
    116.47 ^ u_slice1/g_memory[2].u_ram.u_macro/wclk (fakeregfile_128x64)
     -6.00   clock reconvergence pessimism
     16.37   slack (MET), against 19.38 alone

Endpoints whose flat path starts at a top port are set apart. The flat
session counts the top's port budgets from the mean arrival over every
register of the hierarchy, not over the top's own as the top's sign-off run
does, so those figures are not sign-off's. At the top they read 3.32 ps
worse at FF and 5.07 ps worse at TT for the same reason. The partitions'
output ports (451 in brc_fe, 23 in each slice) and the top's 971 partition
pins have no endpoint in the flat hierarchy.

Proposed margins
----------------

The fast corner binds hold at every level, so the margin of each level is
the worse of its two differences at FF, over both modes, every class and
every instance, plus a guard of 3 ps, rounded up to the next half
picosecond. The guard covers two things. The worst differences come from one
layout of each level, and between the flow and sign-off the spread from the
1% figure to the worst is already 1.1 to 2.3 ps. With a smaller margin far
more endpoints will sit near it, so a new layout will reach further into
that tail. Our sessions also reproduce sign-off's worst only to 0.35 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Margin now
     - Flow against sign-off, FF
     - Alone against flat, FF
     - Guard
     - Proposed margin
   * - brc_slice
     - 15 ps
     - -2.48 ps (scan path)
     - -3.01 ps (write bus of u_slice1)
     - 3 ps
     - 6.5 ps
   * - brc_fe
     - 15 ps
     - -4.16 ps (scan path)
     - -0.00 ps
     - 3 ps
     - 7.5 ps
   * - brc
     - 15 ps
     - -3.77 ps (scan path from a port)
     - -0.25 ps
     - 3 ps
     - 7.0 ps

The worst differences at SS and TT (-3.70 ps and -2.89 ps in brc_slice,
-2.88 ps in brc_fe, -2.09 ps at the top) stay inside these margins.

Not measured
------------

The margin is applied by the repair after the clock tree, on the placement
estimate, and after global routing, on its estimate, not on the final SPEF.
How far those estimates are from the final layout was not measured, and it
is not part of the margins above. The flow's own final timing, in
sign-off's view, already shows 40 endpoints in brc_slice, 43 in brc_fe and
19 at the top below the 15 ps margin at FF, worst +9.03 ps
(``window_a[52]$_DFF_P_/D``), +10.08 ps (``input_a_data[24]$_SDFF_PP0_/D``,
whose setup slack at SS is +17.8 ps) and +13.36 ps. A layout built with the
proposed margins must therefore pass sign-off's hold before the margins are
taken as settled.

Also not measured: the flow's own constraint view with scan_en free in
func, setup, stepping B's top, layouts other than those of release-2, and
the top's own sign-off SPEF against the flat hierarchy. How many hold
buffers the lower margins would remove was not estimated.

Applied
-------

The proposed margins went into the flow as they stand (commit d7112ea).
The layouts built with them (run hold-buffers-2) pass sign-off's hold at
every level: +7.8 ps in the slice, +6.0 ps in the front end, +8.8 ps at the
top and +7.4 ps in stepping B, and the flat hierarchy holds by +6.0 ps at FF.
The final layouts' least hold in the flow's own timing is +6.96 ps in the
slice and +7.22 ps in the front end (``make hold-ends-LEVEL``).

