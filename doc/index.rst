Jetty-BRC
=========

Jetty-BRC is the time-interleaved band recombiner of one channel of the scope
acquisition ASIC. Its documents are:

- *Jetty-BRC plan*, the specification with its floorplan, clocking and
  budgets
- *Jetty-BRC interface*, the ports, registers and behaviour
- *Partition interfaces*, the partition ports and the pipeline
- *Design review*, the review's findings and the tests that cover them
- *Jetty-BRC integration*, the hand-off views, the pin order, the supplies,
  the power figures and the constraints that the chip must honour
- `Release notes <releases.rst>`_, each release with its commit and run,
  what it changed and what stays open

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of every level, one module per file (the base revision)
   * - ``eco/``
     - stepping B's RTL, model and testbench patches and the step that
       applies them to a copy, ``eco/c/`` stepping C's patches and its metal
       change script, and ``eco/long/`` the long-delay derivative's RTL,
       model and testbench patches
   * - ``tb/``
     - the self-checking testbench and the SRAM models
   * - ``model/``
     - the reference model, its self-test and the golden case generator
   * - ``tests/cases/``
     - golden vectors written by ``model/make_cases.py``
   * - ``doc/``
     - these documents
   * - ``constraints/``
     - SDC of every level in the func and shift modes (the core period comes
       from ``CORE_PERIOD_PS``)
   * - ``flow/``
     - flow settings and hooks: floorplan, pins, power grid, spare cells,
       scan, clock tree, repair, the stepping B ECO stage, the metal-only
       stage of stepping C (``flow/metal/``), the views and the checks
   * - ``signoff/``
     - sign-off configurations (brc_b and brc_c are steppings B and C,
       ``_fast`` the fast grade) with the files that the grades share, the
       locked limits and the project's own checks (``signoff/scripts/``)
   * - ``runs/``
     - the run table (``runs.csv``), the record of each run that decided
       something, and the recorded sign-off figures
   * - ``tools/``
     - everything that names the tools, with their versions
