reset-crossing-layouts-1: the four tops laid out again with the repaired reset crossing
=======================================================================================

The repair of the core-reset crossing changes ``brc_config`` and
``brc_handshake`` in the top of every revision and of the derivative, so the
tops of the base, stepping B, stepping C and ``brc_long`` were built again
from RTL by the same scripts: the base top from synthesis, stepping B's ECO
on its routed database, stepping C's metal change on stepping B's, and the
derivative's top on the released slice and front end. The partitions read
none of the changed files that synthesis keeps, and their final DEFs equal
the released ones byte for byte (``make check-release-layouts``). The RTL
went through three commits, each laid out in the working build at 4
threads; the flow's final setup figures below are at SS and the fast
grade's 0.889 ns, from each level's ``6_finish.rpt``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Base top
     - Stepping B and C
     - ``brc_long``
   * - 7f3eab0 (flag of 24 cycles)
     - +62.4 ps
     - -68.7 ps, then +54.2 ps with the ECO's far loads isolated
     - +57.1 ps
   * - f5740bd (every serve held 56 cycles)
     - +100.9 ps
     - +2.3 ps (BUFx4 isolation), +10.5 ps (BUFx12f)
     - +55.4 ps
   * - f0cdf98 (held only with the ring's reset), final
     - +53.0 ps
     - +3.2 ps
     - +83.5 ps

Stepping B's ECO
----------------

On the first new base top the ECO gave lane 7's wrap bit far loads, the
boundary flag's next state and the swap serve in the configuration block.
The repair's slew buffering then strung the net into a 60 um chain with the
base's own near loads at its end, and setup went from +8.8 ps after the
edit to -84.7 ps::

    _07692_/Y (XOR2x1)  -> load_slew4178 (188 um) -> load_slew4179 (179 um)
      -> load_slew4180 (150 um) -> load_slew4174 (130 um) -> load_slew4182 (151 um)
      -> load_slew4183 (188 um) -> _07693_/A (INVx2, at 190 um)

The setup repair may change only the ECO's cells and stopped at -68.7 ps.
The ECO's repair step now hangs every ECO load more than 15 um from a base
driver on a buffer placed at the driver, so the base's wire and loads stay
as they were (28 nets on that layout, 15 on the final one). The buffer is a
BUFx12f: on the final RTL the swap serve at a wrap is the ECO's worst path,
and it runs through that buffer (29 ps against 46 ps for a BUFx4). Sign-off
timed stepping B's final layout at +15.6 ps at 0.889 ns (``--only
slack,electrical``), against +20.1 ps in release 1.3, and +69.6 ps at
0.943 ns. The ECO has 153 cells, against at most 200.

Stepping C's metal change
-------------------------

On the first new layout, the wire from the boundary flag to its one load
crossed a jog on M5, so the cut that the change makes there would have
removed M5 and V4, and the routing step stopped. The cut now keeps every
path with a shape above the changeable layers as a stub of the net that
stays, and gives a via pad that it leaves bare a wire of the layer's
minimum area along the wire that went. On that layout one pad was patched,
and the metal-only comparison passed (masks changed M1 to M4 and V1 to V3).
On the final layout the net has no such jog, the cut patches nothing, and
the comparison passes with 51,528 instances (``make check-metal-only``).

A whole sign-off run of ``brc_c`` on that first layout failed one routing
item, and the cut is its cause::

    FAIL  routing      5 of 6 items passed, 176 s
            fail rules/Min_Area/M3: 1 in .../so/brc_c/routing/violations.txt: spare_14_tie_lo at 162.153 71.388 um

The cut of the spare group's tie net left an M3 piece under the minimum
area, which the patch does not look for, since it treats only the pads of
vias that stay on the layers that may not change. The final layout's
routing check passes (``--only routing``), but the script can leave such a
piece on another layout, and this stays open.

Equivalence
-----------

``make equiv-brc_b`` compared stepping B's ECO netlist with its RTL straight,
as before. On every new layout the checker found no relation between the
registers (inconclusive after 360 s; with both resets named and unset
registers chosen after the reset, still inconclusive after 1,278 s). In
mode strict it named lane_addr's bank bits and ``ring_out_data[0]`` as
points that differ register by register, and no trace from power-up. The
same job proved the base top's final netlist equal to the base RTL in about
ten minutes, and sign-off's equiv check paired all 1,426 registers of
stepping B's final netlist with its synthesized netlist. So the proof now
goes through the synthesized netlist, from which the ECO copies its gates:
that netlist against the RTL with the synthesis' hints (equivalent), then the
final netlist against it register by register (equivalent, in seconds),
for stepping B and stepping C. A copy of stepping B's netlist with one ECO
gate swapped fails the second step (not equivalent). ``make
equiv-brc_long`` proves the derivative's top straight from its RTL.

Port budgets of the derivative
------------------------------

``make port-arrivals ARRIVALS_TOP=brc_long`` on the final layout (4
threads), earliest arrivals at FF and the margin over each minimum:

.. list-table::
   :header-rows: 1

   * - Group
     - Minimum
     - Earliest
     - Margin
   * - front end band inputs
     - -10
     - 6.8
     - 16.8
   * - front end control
     - 17
     - 36.7
     - 19.7
   * - front end ``scan_in``
     - 0
     - 15.0
     - 15.0
   * - slice windows
     - 14
     - 42.3
     - 28.3
   * - slice lane addresses
     - 11
     - 31.7
     - 20.7
   * - slice ``rst_n``
     - 10
     - 32.3
     - 22.3
   * - slice write bus
     - 0
     - 27.1
     - 27.1

The band inputs' latest arrival at SS is 390.3 ps against the maximum of
416 ps, so it now keeps 25.7 ps. The guard table in the top's flow was not
generated again, because every group keeps the 15 ps without it; the front
end's ``scan_in`` keeps it with nothing to spare.

Not done
--------

The flat timing check, the hold correlation, the slack groups and the DRC
coverage runs were not repeated on these layouts outside the release run.
