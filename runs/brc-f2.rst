brc-f2: static drop from the bump pads
======================================

The first whole sign-off run of the top (on brc-f1) passed every check it
reached except the static drop, which sign-off computes at SS with the
partitions' own power and with the bump pads as the only feed points
(signoff/brc_power.toml, written from the final DEF by
flow/brc/power_sources.py)::

    FAIL  ir           0 of 2 items passed, 657 s
            fail drop/VDD: 2.5506 % (at most 2.2), 16.1 mV at u_fe (58.968, 65.973)
            fail drop/VSS: 3.1994 % (at most 2.2), 20.2 mV at u_slice0 (65.04, 113.913)

Sign-off takes M7, M8 and M9 at 0.4 ohm a square. Almost all of the 71 mW
is drawn by the partitions (11.7 mW the front end, 14.3 mW each slice),
whose current enters their M6 pins from the M7 straps that cross them. We
summed the loss in each layer from the solver's currents (I squared R over
the 110 mA of VSS): M8 carried the largest share (4.4 mV), then the vias
from M7 onto the partitions' M6 pins (1.4 mV), M7 (1.2 mV) and M9 (0.6 mV).
M8 has to spread each bump's current 25 um sideways to the next column of
the other rail, and its straps were 1.6 um wide every 10 um.

The grid now has twice the straps on both layers: M7 every 5.4 um and M8
every 5.2 um. M7 allows no strap wider than 0.544 um (its width table), and
an M8 strap of 1 um or more must keep 1 um to the next, which a first try at
a 5.0 um pitch broke (52 router markers, Metal Spacing on M8). We judged
each try with sign-off's own drop script, re-run on the try's database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Router markers
   * - M7 10.8 um, M8 1.6 um every 10 um (brc-f1, sign-off)
     - 2.55 %
     - 3.20 %
     - 0
   * - M7 5.4 um, M8 1.6 um every 5.0 um
     - 1.42 %
     - 2.00 %
     - 52
   * - M7 5.4 um, M8 1.6 um every 5.2 um (taken)
     - 1.44 %
     - 2.11 %
     - 0
   * - M7 5.4 um, M8 2.0 um every 6.0 um
     - 1.40 %
     - 2.08 %
     - 0

The last gained too little to be worth a wider M8. The die also changed in
this run, since the channels are now rounded down to whole sites and rows
(12 um at most): 270.000 x 135.810 um.

The whole sign-off run on this layout (build/so/brc, with the partitions'
final views) passed every check::

    PASS  slack        36 of 36 items passed, 207 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  drc          3 of 3 items passed, 2624 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS brc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - brc-f1
     - brc-f2
   * - Setup WNS at SS (ps)
     - +138.9
     - +147.8
   * - Hold WNS at FF (ps)
     - +13.3
     - +13.7
   * - Drop VDD / VSS
     - 2.55 % / 3.20 %
     - 1.44 % / 2.11 %
   * - Insertion / skew over all levels at SS (ps)
     - 246.4 / 40.2
     - 247.2 / 39.7
   * - Router violations
     - 0
     - 0

The drop is an estimate in the sense that sign-off states: the partitions
count with their own runs' power, and the SRAMs inside them with their
typical-only views. The drc deck ran on 76 of the die's 378 windows, and
the top's own flat timing across the levels was not run here.
