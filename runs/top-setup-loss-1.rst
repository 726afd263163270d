top-setup-loss-1: where the top's setup went between the tree fix and the slice budgets
==========================================================================================

On the way to release 1.2 the top lost 58 ps of setup at 0.889 ns and
stepping B's cone 39 ps, when the top's new grid (commit f97bb44, run
grid-1) and the slice rebuilt with its new minimum input budgets (commit
b05050a, run port-budgets-3) went in together (run fast-closure-1, step 3).
We rebuilt both ends from an empty build, commit 1f4d69c (the tree fix and
the patch) and commit b05050a (grid and slice budgets as well), and two
scratch variants of b05050a: one with the grid files of 1f4d69c
(``flow/brc/pdn.tcl`` and ``pdn_check.tcl``), and one with the slice's and
front end's functional SDCs and the slice's port limits of 1f4d69c. Every
build ran ``make layout``, and each top was timed by sign-off at the fast
grade (``--only slack``, SS for setup, all corners for hold).

The builds repeat exactly. Both ends reproduce the figures of fast-closure-1
to 0.1 ps, the front end's final DEF is the same in every build and the
slice's in every build with the same budgets, and the top laid out again
with 4 threads in place of 2 gives the same placed database. So every
difference below comes from the inputs.

Cause
-----

The grid plays no part. With the old slice views and the new grid, the top
places as it did after the tree fix (its cells move 0.30 um on average, the
lane-step cells 0.29 um) and signs off at +120.4 ps. With the new views and
the old grid it signs off at +50.1 ps, as the release layout does.

The slice's new views move the top. The lower minimums give the slice more
hold delay behind its inputs, and its views now ask 24 to 37 ps more setup
at every ``lane_addr1`` pin and up to 40 ps more at some ``win_b`` pins. The
top's timing-driven global placement follows them. The cells that both
builds name alike move by 1.2 um at the median, and the 298 cells that feed
the lane step registers (``lane_step_3``, ``_5``, ``_6`` and ``_7``) by 6.3
um on average. They stay in the same region east of the front end, but
spread wider: their mean distance from their centroid grows from 8.4 to 11.6
um. The timing as placed hardly changes, though. With ideal clocks the worst
lane step path has +87.4 ps after the tree fix and +85.5 ps after the slice
budgets. Global routing has no overflow in any build, and M2 to M4 stay
between 8 and 17% used, so congestion plays no part either.

The loss appears in the repair after the clock tree. That repair resizes
cells on paths that met as well, trading their slack for area, and where it
stops depends on the timing that it starts from. After the tree, before
repair, the worst path is a scan input into ``u_slice0`` in every build, at
+57.1 and +58.6 ps with the old slice views and at +37.6 and +40.2 ps with
the new (new and old grid). From +57.1 ps the repair ended at +108.2 ps
after resizing 3,377 cells (879 of them to another threshold voltage). From
+37.6 ps it ended at +44.1 ps with 1,884 cells resized, 1,050 of them down,
and it left the lane step adders with LVT cells. The worst path into
``lane_step_5`` at each stage, in the flow's timing at SS (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - tree fix and patch
     - grid and slice budgets
   * - placed, ideal clocks
     - +87.4
     - +85.5
   * - clock tree and its repair
     - +112.4
     - +48.1
   * - global routing
     - +114.7
     - +37.7
   * - final
     - +122.0
     - +42.2

The path is the same in both, ``u_config.inc[2]`` through the adder of
``lane_step_5`` into ``lane_step_5[25]``, and so are its clocks: the launch
arrives at 254.6 and 250.8 ps after the tree and the capture 36.8 and 34.9
ps earlier. Its data delay went from 750.6 ps as placed to 727.5 ps after
the tree's repair in the first build, and from 752.5 to 791.8 ps in the
second, where the OR2, five of the full adders, the last inverter and the
XNOR2 came back from SLVT to LVT, the buffers between the adders went from
x3 to x2 and two stages were rebuilt from LVT gates. The launching register
went back to LVT in both builds. Sign-off reads the same path at +50.7 ps on
the release layout.

Stepping B's cone
-----------------

Stepping B's ECO locks every base cell, so its cone takes the base's lane
adders as they are. Those paths, into the lane address registers, had +112.4
ps in the base's final timing after the tree fix and +59.5 ps after the
slice budgets, by the same repair. The ECO's report on the two builds::

    after edit   slow: setup 37.7 ps (tns 0.0), hold 25.4 ps (tns 0.0)
    after repair slow: setup 39.3 ps (tns 0.0), hold 25.4 ps (tns 0.0)

    after edit   slow: setup -16.7 ps (tns -23.5), hold 19.9 ps (tns 0.0)
    after repair slow: setup 3.4 ps (tns 0.0), hold 20.6 ps (tns 0.0)

With the old views and the new grid, the base's cone had +122.7 ps and the
edit +49.3 ps, yet the repair ended at +10.2 ps and sign-off at +25.0 ps.
There the ECO's repair of slew and long wires (seven cells resized, five
buffers) took the cone from +49.3 to +0.6 ps before its setup repair, which
found nothing to mend. The rows around the locked cells were too full to
place those changes where they were asked for. Which of them cost the time
was not traced. A trial that kept the ECO's setup repair to the cells of
failing paths gave the same +18.0 ps as the release layout.

Results
-------

Sign-off ``--only slack`` at 0.889 ns, ps, and the flow's figures. Flat
timing is ``make checks-flat-timing CHECK_GRADE=fast`` on the partitions'
own ``--only slack`` runs.

.. list-table::
   :header-rows: 1

   * - Run
     - brc_fast setup / hold
     - brc_b_fast setup / hold
     - worst end of brc_fast
     - start and end of the tree's repair
     - flat setup, base / B
   * - tree fix and patch (1f4d69c)
     - +108.4 / +8.1
     - +56.7 / +7.1
     - ``scan_in[3]`` to ``u_slice0``
     - +57.1, +108.2
     - +24 / +24
   * - grid and slice budgets (b05050a)
     - +50.7 / +9.2
     - +18.0 / +6.7
     - ``lane_step_5[25]``
     - +37.6, +44.1
     - +24 / +3
   * - b05050a, old grid
     - +50.1 / +7.0
     - +21.8 / +7.0
     - ``lane_step_5[25]``
     - +40.2, +41.0
     - not run
   * - b05050a, old slice budgets
     - +120.4 / +8.5
     - +25.0 / +8.5
     - ``lane_step_5[25]``
     - +58.6, +98.0
     - not run
   * - b05050a, tree's repair on failing paths only
     - +54.7 / +7.5
     - +56.7 / +7.5
     - ``scan_in[3]`` to ``u_slice0``
     - +37.6, +38.7
     - +24 / +24
   * - 1f4d69c, tree's repair on failing paths only
     - +93.8 / +8.3
     - +43.7 / +7.2
     - ``u_sequencer.acc[27]``
     - +57.1, +57.1
     - not run
   * - b05050a, ECO's setup repair on failing paths only
     - +50.7 / +9.2
     - +18.0 / +6.7
     - ``lane_step_5[25]``
     - +37.6, +44.1
     - not run

Where B's flat figure is +24 ps, the worst flat end lies in the front end's
multipliers and B's cone has more. The flat check passes hold at +8 ps in
every run made (+7 ps for B with the restricted repair).

Sign-off's lines for the two ends::

    figures: period_ns=0.889 setup_slack_ns=0.10835 hold_slack_ns=0.00812
    figures: period_ns=0.889 setup_slack_ns=0.050707 hold_slack_ns=0.00919

A cheaper base
--------------

No placement setting or keep-out answers this, since the time is lost in the
repair after the tree and not in placement. The one lever we tried is the
repair after the tree. Limited to the cells of failing paths (an option of
the place-and-route program's repair, set through ``tools/``), it leaves the
lane step adders as placement sized them. On the release layout that gave
the top +54.7 ps (+4.0) and stepping B's cone +56.7 ps in sign-off (+38.7),
and flat B +24 ps in place of +3. The top's worst end then becomes a scan
input into ``u_slice0``, whose buffer chain the full repair had mended, and
the top's SLVT cells rise from 3.9% to 7.8% of its cells by our count (not
the project's SLVT check). On the layout of the tree fix the same setting
lost 14.6 ps at the top and 13.0 ps in B's cone. The setting is therefore no
fix of its own, but on a base built from the release layout it is worth one
trial beside the standard repair, and the base that leaves B's cone the
larger reserve should be kept.

Not checked
-----------

Only ``--only slack`` runs were made, on the tops at the fast grade and on
the partitions for the flat check, so electrical, clocks, power, drop and
the project's other checks have no figure here. The base grade was not
timed. The two scratch variants were not timed flat. Placement pictures of
the placed tops with the lane step cells marked were drawn and looked at,
and they show the spread given above; they are not kept. The spare cells of
release 1.3 are in none of these builds, and their base will move these
figures again.
