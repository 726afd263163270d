brc_fe-p1: reset fan-out at the front end's port budget
=======================================================

The first placement of the front end missed setup by 80.4 ps at SS, with
TNS -19.3 ns. Nearly every failing end is a synchronously reset register
whose reset comes straight from the rst_n port. The port has 20% of the
period inside the partition (754 ps outside), and rst_n fans out to some 330
registers (configuration registers, input valid, correction and delay line
state)::

    754.0  754.0 v input external delay
      8.6  762.6 v rst_n (in)
     25.8  788.3 v input283/Y (BUFx6f_ASAP7_75t_SL)
    ...
      8.5  857.5 v rebuffer1035/Y (INVx11_ASAP7_75t_SL)   fanout 47
    113.5  971.0 v _12433_/Y (AO32x1_ASAP7_75t_SL)
           971.1   data arrival time at offset_a[29]
           890.7   data required time
           -80.4   slack (VIOLATED)

The stock flow repairs setup only after the clock tree, so the buffer tree on
rst_n was left as placement built it. We added a setup repair after detailed
placement (flow/place_repair.tcl) and let repair spend area on every end that
can meet rather than the worst alone. Hold is left to the clock tree step.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - TNS (ns)
     - Failing ends
   * - brc_fe-p1
     - none
     - -80.4
     - -19.3
     - 749
   * - brc_fe-p2
     - setup repair after placement
     - -41.8
     - -14.2
     - 661
   * - brc_fe-p3
     - repair on every reachable end
     - -36.1
     - -8.7
     - 487

What remains is the reset itself: in brc_fe-p5, 400 of the 402 failing ends
start at rst_n. No buffer tree reaches 330 registers in the 161 ps that the
budget leaves, so the fix belongs in the RTL, with one register stage on the
reset inside the front end. The other two ends are the gain multiplier
(stage 3, -0.9 ps), which repair after the clock tree is expected to close.
