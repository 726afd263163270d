brc-c2 and brc-c3: the top's tree on the partitions' trees
===========================================================

The partitions' views were written from their clock tree databases, so each
partition clock pin now carries its insertion delay (max_clock_tree_path in
the view). The tree builder balances the top's registers against it: the
partition pins are reached early and the top's own registers late. With
-max_skew 30 and a slew aim of 60 ps, the tree builder reported a latency of
108.2 to 256.6 ps (skew 148.4 ps) on clk and 128.2 to 138.0 ps (skew 9.8 ps)
on ring_clk, with clock slew at the registers of 60 ps at most (the log lines
are in tools/logs/brc-c2.txt).

The first line is clk, whose 148 ps count the partition pins as registers.
Over the registers of all levels, with each partition's leaves taken as its
pin's arrival plus its view's shortest and longest clock tree path, the
new report (make clocks-brc) gives::

    top registers (831): 262.2 to 270.0 ps
    u_fe/clk       pin 114.5 ps (slew 21.5 ps), inside 108.1 to 157.2 ps, leaves 222.6 to 271.7 ps
    all levels: insertion 271.7 ps, skew 49.1 ps

Most of that skew is the front end's own (49 ps between its leaves).

In brc-c2 the flow still timed scan_en against clk with a zero input delay,
as the partitions' constraints do. After the tree the worst setup path was
scan_en into u_fe (+7.8 ps), and hold repair had strung up to 20 buffers
between scan_en and the SE pins. Sign-off never times scan_en: it is held
at 0 in the functional mode and at 1 in shift, and it only ever changes with
whole shift cycles to settle. In brc-c3 the flow's constraints leave
scan_en free but untimed (a false path from the port), so hold repair still
sees the shift paths.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_en in the flow
     - Setup WNS at SS after the tree (ps)
     - Hold WNS at FF (ps)
     - Hold buffers
     - Insertion, all levels (ps)
     - Skew, all levels (ps)
   * - brc-c2
     - timed, input delay 0
     - +7.8
     - +15.0
     - 417
     - 293.0
     - 72.9
   * - brc-c3
     - false path
     - +44.6
     - +15.0
     - 297
     - 271.7
     - 49.1

The worst paths of brc-c3 are inside the top, from the accumulator into
the lane address registers and through the configuration arithmetic. The
partitions' views came from their tree stage, not their routed one, so
these figures are checks of the scripts and not results.
