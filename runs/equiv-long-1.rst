equiv-long-1: the derivative's final netlists against its RTL
================================================================

Steppings B and C have their final netlists proved equal to their patched
RTL by the project's own targets, beside sign-off's equiv check. The
long-delay derivative now has the same pair, ``make equiv-brc_fe_long`` and
``make equiv-brc_long``, and ``make signoff`` runs both with the
derivative's other own checks.

How it is run
-------------

Each target compares its level's ``6_final.v`` with the derivative's copy of
the RTL in ``build/eco/src_long``, through the equivalence macro of
``tools/tools.mk``. Scan enable is held at 0 and the scan outputs are taken
off both sides, as for the steppings. The front end has one clock (clk) and
keeps its two delay SRAMs as boxes. The top has two clocks (clk and
ring_clk), compares ``brc_fe_long`` and the four slices at their pins, and
leaves its 224 free spare cells out of the netlist's copy, because they
drive only scan inputs.

Both targets depend on their level's final layout stage. We ran them on the
first pass's netlists (run long-pass-1, final DEFs ``e40b3669...`` and
``ce8ba0d5...`` by sha256), copied into a build of our own, whose stamps
name other paths than the ones that built them. So the layout stages were
held back with make's ``-o``, and the threads were pinned at 4::

    make -o final-brc_fe_long -o final-brc_long SYNTH_THREADS=4 equiv-brc_fe_long equiv-brc_long

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist (sha256)
     - Result
     - Time
   * - brc_fe_long
     - ``f9d28a59...``
     - equivalent, exit 0
     - 6 s
   * - brc_long
     - ``9eef53bf...``
     - equivalent, exit 0
     - 34 s

The log lines are in ``tools/logs/equiv-long-1.txt``.

Seen to fail
------------

Each target was run once more with one gate of its netlist changed, a
NAND2x1 made a NOR2x1 on the same pins (``_10355_`` in the front end,
``_07939_`` in the top). Both proofs found a difference and exited 1, so
make stopped. The front end's difference showed at a write data pin of band
A's delay SRAM, the top's at a lane address pin of slice 0. The good
netlists were then put back and proved equal again.

Not run
-------

The targets were not run inside ``make signoff``, and not on the layouts of
the release build, which are laid out again. Glitches and crossings between
the top's two clocks are not checked here. Sign-off's crossing check covers
them.
