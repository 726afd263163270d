checks-long-1: the project's checks for the long-delay derivative
=================================================================

The project's checks now take the derivative as a fourth revision
(``make checks-long``, ``make checks-long-fast``). Its top and front end
have module names of their own (``brc_long``, ``brc_fe_long``), so the
checks that named ``brc`` or ``brc_fe`` take the level's names from the
revision, and the X check's bench is written at run time with the top that
it is given. The derivative's layouts did not exist yet, so the checks were
tried three ways.

The base's commands first. ``make -n`` of ``checks``, ``checks-b``,
``checks-c``, each at both grades, and ``checks CHECK_STAGE=placed`` gives
the same words before and after the change. The only difference is a
doubled space where an argument of the derivative is left empty, so each
program gets the same arguments. ``checks-spares-selftest``,
``check-metal-only`` and ``utilization-final`` give the same text byte for
byte. ``make checks`` on release 1.3's layouts then passes with release-5's
figures:

.. code-block:: text

    flat_timing              PASS  setup WNS 0.078 ns (func/SS, TNS 0.000), hold WNS 0.008 ns (func/FF, TNS 0.000)
    clock_tree               PASS  clk insertion 230 ps (limit 595), skew 45 ps (limit 100) over 9397 sinks
    idle_power               PASS  idle standard-cell power 5.7% of full load (limit 15%), 2.227 against 39.230 mW at the slow corner
    spare_inventory          PASS  16 groups, 224 spare cells, 208 free, 0 used; loop group 0.99 um from the loop's centre
    CHECKS PASS (0 of 14 failed)

The three X checks give the same figures with the bench written at run time
as with the bench file read directly (737 cycles of ``sample_valid`` high,
27 of ``ring_out_valid``), and the written bench is identical to the file.

Second, the plumbing of the derivative was run on a scratch tree in the
working build, which holds the base's release results under the
derivative's names: ``brc`` renamed ``brc_long`` and ``brc_fe`` renamed
``brc_fe_long`` in the netlists, DEFs, the front end's LEF, the RTL, the
testbench and the constraints, at the paths that ``CHECK_REVISION=long``
reads. Every check passed with the base's figures at both grades:

.. list-table::
   :header-rows: 1

   * - Check
     - ``checks-long``
     - ``checks-long-fast``
   * - flat setup / hold
     - +78 / +8 ps
     - +24 / +8 ps
   * - insertion / skew
     - 230 / 45 ps
     - 230 / 45 ps
   * - utilization of ``brc_fe_long``
     - 53.6%
     - 53.6%
   * - widest channel
     - 11.95 um
     - 11.95 um
   * - SLVT
     - 9.6%
     - 9.6%
   * - idle power
     - 5.7%
     - 5.5%
   * - X checks, scan (12, 2 and 2 chains), spares (16 groups)
     - pass
     - pass

Third, the checks must fail where the derivative is missing. With no file
of the derivative in the build, ``make checks-long`` ends with ``CHECKS FAIL
(13 of 13 failed)``, each check with "could not run" and the file it lacks.
The X check also failed as it must on a wrong top: given ``--top brc``
against RTL whose top is ``brc_long``, it could not run ("no module brc"),
and given a top file that names ``brc`` with sources that hold only
``brc_long``, its bench did not elaborate and the check failed.

Not run or not covered: the placed stage of the derivative
(``CHECK_STAGE=placed``), which needs its placed databases; pin sides, which
the flow's floorplan check holds in CI and not these checks (that check has
no macro edge for ``brc_fe_long`` yet); and static drop, whose shares are
sign-off's limits of each level (2.2% at the top, 0.8% in each partition),
with no check of the project's own. The spare check reads the partitions'
LEF views from ``build/flow/brc_long/views/final``, where the derivative's
top flow must leave them.
