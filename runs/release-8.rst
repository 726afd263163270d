release-8: release 1.5, fourteen configurations signed off, one project check failing
======================================================================================

Release 1.5 repairs the core-reset crossing in the three revisions and the
long-delay derivative and lays their tops out again (runs
reset-crossing-layouts-1 and signoff-4). ``make signoff
SIGNOFF_OPTIONS=--release LONG_SIGNOFF_OPTIONS=--release`` ran in a fresh
clone of commit eb39df9 with an empty build folder and the lock beside it,
from 20:29 to 22:14 (105 minutes), and exited 2. ``.ci/run`` ran beside it
from another clean clone of the same commit with an empty HOME and passed
in 1167 s (run ci-11). Every final DEF equals the working build's byte for
byte, and ``make check-release-layouts`` held the slice, the front end and
the derivative's front end to their released hashes.

The sign-off command's verdicts::

    SIGNOFF PASS brc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_fe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS brc_b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_c: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS brc_fe_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS brc_long: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (and the same seven with _fast, with the same counts)

Every run carried ``--release``, and its lock and record checks passed. The
run ended::

    the three revisions not signed off: checks-c checks-c-fast

and every other configuration and check of both designs was listed as
signed off. The one failing item of both checks is the spare inventory::

    spare_inventory FAIL: 16 groups, 224 spare cells, 205 free, 3 used; loop group 0.43 um from
      the loop's centre; 1 misses, first: spare_14_ao22_0/Y: 15.3 um from the nearest pin of eco_net_2

Stepping C's change script picks the spare AND nearest to the centre of its
two input pins, and its output takes over the boundary flag's old net, whose
other pin on this layout lies 15.3 um away, against the 10 um that the
inventory allows a used spare. Two choices were tried in the working build
after the run, each laid out and checked, and dropped:

.. list-table::
   :header-rows: 1

   * - AND chosen
     - Spare
     - Spare inventory
   * - nearest to the centre of its inputs (released script)
     - ``spare_14_ao22_0``, 3.5 um from the centre
     - fails, Y 15.3 um from ``eco_net_2``
   * - nearest to the centre of its inputs and the output's loads
     - ``spare_14_ao22_0``, 7.0 um from the centre
     - fails, the same
   * - smallest distance to the farthest of its three nets
     - ``spare_14_ao22_0``, 15.4 um from the farthest net
     - fails, the same
   * - as released, with a spare buffer between the AND and the loads,
       chosen the same way
     - ``spare_14_buf_0``, 14.5 um from the farthest of its two nets
     - not run, since the choice already misses 10 um

No spare AND of the die lies within 10 um of all three nets on this
layout, and no spare buffer within 10 um of both the AND and a load. Meeting
the rule would need a chain of spares or a stepping B whose boundary flag
stands nearer its load. After these three attempts the released script is
unchanged, and the item stays open with its best figure of 15.3 um.

Project checks, base grade and fast grade:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Stepping B
     - Stepping C
     - Derivative
   * - flat setup at SS, 0.943 / 0.889 ns
     - +78 / +24 ps
     - +57 / +3 ps
     - +57 / +3 ps
     - +73 / +19 ps
   * - flat hold at FF
     - +8 ps
     - +8 ps
     - +8 ps
     - +7 ps
   * - idle power, 0.943 / 0.889 ns
     - 5.8% / 5.6%
     - 5.8% / 5.6%
     - 5.8% / 5.6%
     - 6.4% / 6.2%
   * - clock insertion and skew at SS
     - 223 and 38 ps
     - 224 and 38 ps
     - 224 and 38 ps
     - 234 and 40 ps
   * - spare inventory
     - pass
     - pass
     - fail (above)
     - pass

``make`` then wrote the hand-off views of every revision and of the
derivative from the same build in 2 min 45 s and exited 0 (run views-7),
and the clone's working tree was unchanged, both pin tables included.
