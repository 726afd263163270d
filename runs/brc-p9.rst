brc-p9: partition views for both modes
======================================

The partitions' constraints hold scan_en at 0 by case analysis unless the
flow leaves it free. The views were written with it held, so their scan_en
pin had no setup or hold check, and the top could not time the enable into
the partitions, which matters in the shift mode and for its buffer tree. The
scan_in and scan_out arcs were there either way. The views are now written
with scan_en free, and scan_en gets its two checks against clk (no timing
group before, a setup_rising and a hold_rising one now).

Writing them again showed a fault of the make rules. The floorplan was
rebuilt from the new views, but its database came out the same, and the
placement stamp, which did not list the views, kept the old placement with
timing from the old Liberty. The placement stamp now lists the views too.
The top netlist had also been synthesized again in between (5,767 cells,
against 5,765), so the change of slack below is not the views' alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Top cells
   * - brc-p8
     - scan_en held at 0
     - +96.2
     - +6.5
     - 7,639
   * - brc-p9
     - scan_en free
     - +118.4
     - +6.7
     - 7,731

The views now include a typical corner too, since sign-off reads one for
every macro. An early sign-off run on the placed DEF, from a scratch
configuration that adds the two partitions as macros with these views,
passed the constraint and tap checks::

    PASS  placement    2 of 2 items passed, 4 s
            note: only taps were judged, by the rows and by the 7731 of 7731 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 53 s
    PASS  constrained  19 of 19 items passed, 53 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 53 s

The shift mode itself was not timed here.
