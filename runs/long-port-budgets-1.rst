long-port-budgets-1: the partitions' port budgets in the long-delay top
=======================================================================

The long-delay derivative reuses the base front end's port budgets in
``brc_fe_long`` and the released slice's budgets as they are. Both were set
from the base top's arrivals (run port-budgets-3). The derivative's top is a
layout of its own, 270.00 x 131.22 um against the base's 270.00 x
135.81 um, with the front end (115.824 x 36.180 um) placed at (4.32, 47.52)
um and the upper slices at y = 90.99 um. We measured what ``brc_long``
delivers at every input pin of ``u_fe`` and ``u_slice0`` to ``u_slice3``
and set it against those budgets, with the guard of 15 ps that the budgets
were set with. No budget or flow setting was changed.

How it was measured
-------------------

``make port-arrivals`` now takes ``ARRIVALS_TOP=brc_long``. That runs the
same three sessions per mode and corner as for the base (run
port-budgets-1), on ``brc_long``, ``brc_fe_long`` and ``brc_slice`` with
``constraints/brc_long_*.sdc``, ``constraints/brc_fe_long_*.sdc``, the views
in ``flow/brc_long/views/final`` and the top's final SPEF from
``flow/brc_long/results/asap7/brc_long/base``. The base's commands under
``make -n port-arrivals`` (``ARRIVALS_TOP`` unset, ``brc_b``, ``brc_c``)
are byte for byte those before the change, and a run on release 1.3's
build gave the same four result files as the previous script.

The layout is the derivative's first pass: ``brc_fe_long`` of run
long-pass-1-fe and ``brc_long`` on its frozen outline (final DEFs
``e40b3669...`` and ``ce8ba0d5...`` by sha256). The sign-off netlists and
SPEF of the three levels, the top's final SPEF and its views were copied
into a build folder of their own, and the run was::

    make port-arrivals ARRIVALS_TOP=brc_long ARRIVALS_BUILD=<copy> ARRIVALS_OUT=<copy>/arrivals

It took 23 s on 4 threads and timed 971 pins in func and 976 in shift at
FF, TT and SS, with ``CORE_PERIOD_PS`` at the layout's 889 ps. A second run
gave identical files. The top's input delays do not follow the period, so
the arrivals hold at both grades, and only the maximum budgets of 80% of the
period differ (711 ps at 0.889 ns, 754 ps at 0.943 ns).

The script was also seen to stop on bad input: with the base's level names
on the derivative's files (``no netlist or SPEF for brc``), with
``--front-end brc_fe`` (``no netlist or SPEF for brc_fe``), with the front
end and the slice given the same level, with a ``--blocks`` entry naming
neither level, and with a missing netlist.

Earliest arrivals
-----------------

Earliest arrival of each group over every pin and instance, in ps, in func
(``scan_en`` in shift). The margin is the FF figure less the minimum, and
the last column is the same figure on the base top of release 1.3, measured
with the same command.

.. list-table::
   :header-rows: 1

   * - Group
     - Minimum
     - FF
     - TT
     - SS
     - Margin
     - Base top, FF
   * - front end band inputs
     - 0
     - 5.8
     - 7.7
     - 9.3
     - 5.8
     - 7.9
   * - front end ``rst_n``, ``accept``, ``cfg_*``
     - 24
     - 32.6
     - 42.6
     - 57.5
     - 8.6
     - 41.8
   * - front end ``scan_in``
     - 0
     - 29.3
     - 39.5
     - 56.2
     - 29.3
     - 27.0
   * - front end ``scan_en``
     - 0
     - 24.1
     - 29.1
     - 37.0
     - 24.1
     - 28.8
   * - slice windows
     - 14
     - 20.2
     - 26.2
     - 37.3
     - 6.2
     - 28.8
   * - slice lane addresses
     - 11
     - 31.6
     - 44.5
     - 64.7
     - 20.6
     - 28.3
   * - slice ``rst_n``
     - 10
     - 28.4
     - 37.9
     - 52.2
     - 18.4
     - 32.1
   * - slice ``scan_in``
     - 0
     - 47.1
     - 64.3
     - 93.0
     - 47.1
     - 29.9
   * - slice write bus, against the SRAM write clock
     - 0
     - 14.6
     - 21.4
     - 30.7
     - 14.6
     - 16.8
   * - slice ``scan_en``
     - 0
     - 75.0
     - 91.3
     - 120.1
     - 75.0
     - 59.9

Every group arrives no earlier than its minimum, so each partition's own
hold check still covers its pins. Four groups hold less than the guard: the
front end's band inputs (5.8 ps, earliest at ``band_b_data[46]``), its
control inputs (8.6 ps, ``cfg_addr[3]``), the slice windows (6.2 ps,
``u_slice2/win_a[25]``) and the slice write bus (14.6 ps,
``u_slice1/coef_wen[1]``). Against the base top, the windows came 8.6 ps
earlier and the control inputs 9.2 ps earlier, and the earliest window pin
is now on ``u_slice2`` where it was on ``u_slice0``. The lane addresses and
the slice's scan inputs came later.

Latest arrivals
---------------

Latest arrival of each group in func, in ps, against the maximum at the
fast grade.

.. list-table::
   :header-rows: 1

   * - Group
     - Maximum
     - FF
     - TT
     - SS
     - Margin
   * - front end band inputs
     - 407
     - 358.6
     - 368.4
     - 385.1
     - 21.9
   * - front end ``rst_n``, ``accept``, ``cfg_*``
     - 711
     - 139.6
     - 184.3
     - 264.5
     - 446.5
   * - front end ``scan_in``
     - 711
     - 521.6
     - 538.0
     - 566.0
     - 145.0
   * - slice windows
     - 711
     - 195.1
     - 249.2
     - 345.7
     - 365.3
   * - slice lane addresses
     - 711
     - 163.2
     - 216.7
     - 309.5
     - 401.5
   * - slice ``rst_n``
     - 711
     - 62.8
     - 87.6
     - 130.6
     - 580.4
   * - slice ``scan_in``
     - 711
     - 570.4
     - 604.9
     - 665.7
     - 45.3
   * - slice write bus, against the SRAM write clock
     - 8000
     - 229.8
     - 311.3
     - 456.3
     - 7543.7

In shift the scan inputs and scan enables arrive by 4.29 ns at the latest,
against 8 ns. The band inputs' maximum keeps 21.9 ps, more than the guard.
The longer routes of the derivative show on this side: at SS the control
inputs arrive 93 ps later than in the base top, the windows 72 ps and the
write bus 86 ps, all well inside their budgets.

What would move
---------------

The front end's budgets can move, since ``brc_fe_long`` is signed off on
its own. To hold the guard, the control inputs' minimum would go from 24 to
17 ps (floor of 32.6 less 15) and the band inputs' minimum from 0 to
-10 ps. The band minimum stayed at 0 in the base with 6.6 ps of margin
(run port-budgets-3), and the derivative's 5.8 ps is close to that. The
band maximum of 407 ps and every other front-end budget can stay. A lower
minimum makes the front end's own hold check harder, and its sign-off would
have to run again on the changed constraints. Its hold slack was +8.4 ps
(run long-pass-1-fe).

The slice's budgets cannot move, because the slice is reused as signed off.
Its windows keep 6.2 ps and its write bus 14.6 ps over their minimums,
short of the guard by 8.8 and 0.4 ps. Any more margin there has to come
from the top's layout, for example from hold buffers of the top on the
window nets into ``u_slice2`` and on ``coef_wen`` into ``u_slice1``. The
top's layout already holds 18 hold buffers in front of window pins
(``u_slice0/win_a[19]`` and 17 on ``u_slice2``), and ``win_a[25]`` is not
behind one of them. Nothing was changed in the top for this run.

Not measured
------------

- The partitions' outputs (the front end's windows and scan outputs, and
  the slices' outputs) against their output budgets. The script times input
  pins only.
- The flat hold and setup slack of ``brc_long`` at these pins. The method's
  figure was checked against the exact slack on the base only (run
  port-budgets-1).
- A second layout sample. The figures come from one first-pass layout, and
  no layout was rebuilt with moved budgets.
- The front end's sign-off with a control minimum of 17 ps or a band
  minimum of -10 ps.
- The top's own sign-off runs. They were not part of this run.
