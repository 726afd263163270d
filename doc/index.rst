Jetty-BRC
=========

Jetty-BRC is the time-interleaved band recombiner of one channel of the scope
acquisition ASIC. Its documents are:

- *Jetty-BRC plan*, the specification with its floorplan, clocking and
  budgets
- *Jetty-BRC interface*, the ports, registers and behaviour
- *Partition interfaces*, the partition ports and the pipeline
- *Design review*, the review's findings and the tests that cover them

The integration notes, with the pin order, the hand-off views and the macro
power figures, join this list with the hand-off.
