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
