slack-groups-long-1: every endpoint of the derivative at both grades
=====================================================================

``make slack-groups`` now takes the derivative (``SLACK_REVISION=long``). It
times every endpoint of ``brc_slice``, ``brc_fe_long`` and ``brc_long`` alone
and of the flat hierarchy, setup at SS and hold at FF in the functional
mode, as run fast-start-1 describes, on release 1.4's layouts in the
release build of run release-6::

    make -j 2 slack-groups SLACK_REVISION=long SLACK_BUILD=<release build> SLACK_PERIOD_PS=943 SLACK_SIGNOFF=<release build>/so
    make -j 2 slack-groups SLACK_REVISION=long SLACK_BUILD=<release build> SLACK_PERIOD_PS=889 SLACK_SIGNOFF=<release build>/so

Each took about 6 s and exited 0, and gave the same tables as on the
working build, whose layouts are the same. No endpoint fails at either
grade:

.. list-table:: Worst slack (ps), 0.943 / 0.889 ns
   :header-rows: 1

   * - Session
     - Setup at SS
     - Hold at FF
     - Endpoints
   * - ``brc_slice``
     - +24.65 / +13.65
     - +5.96
     - 3,681
   * - ``brc_fe_long``
     - +15.94 / +4.94
     - +8.68
     - 4,571
   * - ``brc_long``
     - +117.25 / +63.25
     - +5.84
     - 4,199
   * - flat hierarchy
     - +73.02 / +19.02
     - +8.39
     - 21,980

Output ports apart, every level reads sign-off's worst within 0.21 ps. The
worst figures of the front end and the top here are at their output ports:
the front end's window outputs give +4.94 ps at 0.889 ns against sign-off's
+20.29 ps there, and the top's +63.25 ps against +86.86 ps. Here the session counts the output budget
from the reference register's early clock arrival with reconvergence credit,
and sign-off from its late arrival without it, as traced in run
fast-start-1. The flat hierarchy has no endpoint at the partitions' pins, and
its +19.02 ps at 0.889 ns covers the window paths from register to register.

Not run: the shift mode and the TT corner.
