clock-figures-long-1: the derivative's two clock figures reconciled
====================================================================

On long-pass-1's layout of ``brc_long`` the flow's clock figures (``make
clocks-brc_long LONG_STAGE=6_final``) read 250.7 ps of insertion and 52.1 ps
of skew, while the project's clock tree check of ``make checks-long`` read
234 and 43 ps over 9,665 sinks. Both are at SS on the same layout and the
same tree. We ran both again in a build of our own from copies of that
layout, its views and sign-off's netlists and parasitics, and they gave the
same figures to 0.01 ps::

    top registers (980): 232.5 to 250.7 ps
    u_slice1/clk   pin 119.9 ps (slew 20.6 ps), inside 78.7 to 117.5 ps, leaves 198.6 to 237.3 ps
    all levels: insertion 250.7 ps, skew 52.1 ps

    clk insertion 234 ps (limit 595), skew 43 ps (limit 100) over 9665 sinks
    latest partition_rst_n[1]$_DFF_P_/CLK, earliest u_slice1/g_memory[2].u_ram.u_macro/rclk

What each reads
---------------

.. list-table::
   :header-rows: 1

   * -
     - Flow's clock figures
     - Clock tree check
   * - Design
     - the top's final database, each partition as its slow view
     - flat, sign-off's final netlists of all three levels
   * - Sinks
     - the top's 980 register clock pins; each partition as the arrival at
       its ``clk`` pin plus its view's shortest and longest clock tree path
     - all 9,665 register and SRAM clock pins on ``clk``: 980 in the top,
       1,985 in the front end, 1,675 in each slice
   * - Parasitics
     - the top's final SPEF from the flow; inside the views, the
       partitions' own final SPEF from their flow
     - the same top SPEF; sign-off's SS SPEF of each partition
   * - Corner and derates
     - SS; 5% on the top; none inside the views, whose writer drops the
       derates
     - SS; 5% on every level and 10% on the SRAM cells
   * - Reference point
     - late arrival at the top's registers and the partition pins; inside a
       view the earliest early arrival (the shortest path) and the latest
       late arrival (the longest)
     - midway between early and late arrival at every sink

The latest sink is the same in both, the top's ``partition_rst_n[1]``
flop, at 217.8 ps early and 250.7 ps late. The earliest is the same too, the
read clock of SRAM ``g_memory[2]`` in ``u_slice1``, which its view gives as
the shortest clock tree path (78.7 ps at the pin's 20.6 ps slew). The
longest path of each view is a register, as in the flat session.

Cause
-----

The whole difference comes from the reference point. The flow takes the
late arrival at the latest flop, 16.4 ps above the midway point, which is
half its 32.9 ps spread between early and late. Without the derates that
spread is still 9.5 ps, because the timer takes the low end of each Liberty
pin capacitance range for early arrivals and the high end for late ones.
With the ranges taken out of a copy of the buffer library, early and late
arrival at the slice's first clock buffers became equal.

For the earliest sink the flow adds a late pin arrival (119.9 ps) to a path
inside that is an early arrival without derate (78.7 ps), 198.6 ps in all.
The check reads that SRAM pin midway, at 191.4 ps: the pin's midway arrival
is 9.1 ps below its late one, and the midway path inside is 1.9 ps longer
than the view's. So the earliest sink moves by 7.2 ps, the latest by 16.4
ps, and the skew by 9.2 ps, from 52.1 to 42.9 ps. The flow's skew is
therefore neither late to late (44.5 ps on the check's sinks) nor midway. The
parasitics play no part: with the partitions' flow SPEF in place of
sign-off's, the flat session gives the same figures, and no partition's
extreme sink moves by more than 0.4 ps.

Each was then run with the other's reference point or inputs. The flat
sessions load the design as the check does, one at SS for each row, and
the figures of the check's sinks come from their early and late arrivals.

.. list-table:: Insertion and skew, ps
   :header-rows: 1

   * - Reading
     - Insertion
     - Skew
   * - Flow's figures as run
     - 250.7
     - 52.1
   * - Flat sinks read the flow's way (late arrival at the top's registers
       and partition pins, paths inside from a flat session without
       derates)
     - 250.7
     - 53.1
   * - Flat sinks, late arrival at every sink
     - 250.7
     - 44.5
   * - Flow's figures, midway at the top's registers and partition pins
     - 234.3
     - 44.3
   * - Flat, the partitions' flow SPEF in place of sign-off's, midway
     - 234.3
     - 42.9
   * - Flat, no derates, midway
     - 234.0
     - 42.9
   * - Clock tree check as run
     - 234.3
     - 42.9

The two rows that are left apart by 1 to 1.5 ps are explained by the views.
A view is made with the partition alone, so the pin's load and slew differ
slightly from the flat session (119.9 against 119.4 ps late at
``u_slice1/clk``), and its table gives the shortest path at the pin's slew
by interpolation (78.7 against 78.2 ps). A view also holds no midway path
inside, so the midway line still takes the early one and reads 1.4 ps more
skew than the check.

Hand-off
--------

The figure for chip integration is the check's. It counts every sink of every
level on sign-off's netlists and parasitics, and it is read midway, which
takes the symmetric derate out as the port budgets do. *Jetty-BRC
integration notes*, section "Clocks", gives the base's figures from that check
(230 and 45 ps, run release-5), and the README gives the derivative's from
it (234 and 43 ps over 9,665 sinks, run long-pass-1), so neither needs a
correction. The integration notes have no figure for the derivative yet.
Long-pass-1-top's record quotes the flow's 250.7 and 52.1 ps as the
insertion and skew over all levels. Those are the flow's late reading, and
they stay in that record as run.

Fix
---

The derivative's clock figures script now prints a second line, read midway
at the top's registers and partition pins, so that the figure seen during
layout estimates the hand-off figure::

    all levels: insertion 250.7 ps, skew 52.1 ps
    all levels, midway between early and late: insertion 234.3 ps, skew 44.3 ps

The late line is unchanged, so earlier records compare with it. The base's
script is not changed.

Not run
-------

The fast grade was not read again, since its tree and arrivals are the same
layout's. The flat sessions above were one-off analysis sessions in our own
build, not a change to the check, and the layouts in the main build were not
touched. The integrator's new final layouts need their own figures.
