pin-sides-1: pin sides and order of the long-delay derivative
============================================================

The derivative's top and front end must keep the base's pin plan on dies
of their own size. ``make checks-long`` now compares the signal pins of
``brc_long`` and ``brc_fe_long`` with release 1.3's final DEFs of ``brc``
and ``brc_fe``: same die edge, same order along it, same layers, none
missing or added. Positions are free.

We first ran ``make checks-pin-sides-selftest``, which spoils copies of the
base top's final DEF. Every spoiled copy failed with its own count and the
unchanged copy passed:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``band_a_data[0]`` and ``[1]`` swapped
     - FAIL, 1 out of order (``band_a_data[1] is pin 2 on west, reference 3``)
   * - ``band_a_data[0]`` moved to x = 269.958 um
     - FAIL, 1 on another edge (``on east, reference west``)
   * - ``band_a_data[0]`` on M6
     - FAIL, 1 on another layer (``on M6, reference M4``)
   * - DEF missing
     - FAIL, could not run
   * - the layout itself
     - PASS, 340 signal pins (west 130, south 129, east 81)

A swap of two neighbours counts as one pin out of order, because the
check counts the fewest pins that would have to move. Each DEF took under
half a second.

Then the check ran on the derivative's layouts that exist so far, through
a scratch sign-off folder that points at them
(``CHECK_REVISION=long CHECK_SO_DIR=...``). The top is a placement trial of
``brc_long`` on the base's outline. The front end is its first full layout
on the frozen outline.

.. code-block:: text

    pin_sides_brc_long PASS: 340 signal pins on the reference's edges, in its order and on its layers
      (west 130, south 129, east 81, north 0; die 270.00 x 135.81 um, reference 270.00 x 135.81 um)
    pin_sides_brc_fe_long FAIL: 20 out of order of 604 signal pins (die 115.82 x 36.18 um, reference 109.30 x 35.37 um)
      note: out of order: cfg_data[9] is pin 1 on east, reference 3
      note: out of order: cfg_data[0] is pin 2 on east, reference 12
      note: out of order: cfg_data[7] is pin 3 on east, reference 5

The front end's west, south and north pins (band inputs and windows, 579
pins) keep the base's order on the wider die. The 25 pins on its east edge
(configuration, clock, reset, accept and scan) do not. The base's front end
only confines them to that edge and lets the pin placer order them, and the
derivative's placer chose another order. The miss stands until the east
pins are placed in the base's order, or until the rule for that edge is
changed in the specification.

The specification's rule is the base front end's plan, which holds those
25 pins to the east edge and says nothing of their order, so the check now
takes them with ``--any-order`` (``clk``, ``rst_n``, ``accept``, ``cfg_*``
and ``scan_*``): their edge and layer are still compared, their order is not.
The band and window pins keep the full comparison. The self-test gained two
cases on the base top: the swapped pair passes once ``band_a_data*`` is
free, and the pin moved to the east edge still fails with it free.

``make -n`` of ``checks``, ``checks-b``, ``checks-c``, each at both
grades, ``checks CHECK_STAGE=placed``, ``checks-spares-selftest``,
``check-metal-only``, ``utilization-final`` and ``signoff`` gives the same
text before and after the change. ``layout`` gives the same lines once
sorted, because its partitions' makes print side by side.

The same check then ran on final layouts that ``make layout-long`` built
from committed files (run layout-long-1). ``brc_long`` passed on a taller
die (270.00 x 136.62 um against 270.00 x 135.81 um), and again on its
frozen outline (270.00 x 131.22 um). ``brc_fe_long`` failed on the same 20
east pins both times. Through ``make checks-pin-sides-brc_fe_long
CHECK_REVISION=long`` on that front end's sign-off run, the check first
failed with "could not run: missing DEF" while the base's reference was
absent from that build, and then with the 20 pins once it was there.

Not run: ``CHECK_STAGE=placed`` for the derivative, and the check on a
sign-off run of ``brc_long``.
