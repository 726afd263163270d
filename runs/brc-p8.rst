brc-p8: the top on the re-shaped partitions
===========================================

The partitions were placed again with their SRAMs upright in pairs
(brc_slice-p6), which made the slice 107.4 x 46.4 um and the front end
104.9 x 36.7 um. The top's scripts take the outlines from the partitions'
LEFs, so the same flow rebuilt the floorplan around them with no change of
its own::

    die 228.960 x 152.280 um (1.50:1)
    u_fe      R0     4.320   57.792 to  109.200   94.512 (104.880 x 36.720 um)
    u_slice0  R0     1.104  104.760 to  108.480  151.200 (107.376 x 46.440 um)
    u_slice3  MX   120.528    1.080 to  227.904   47.520 (107.376 x 46.440 um)
    channels: north 10.248, south 10.272, between slices 12.048 and 12.048 um
    top cells 7639 (flops 1397, buffers 1876, SLVT 8.2%), taps 1968, cell area 1179.2 um2
    slow: setup wns 96.2 ps, tns 0.0 ps; hold wns 25.2 ps, tns 0.0 ps
    fast: setup wns 241.8 ps, tns 0.0 ps; hold wns 6.5 ps, tns 0.0 ps
    slow setup slack: windows 555.2 ps, lane addresses 633.9 ps, slice outputs 590.1 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Aspect
     - Setup WNS at SS (ps)
     - Top buffers
     - Window arrival (ps)
     - Lane address arrival (ps)
   * - brc-p7
     - 318.4 x 115.3
     - 2.76:1
     - +126.3
     - 2,512
     - 378
     - 281
   * - brc-p8
     - 229.0 x 152.3
     - 1.50:1
     - +96.2
     - 1,876
     - 289
     - 224

The shorter die cuts the buses' wires, so the top needs 640 fewer buffers
and the window and lane address paths arrive 60 to 90 ps earlier. The worst
path is still the configuration arithmetic into loop_step_wrap, inside the
top. The outline is now 1.5:1 against the 2:1 of the requirements, and the
front end (104.9 um) still does not reach under u_slice1 and u_slice3, whose
windows run up to 75 um along the channel (x 88 to 163 um).

Clocks are ideal and the views carry no clock tree, so hold, skew and the
partitions' insertion delay are not judged. The top's registers are not yet
scan flops, and routing was not run.
