scan-en-1: scan_en timed in the shift mode
==========================================

Until now no sign-off mode timed the switching of scan_en. Both modes held
it by case analysis (0 in func, 1 in shift). The flows left it free so that
repair saw the shift paths, but the top made it a false path and the
partitions gave it a zero input delay on clk with no reference pin. The new
constraints time scan_en in the shift mode of every level as an input from
the mean clock arrival, with the shift port budget (8 ns outside in the
partitions, 4 ns at the top against both clocks). In the flow's constraints
it is an input with zero delay from the mean clock arrival at the functional
period.

The figures compare two layouts of every level, built by the stock make
targets: the layouts of commit dcf369b (before) and those of commit 5bacd35,
which made the change (after). Sign-off ran the checks slack, clocks,
constrained, exceptions and sdc on both. For the old layouts the new shift
constraints were copied into a clone of dcf369b, uncommitted, so that they
too were timed with scan_en free. All five checks pass at every level on
both layouts.

Sign-off's reports name a path from scan_en only where it is the worst one
of its mode and corner. That holds for most setup figures in shift, but for
no hold figure in the partitions. We timed scan_en ourselves with
``flow/scan_en_timing.tcl``, run by the place-and-route program (the command
is in ``tools/logs/scan-en-1.txt``). It reads the slow and fast libraries
(at the top also the partitions' views of each corner), the level's final
database, the flow's SPEF of it and the shift constraints. It reports the
worst setup and hold from scan_en by kind of end, the clock latency at the
registers and the cells of the scan_en tree. Where sign-off names the same
path the two agree within 13 ps (slice setup at SS +1601.4 against
sign-off's +1603.3 ps, front end +1302.0 against +1309.7 ps, old top hold
at FF +4.7 against +4.1 ps).

Results
-------

Worst slack from scan_en in the shift mode (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - brc_slice
     - SS
     - +1325.6
     - +1601.4
     - +208.8
     - +66.9
   * - brc_slice
     - FF
     - +1630.4
     - +1769.6
     - +111.3
     - +36.1
   * - brc_fe
     - SS
     - +1147.2
     - +1302.0
     - +247.2
     - +41.5
   * - brc_fe
     - FF
     - +1504.6
     - +1570.1
     - +130.2
     - +30.5
   * - brc
     - SS
     - +4876.6
     - +5233.4
     - +22.7
     - +65.7
   * - brc
     - FF
     - +5353.8
     - +5532.5
     - +4.7
     - +34.1

In the partitions the worst hold end after the change is an SE pin next to
the port (``lane_address[1][1]`` in the slice, ``win_b[43]`` and
``win_b[124]`` in the front end). At the top it is a ring node flop
(``u_ring_node.coef_wdata[62]``), and before it was
``u_ring_node.ring_out_data[24]``, which sign-off reported at +4.1 ps at
FF. The top's hold at the partition pins is +116.3 ps (u_fe) and +255.7 ps
(u_slice0) at SS, +72.9 and +145.0 ps at FF.

The scan_en tree, with its depth in cells from the port to an SE pin:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers and inverters before
     - Hold buffers before
     - Depth before
     - Buffers and inverters after
     - Hold buffers after
     - Depth after
   * - brc_slice
     - 93
     - 11
     - 8 to 16
     - 82
     - 0
     - 2 to 5
   * - brc_fe
     - 67
     - 11
     - 9 to 17
     - 47
     - 0
     - 2 to 9
   * - brc
     - 118
     - 0
     - 2 to 12
     - 139
     - 2
     - 4 to 13

Why the partitions needed hold buffers
--------------------------------------

With ``set_input_delay -clock clk 0`` and no reference pin, scan_en starts
at the ideal clock edge, while the clock reaches the scan flops through the
partition's tree. The tree's mean arrival at the port registers (sign-off's
clocks check) is 107.1 ps at SS and 62.9 ps at FF in the slice and 125.6
and 72.4 ps in the front end, so "about 110 ps" holds at the slow corner.
The fast corner set the buffers, though: it is the corner with the smaller
slack at all 1,671 SE pins of the slice and all 1,847 of the front end
(runs/hold-buffers-1.rst). Timed under the old constraint, the new layouts'
own trees fall short::

    brc_slice  slow hold  worst -31.1 ps at lane_address[1][1]$_DFF_P_/SE
    brc_slice  fast hold  worst -21.7 ps at lane_address[1][1]$_DFF_P_/SE
    brc_fe     slow hold  worst -70.5 ps at win_b[43]$_DFF_P_/SE
    brc_fe     fast hold  worst -34.7 ps at win_b[124]$_DFF_P_/SE

With the 15 ps repair margin, 37 to 86 ps were missing. Repair put a chain
of 11 hold buffers at the root of each tree (nine after the clock tree and
two at global route in the slice, eight and three in the front end), so
that every branch got the delay that the earliest one needed. Sign-off's
worst shift setup path in the old slice shows the chain::

    8.1181 v scan_en (in)
    8.1484 v hold939/Y (BUFx4_ASAP7_75t_L)
    ...
    8.2876 v input353/Y (BUFx2_ASAP7_75t_L)
    8.3315 v hold898/Y (BUFx2_ASAP7_75t_L)
    ...
    8.4611 v hold903/Y (BUFx2_ASAP7_75t_L)
    8.6770 v coefficients[2][57]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Under the constraint that it was repaired against, the old layout held with
+53.3 ps (slice) and +64.8 ps (front end) at FF, well above the margin.
Counted from the mean clock arrival, scan_en now needs no hold buffer in
either partition. The top took two, at the root of its tree, from the repair
after global route (``hold4238`` and ``hold4174``).

Without the chain the tree is also faster. Under the flow's constraints at
the functional period, the worst setup from scan_en at SS is now +544.4 ps
in the slice and +245.0 ps in the front end, against +385.7 and +225.1 ps
under the old constraint on the old layouts.

Exceptions that touch scan_en
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Exception
     - Reason
   * - brc_slice and brc_fe, func
     - ``set_case_analysis 0`` on scan_en (``brc_slice_func.sdc`` line 14, ``brc_fe_func.sdc`` line 13), left out in the flow
     - functional mode holds scan_en low
   * - brc, func
     - ``set_case_analysis 0`` on scan_en (``brc_func.sdc`` line 14), left out in the flow
     - as in the partitions, and it leaves the root gates to their enables
   * - brc, shift
     - ``set_max_delay -ignore_clock_latency`` of 10 ns and ``set_false_path -hold`` between ring_clk and clk, both ways (``brc_shift.sdc`` lines 58 to 61)
     - the clocks are asynchronous, and each crossing is bounded to one shift period
   * - brc, flow
     - the same bounds at 943 ps (``brc_func.sdc`` lines 94 to 97)
     - as in func

scan_en carries an input delay on both clocks at the top, so its ring_clk
paths into the core-clock scan flops, the root gates and the partition pins,
and its clk paths into the ring-clock flops, are crossings. They are bounded
to 10 ns and have no hold check. Every end keeps its same-clock path with
both checks, for example::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring_node.coef_wdata[62]$_DFFE_PP_
    Path Group: path delay
    10000.00 10000.00   max_delay
            5614.09   slack (MET)

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: u_ring_node.coef_wdata[62]$_DFFE_PP_
    Path Group: ring_clk
            5790.14   slack (MET)

The partitions' shift constraints have no exception. In the slice scan_en
reaches only core-clock flops, since ring_clk there clocks only the SRAM
write ports. The reset bounds start at rst_n and ring_rst_n and do not touch
scan_en. Sign-off counts 13 exceptions at the top and one in each partition,
each with a reason and each matching paths.

The functional figures moved with the new layouts, and all stay met. Setup
at SS in func is +11.4 ps in the slice (+16.7 before), +5.4 ps in the front
end (+10.3) and +132.6 ps at the top (+147.8). The worst hold over both
modes is +7.9, +9.4 and +13.3 ps (+7.8, +12.3 and +4.1 before). The old
top's +4.1 ps is the scan_en path above, which shift timed once it no longer
held scan_en.

Not checked
-----------

These were timing checks only, not whole sign-off runs, and the top's
checks time the partitions by their views, not flat. The TT corner was timed
by sign-off and passes but is left out above. Flat timing across the levels
and the scan shift simulation were not run on either layout. The figures
that touch the SRAMs rest on their typical-only model and are estimates.
