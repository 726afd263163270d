hold-correlation-3: sign-off's shared gate inputs in the correlation sessions
==============================================================================

Run hold-correlation-2 left ``make hold-correlation`` exiting with an error,
because one session read sign-off's worst hold more than 0.5 ps off. We
measured again on release 1.2's layouts as ``make layout`` rebuilds them
for release 1.3 (partitions byte for byte the same, and release 1.2's top).
Sign-off's views came from runs of the base configurations in the build's
``so/`` folder, each ``--only slack -j 2``: brc_slice in 48 s, brc_fe in
66 s and brc in 80 s, all passing. Then ``make -j 2 hold-correlation`` ran
its 42 sessions in 30 s.

Cause
-----

On these layouts the slice's func SS session is within the bound. It reads
+7.62 ps against sign-off's +7.56 ps, both at ``window_a[19]`` from
``win_a[19]`` through one HB1xp67 input buffer. The 0.57 ps of run
hold-correlation-2 was measured on the step 2 layouts of run
fast-closure-1, which are not kept, so it was not traced.

The session that failed here is the top's, func TT::

    brc func TT: worst hold +15.15 ps here, +16.08 ps in sign-off, OFF by more than 0.5 ps

Our worst endpoint was ``u_ring_node.coef_high[30]$_DFFE_PP_/D``, from
``ring_in_data[30]``, at +15.15 ps. Sign-off's own table gives that endpoint
+22.60 ps, and its worst, ``ring_out_data[32]`` from ``ring_in_data[32]``,
+16.08 ps. The path ends in ``_09158_`` (AO32x1), whose A2 and A3 are both
on ``net158``. Our session's path, in ps::

     94.18   u_ring_node.coef_wdata[17]$_DFFE_PP_/CLK   reference of the input delay
    108.54 v hold3156/Y (BUFx2_ASAP7_75t_L)
    124.47 v input160/Y (BUFx3_ASAP7_75t_L)
    139.65 v _09158_/Y (AO32x1_ASAP7_75t_L)           A2 and A3 both from input160
    124.55   data required time, slack 15.15

The place-and-route program times two inputs that carry one signal as switching together, while sign-off's
OpenROAD times them one by one (run fast-start-1). The slack grouping
already reads sign-off's layout with sign-off's treatment, but the
correlation's sessions did not, so they compared unlike readings. With that
one setting changed, the session reads the endpoint at +22.83 ps, so the
parasitics, derates and clock latencies were not the cause. In shift
mode sign-off's worst is the scan enable (+15.22 ps), and our +15.15 ps at
the same ring endpoint lay within the bound by chance.

Fix
---

The sessions on sign-off's layout now take the same timer settings as the
slack grouping. The flow's sessions keep the program's default, which is
what the flow's repair sees, and so do the flat sessions, which load the
hierarchy as the flat check does. The flat hierarchy was compared with the
partitions' sign-off tables, so that comparison would have mixed the two
readings (the front end's FF read -8.01 ps there with the new tables). Each
partition is therefore also timed alone on sign-off's layout with the
default, in 12 more sessions (``alone/``), and the flat hierarchy is
compared with those.

.. list-table:: Worst hold here against sign-off's, ps
   :header-rows: 1

   * - Session
     - Sign-off
     - Before
     - After
   * - brc func TT
     - +16.08
     - +15.15 (off 0.93)
     - +16.16
   * - brc shift TT
     - +15.22
     - +15.15
     - +15.31
   * - brc func and shift FF
     - +9.19
     - +8.83
     - +8.83
   * - brc_slice func and shift SS
     - +7.56
     - +7.62
     - +7.62

No other session moved. Every one of the 18 is now within 0.36 ps of
sign-off's figure (brc at FF the farthest), and ``make -j 2
hold-correlation`` exits 0 after its 54 sessions. The worst differences by
level and corner are the same as before the fix, since the endpoints that
moved read better in sign-off: sign-off against the flow at worst -2.67 to
-3.05 ps (slice), -3.65 to -4.18 ps (front end) and -4.53 to -7.23 ps
(top), and the flat hierarchy against each level alone 0.01 ps at most. The
0.5 ps bound is unchanged, and the failing run above is the check seen to
fail on unlike inputs.

Not run
-------

The fast configurations were not run, since hold does not depend on the
period. The top's figures are those of release 1.2's top, which this release
lays out again with spare cells, so the correlation must run again on the
new top. The hold margins (8.5, 10 and 7 ps) were not changed. At FF, the corner
that sets them, sign-off reads at most 2.67 ps (slice) and 3.65 ps (front
end) below the flow, within the margins less 3 ps. The top's worst
difference at FF, -4.94 ps, lies at a scan input of the ring node
(``coef_wen[8]``) with +28.29 ps in sign-off. By the rule of release 1.1 it
would ask for 8 ps at the top, against its 7 ps, while sign-off's worst hold
at the top's FF is +9.19 ps. This is left for the top's new layout, where
the correlation runs again.

Release 1.3's top
-----------------

On release 1.3's layouts, with the spare cells in the top (the partition and
base top runs of run signoff-2), ``make -j 2 hold-correlation`` exits 0 in
34 s: all 18 figures lie within 0.09 ps of sign-off's. The top's worst hold
at FF reads +7.92 ps in sign-off, above its 7 ps margin, so the top's margin
stays as it is.
