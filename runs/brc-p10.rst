brc-p10: scan chains of the top, on the re-shaped partitions
=============================================================

The top's own 1,397 flops are now scan flops. They are swapped for the SDFH
of the same size and threshold after the floorplan, under their RTL names,
and stitched by location after global placement into two chains, one for
each clock. The shared scan scripts take the flops of one clock port only,
so the top has its own pair: a flop belongs to chain 10 when its clock pin
traces back to clk, through the root gates or not, and to chain 11 when it
traces back to ring_clk::

    [INFO FLW-0732] 1397 flops swapped for scan flops
    [INFO FLW-0743] chain 10 on clk: 831 flops, last partition_rst_n\[1\]$_DFF_P_
    [INFO FLW-0743] chain 11 on ring_clk: 566 flops, last u_ring_node.coef_wen\[2\]$_SDFF_PP0_

Each chain leaves its pins in the south channel along the lower half of its
flops and comes back along the upper half. The stitch rotates the order
until no synchronizer's first stage (``*meta_q*``) drives a scan output, and
puts a buffer at both new scan outputs, which the RTL tied low. The scan
enable reaches the 1,397 SE pins, the six root gates and the five partition
pins through a buffer tree that repair builds at placement: the widest
leaf net has 26 loads.

The partitions were re-shaped at the same time (slice 125.2 x 40.0 um,
front end 125.2 x 31.1 um), and the top's outline follows from their LEFs
as before::

    die 264.708 x 133.650 um (1.98:1)
    top cells 8024 (flops 1397, buffers 2259, SLVT 6.4%), taps 1839, cell area 1262.8 um2
    slow: setup wns 114.6 ps, tns 0.0 ps; hold wns 26.2 ps, tns 0.0 ps
    fast: setup wns 232.6 ps, tns 0.0 ps; hold wns 8.1 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Aspect
     - Scan
     - Setup WNS at SS (ps)
     - Top cells
   * - brc-p9
     - 229.0 x 152.3
     - 1.50:1
     - none
     - +118.4
     - 7,731
   * - brc-p10
     - 264.7 x 133.7
     - 1.98:1
     - chains 10 and 11
     - +114.6
     - 8,024

The outline now meets the 2:1 of the requirements. The views are still
those of the partitions' placed databases, so clocks are ideal here and the
chains were not simulated.
