brc-c1: the top's tree needs treed partition views
==================================================

We built the top's clock tree once on brc-p3 to try the clock scripts, with
the partitions' views still taken from their placed databases. The tree from
clk through the six root gates came out balanced (skew 10.6 ps, latency 548.6
to 559.2 ps) but useless, with a slew of 1144.7 ps at the partition pins (the
tree builder's line is in tools/logs/brc-c1.txt). The slew report read::

    u_fe/clk                              320.00 1144.69 -824.69 (VIOLATED)
    u_slice0/clk                          320.00 1018.93 -698.93 (VIOLATED)

Without a tree inside the partitions, each partition clock pin carries the
input capacitance of all its flops (0.75 to 0.98 pF on u_fe/clk), and no
insertion delay to balance against. The top's tree can only be judged on
views written from the partitions' own trees, so the views now follow the
partitions' stage (PARTITION_STAGE=cts or later) before the top's tree is
built. No figure of this run counts.
