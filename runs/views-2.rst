views-2: hand-off views of release 1.0
======================================

``make``, whose default target builds the views, ran to its end in the clone
of the release run (release-2) after ``git pull`` to commit b8550ac, whose
changes over 9896668 are documents and run records. Every layout and ECO
stage was skipped by its stamp, since no input had changed, so the views are
those of the signed-off layouts. It took 1 min 42 s and ended without error.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Size
     - ``commit``
   * - ``build/views/base``
     - 43, with the sign-off configurations under ``signoff/``
     - 260 MB
     - b8550ac56b36
   * - ``build/views/b``
     - 43, with the sign-off configurations under ``signoff/``
     - 261 MB
     - b8550ac56b36

The partitions' files and the top's LEF are equal in both folders, byte for
byte (checked by their checksums). The pin order generator wrote one table
from both revisions' final DEFs, which agree. The table differs from the one
committed before in the south pins' positions, by 48 to 64 nm, because the
east slices were set back inside the core (release-2), so the table was
committed again from this run.

Not checked here: the views were not read back into another tool.
