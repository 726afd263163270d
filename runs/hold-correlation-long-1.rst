hold-correlation-long-1: the derivative's hold slack in the flow, sign-off and flat
=====================================================================================

``make hold-correlation`` now takes the derivative (``CORRELATION_REVISION=long``:
``brc_long`` with ``brc_fe_long`` and the released slice) and either grade's
sign-off runs (``CORRELATION_PERIOD_PS``). We ran it on release 1.4's layouts,
first in the working build and then in the release build of run release-6,
after its whole sign-off::

    make -j 2 hold-correlation CORRELATION_REVISION=long CORRELATION_PERIOD_PS=943 CORRELATION_BUILD=<release build>
    make -j 2 hold-correlation CORRELATION_REVISION=long CORRELATION_PERIOD_PS=889 CORRELATION_BUILD=<release build>

Each took about 33 s on 2 make jobs and exited 0. The two grades give the
same table, because hold does not follow the period, and the release build
gives the working build's table byte for byte, since their layouts are the
same.

Every session reads its level's worst hold within 0.5 ps of sign-off's:

.. list-table:: Worst hold at FF, func (ps)
   :header-rows: 1

   * - Level
     - Here
     - Sign-off
     - Flow's layout
   * - ``brc_slice``
     - +5.96
     - +6.04
     - +5.93
   * - ``brc_fe_long``
     - +8.68
     - +8.67
     - +6.56
   * - ``brc_long``
     - +5.84
     - +5.77
     - +6.59

The worst differences at FF, endpoints launched at a top port left out,
are -2.67 ps (slice), -3.73 ps (front end) and -2.82 ps (top) between
sign-off's layout and the flow's. By the margin rule of run
hold-correlation-2 (the worst difference plus 3 ps) each level's hold
margin covers it: 5.7 ps against the slice's 8.5 ps, 6.7 ps against the front
end's 10 ps and 5.8 ps against the top's 7 ps. Flat against alone, the
partitions read within 0.02 ps. The top reads -6.94 ps flat at its 18
output ports, the reference effect of run hold-correlation-2: alone, the
output delays count from the top's own registers' mean clock arrival, and
flat from the ideal edge. The flat hold check of the same build gives
+8.39 ps at FF (run slack-groups-long-1).

The top's worst hold was +8.9 ps at the first pass (run long-pass-1) and is
+5.8 ps in sign-off now, after the partitions' guard put 438 more hold
buffers in the top (run long-port-budgets-2).

Not read: the shift mode's tables beyond their worst figures, which equal
the functional mode's.
