brc-r1: first route of the top, and hold on the window bus
===========================================================

brc-c3 was routed through the flow's global and detailed routing to try the
stages before the partitions were final. Global routing ended without
overflow, with the tightest spot in the south channel at the front end's
corner, and the router left no violation. Demand was 9.36% of the resource,
with no overflow, and the tightest spot needed 92% of what detailed routing
can fill (the log lines are in tools/logs/brc-r1.txt).

The whole stage took 86 s on 4 threads. Repair on the global routes added
980 buffers for long wires and edges into the partitions, then found 446
ends that missed hold and added 2,340 hold buffers. We traced each hold
buffer of the routed database to the pin that its chain ends at:

.. list-table::
   :header-rows: 1

   * - Ends at
     - Hold buffers
   * - window inputs of the slices (win_a, win_b)
     - 1,969, and most of the 1,190 that end on repeaters
   * - lane addresses into the slices
     - 312
   * - the top's own scan inputs (SI)
     - 291
   * - band inputs of the front end
     - 262
   * - front end configuration port
     - 104

The window bus goes straight from the front end's window registers to the
slices' window input registers, and the front end's leaves come up to 50 ps
before the slices' at the fast corner, so every window bit needs two or
three hold buffers. The band inputs need theirs against the zero minimum
input delay, as planned. All of it routed, so the buffers stay; a later
front end clock at the top would save most of those on the window bus.

A sign-off run of timing alone on this route read views that another run of
the make rules had written again from the partitions' placed databases in
the meantime (a clock pin of 0.98 pF), so its figures do not count. The
top's runs on the partitions' later stages now write their views to a
folder of their own (TOP_VIEWS), and signoff/brc.toml takes that folder as
the variable views.
