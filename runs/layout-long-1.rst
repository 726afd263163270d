layout-long-1: the derivative in make layout and make signoff
=============================================================

``make layout`` is now ``layout-base``, the base and its two steppings as
before, then ``layout-long``, which takes ``brc_fe_long`` and then
``brc_long`` to their final stage. ``make signoff`` builds the base's
layouts first and the derivative's inside its recipe, so that a failed
derivative is listed and the base's sign-off still runs. The derivative's
four runs go in two batches of their own at 6 cores each, after the base's
partitions and after the base's tops, so no batch holds more than 12 cores
or four top runs. Its checks (``check-place-brc_fe_long``,
``check-brc_fe_long``, ``checks-long``, ``checks-long-fast``) follow the
base's. The last lines list, for release 1.3 and release 1.4, what passed
and what did not.

We ran ``make layout-long PNR_THREADS=2 TOP_THREADS=2 SYNTH_THREADS=2`` on
a working tree that holds the derivative's RTL, model, testbench,
constraints, layout scripts and sign-off configurations beside this change,
in an empty build. Only the released slice's views and GDS were copied in
from release 1.3's build, where ``layout-base`` would have left them. Both
levels reached their final stage in 1 min 41 s:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Pins against the base
   * - ``brc_fe_long``
     - 115.82 x 36.18 um
     - 20 east pins out of order (run pin-sides-1)
   * - ``brc_long``
     - 270.00 x 136.62 um
     - pass, 340 pins

A sign-off run of ``brc_fe_long`` on that layout at ``-j 2`` took 14 min
36 s and passed every check but ``record``:

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for brc_fe_long: run once with --record, and commit it
    SIGNOFF FAIL brc_fe_long (not signed off): 26 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Its setup slack was 40 ps and its hold slack 8 ps at 0.943 ns.

After the top's outline was frozen, ``make layout-long`` with the same
thread counts ran again on the main line with this change, in a build that
held only the copied slice views and GDS and the base's reference DEFs. It
took 2 min 10 s, and ``brc_long`` came out at 270.00 x 131.22 um, with its
pins passing.

``make -n signoff`` and ``make -n layout`` wrote nothing in the build. A
line that calls make runs under ``make -n`` too, so such lines now list a
failure only outside ``make -n``. The batches and the final lines were
tried with a stand-in for the sign-off command that failed ``brc_c`` and
``brc_long_fast``, with ``layout-long`` and ``checks-long`` marked as
failed:

.. code-block:: text

    release 1.3 not signed off: brc_c
    release 1.4 signed off: brc_fe_long brc_fe_long_fast brc_long check-place-brc_fe_long check-brc_fe_long checks-long-fast
    release 1.4 not signed off: brc_long_fast checks-long
    release 1.4 layout failed: make layout-long

``--release`` went to the base's runs alone and ``LONG_SIGNOFF_OPTIONS`` to
the derivative's, and the target failed. The base's runs keep their cores
and batches, and ``make -n`` gives the base's run commands as before.

Not run: a whole ``make signoff``, which takes over an hour at 12 cores; the
sign-off runs of ``brc_fe_long_fast``, ``brc_long`` and ``brc_long_fast``;
``checks-long`` on the derivative's runs; and ``layout-base`` from an empty
build.
