checks-1: the project's own checks on the final layouts
=======================================================

``make checks`` ran on the final views that the whole sign-off runs of
signoff-1 left in build/so (commit ae49c53). All thirteen checks pass::

    flat_timing              PASS  setup WNS 0.024 ns (func/SS, TNS 0.000), hold WNS 0.013 ns (func/FF, TNS 0.000)
    clock_tree               PASS  clk insertion 232 ps (limit 595), skew 28 ps (limit 100) over 9382 sinks
    utilization_brc_fe       PASS  utilization 54.2% (target 54%, held to 52 to 56%)
    utilization_brc_slice    PASS  utilization 54.5% (target 54%, held to 52 to 56%)
    channels_brc             PASS  widest channel 12.00 um between u_slice2 and u_slice3 (limit 12), narrowest 9.95 um
    slvt_share               PASS  SLVT 6.7% of 59779 cells over all levels (limit 28%)
    idle_power               PASS  idle standard-cell power 6.0% of full load (limit 15%), 2.409 against 40.072 mW at the slow corner
    xcheck_rtl               PASS  0 unknown values of ring_out_valid, sample_valid over 2000 core and 189 ring cycles after reset
    xcheck_synth             PASS  0 unknown values of ring_out_valid, sample_valid over 2000 core and 189 ring cycles after reset
    xcheck_final             PASS  0 unknown values of ring_out_valid, sample_valid over 2000 core and 189 ring cycles after reset
    scan_brc                 PASS  12 of 12 chains shift, 9928 of 9928 scan flops on them
    scan_brc_fe              PASS  2 of 2 chains shift, 1847 of 1847 scan flops on them
    scan_brc_slice           PASS  2 of 2 chains shift, 1671 of 1671 scan flops on them
    CHECKS PASS (0 of 13 failed)

On the earlier top, brc-f1, the channel check failed at 12.05 um, which led
to the channels being rounded down in brc-f2.

Flat timing takes the top's parasitics from the flow's final SPEF, because
the top's SPEF that sign-off writes leaves the partition pins out of each
net's connections, and read flat it left 208 nets into the partitions
without parasitics. The RTL run of the four-state check is optimistic (an
``if`` on an unknown condition takes its ``else`` branch), so the netlist
runs are the ones that count.
