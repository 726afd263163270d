brc_slice-c4 and brc_fe-c2: clock trees with the SRAMs on the register tree
===========================================================================

Left to itself, the tree builder put the SRAM clock pins on a macro tree of
their own (brc_slice-c2: read clock 47 ps ahead of the flops, 1,127 hold
buffers). The trees are now built as follows (flow/pre_cts.tcl,
flow/post_cts.tcl):

- clock wires are estimated on M5, and the tree uses BUFx4 to BUFx12f with
  a BUFx12f root;
- skew is bounded at 30 ps (CTS_ARGS), so that the builder doesn't spend it;
- SRAM clock pins on a net that also reaches registers are taken off before
  the tree and hung on it afterwards. The slice's write clock (ring_clk)
  reaches only its four SRAMs, so it keeps its own small tree;
- the constraints are read again with the tree marked as built, and setup
  and hold are repaired at both corners (slow and fast), hold with 15 ps in
  hand.

The first way of hanging the SRAMs back, on the nearest leaf net, made them
late: a read clock pin loads 25 fF, about as much as a whole leaf, and the
leaf buffer was up to 17 um away. The front end's read path from the SRAM to
its output register then failed::

    41.3   58.6 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    46.0  104.6 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
    76.9  181.5 ^ sram_clock_buffer_1/Y (BUFx6f_ASAP7_75t_L)     slew 110.8, load 50.4 fF
     5.0  186.5 ^ u_delay_b.u_ram.u_macro/rclk (fakeregfile_64x64)

Each SRAM now has a BUFx12f of its own at its clock pins, fed from the net
that feeds the nearest leaf buffer, so it sits at the leaves' depth.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock
     - SRAM read clock at SS (ps)
     - Setup WNS at SS (ps)
     - Hold buffers
   * - brc_slice-c3
     - on a leaf net
     - 155.9
     - +11.3
     - 1,118
   * - brc_slice-c3
     - own BUFx12f
     - 134.7
     - +22.9
     - 1,117
   * - brc_fe-c1
     - on a leaf net
     - 202.1
     - -24.2
     - 1,544
   * - brc_fe-c1
     - own BUFx6f
     - 186.5
     - +1.9
     - 1,261
   * - brc_fe-c1
     - own BUFx12f
     - 166.6
     - +4.9
     - 1,261

On the final placements the trees measure::

    brc_slice  clk: Latency 110.9 - 117.9 ps, skew 7.0 ps, largest slew at a register 30.2 ps
               ring_clk: Latency 81.5 - 83.9 ps, skew 2.4 ps (four SRAM write clocks)
    brc_fe     clk: Latency 134.6 - 137.8 ps, skew 3.2 ps, largest slew at a register 32.5 ps

so a partition takes about 140 ps of the 595 ps insertion budget against the
300 ps planned, and the SRAM read clocks arrive 10 to 15 ps after the
registers (127 and 153 ps at SS, routed). Most hold buffers sit on the scan
paths, which are repaired with scan_en free, and on the SRAM inputs, which
need 50 ps of hold. The SRAM figures rest on a typical-only model and are
estimates.
