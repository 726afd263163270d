views-1: hand-off views of both revisions
=========================================

The hand-off views used to be one folder, ``build/views``, for one revision.
The top's LEF and Liberty in it came from a step that took the partitions'
timing models from the folder of whatever partition stage the caller named,
wrote them into a single folder for every stage, and did not list those
models among its inputs. A top abstract made over the placed partitions
could therefore stand in the final hand-off unnoticed. We now write each
revision into a folder of its own, emptied first and filled from final stages
only, and write the top's abstracts per revision from the partitions' final
views, which are named by path and are inputs of the stage's stamp.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - folders
     - ``build/views``
     - ``build/views/base``, ``build/views/b``
   * - files per revision
     - 15 (the top's GDS, LEF and Liberty, three netlists, three SPEF, two SDC)
     - 42, and seven sign-off configurations
   * - partition views read by the top's abstract
     - those of the caller's partition stage
     - the final stage's, always
   * - SPEF
     - one per level
     - one per level and corner, copies of the one extraction
   * - ``scan_en`` in the top's Liberty
     - held at 0, no timing arcs
     - free, with setup and hold arcs against ``clk`` and ``ring_clk``

We ran the layout of every level and then ``make views-base`` in a clone at
commit db020e0, with the new make include, the pin order generator and these
notes as working files, and the build on a disk of its own. The layout went
from synthesis to GDS at every level in 7 min 26 s at 7 threads, and the
base's views took 47 s more. Stepping B followed once the ECO's stage, its
source step and its sign-off configuration stood in the working tree. We
copied them into the clone as they were and included the stage in the
clone's make file. ``make views-b`` then took 2 min 41 s for the ECO stage,
the top's abstracts and the folder. A last ``make``, the default goal,
skipped all 101 stamped stages, rewrote both folders and the pin table, and
ended without error in 47 s. Each folder holds about 263 MB.

The figures below are the flow's own final reports, not sign-off's::

    brc        worst slack max 118.60, hold 13.50, tns 0.00, DRT-0199 violations 0
    brc_b      worst slack max   6.40, hold 13.60, tns 0.00, DRT-0199 violations 0
    brc_fe     worst slack max   6.68, hold  9.74, tns 0.00, DRT-0199 violations 0
    brc_slice  worst slack max  14.26, hold  8.80, tns 0.00, DRT-0199 violations 0
    ECO patch  changed ends 11, taken as changed 1, new registers 2, removed registers 0, copied gates 75

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells, without taps and fill
     - Die (um2)
     - Global route overflow
   * - ``brc``
     - +118.6
     - +13.5
     - 9,451
     - 36,668.7
     - 1
   * - ``brc``, stepping B
     - +6.4
     - +13.6
     - 9,517
     - 36,668.7
     - incremental route
   * - ``brc_fe``
     - +6.7
     - +9.7
     - 10,814
     - 3,865.8
     - 0
   * - ``brc_slice``
     - +14.3
     - +8.8
     - 9,837
     - 5,008.1
     - 21

The final DEF of every level, stepping B's included, is equal byte for byte
to the one in the build on which the sign-off runs are made, so their
figures hold for these views. The two folders differ only in the top's
database, DEF, GDS, netlist, SPEF, Liberty, pin table header and sign-off
configuration. The top's LEF is the same in both, and the pin order
generator gave one table from both DEFs, equal line for line to the one that
came from brc-f2. The top's LEF and Liberty written twice from one database
were equal byte for byte.

Stepping B's setup slack at the top fell from +118.6 ps to +6.4 ps in the
ECO. That is the ECO's own result and was not looked into here.

Two things differ from a run on committed files. In the copies that we took,
the ECO's make include and the source step's include both set ``ECO_DIR``, so
the source step was run on its own with ``make -f eco/eco.mk``, and the ECO
stage was then run with its source step left out (``ECO_SOURCE_STEP``
empty). The source step applied the RTL patch and then stopped on the model
patch (``1 out of 4 hunks FAILED``), which is written against a model that is
not committed yet. The layout reads the patched RTL alone, so stepping B's
views are not affected. No sign-off run was made on these views here.
