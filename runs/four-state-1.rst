four-state-1: unknown samples in the programming test
=====================================================

The testbench's ``programming`` test fails in the four-state simulator on
the base RTL and on the patched RTL of steppings B and C, while sign-off's
two-state run of the same bench passes. Every other test of the bench
passes in four states on all three revisions (seed 1, ``swap_resync`` on
stepping C included).

What goes unknown
-----------------

``sample_data`` goes unknown in all 80 bits, in each of the 30 beats in which
``sample_valid`` is 1 (cycles 1600 to 1608, 1971 to 1979, 2385 to 2393 and
3466 to 3468), while ``sample_valid`` is right in every beat. The three
revisions print the same lines at seed 1, and on the base seeds 2 and 3 fail
alike::

    [1507857] ERROR cycle 1600: sample_valid/sample_data expected 1/e6001f3b83e005706bd1, got 1/xxxxxxxxxxxxxxxxxxxx (lanes, bank 0)
    [1508800] ERROR cycle 1601: sample_valid/sample_data expected 1/417b8ec3a7e9f9224f8c, got 1/xxxxxxxxxxxxxxxxxxxx (lanes, bank 0)
    ...
    checked 3462 output beats, 30 of them valid, 0 lanes relaxed for coefficient writes
    30 errors
    BENCH FAIL

We dumped the run and followed the first beat back through the slice, stage
by stage. In slice 0, output position 0, a few cycles before cycle 1600:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``u_fir.result``, ``rounded``, ``sum_a``
     - unknown
   * - ``u_fir.sum_b``
     - known
   * - ``g_tap[0].u_multiplier_a.sample``
     - 0
   * - ``g_tap[0].u_multiplier_a.coefficient``
     - unknown
   * - ``g_tap[0].u_multiplier_a.partial_high``, ``partial_low``
     - unknown
   * - ``coefficients[0]`` (stage 9) and ``g_memory[0].word``
     - unknown
   * - SRAM read address
     - 2, that is bank 0, phase 2

The source is coefficient word 0x002 (slice 0, position 0, band A, bank 0,
phase 2). Every band A word that the test reads is unknown, in all four
slices. The test loads band B's words alone (``load_coefficients(0, 5,
1'b0, 1'b1)``) and sends zero samples on band A, so band A's words keep the
SRAM model's power-up content, which is unknown, and each band A product is
0 times an unknown coefficient.

Cause
-----

In four-state arithmetic an unknown bit in any operand makes the whole
result unknown (IEEE 1800-2017, section 11.4.2), so 0 times X gives X, even
though every value the word can hold gives 0. The smallest case:

.. code-block:: systemverilog

    module x_product;
      logic signed [7:0] sample = 8'sd0;
      logic signed [4:0] coefficient = 5'bx;
      logic        [4:0] mask = 5'bx;
      initial #1 $display("product %b, and %b", 13'(sample) * 13'(coefficient), 5'(sample) & mask);
    endmodule

It prints ``product xxxxxxxxxxxxx, and 00000`` in our simulator and in Icarus
Verilog 13 alike. The bench on the base's synthesized netlists of the three
levels, with the kit's cell models, gives the same 30 unknown beats, because
the multipliers' adder cells pass an unknown on as well.

Decision
--------

The design is not at fault: no register or output that the interface
defines is left unset, and the unknown is a coefficient word that the test
never writes. The testbench does not read anything that the interface leaves
undefined either. The interface gives no power-up value for coefficient
words, but its FIR formula makes an output independent of CA wherever band A
is zero, and the bench fails any case that meets a nonzero window with an
unwritten word ("the test reads coefficient words ... before writing
them"). The failure is the four-state simulation's pessimism on products,
and it is listed as a limit of the simulator in ``tools/README.rst``.

The same test with the SRAM model's words started from known values passes,
whatever the values are:

.. list-table::
   :header-rows: 1

   * - Run of ``programming``, seed 1
     - Base
     - Stepping B
     - Stepping C
   * - SRAM words start unknown (the bench as it is)
     - 30 errors
     - 30 errors
     - 30 errors
   * - every word starts at 0 (scratch copy of the model)
     - pass
     - pass
     - pass
   * - every word starts at all ones (scratch copy)
     - pass
     - not run
     - not run
   * - random two-state start of the model, two draws
     - pass, pass
     - not run
     - not run
   * - synthesized netlists, words start unknown / at 0
     - 30 errors / pass
     - not run
     - not run

So there is no design fault, no erratum and nothing for a metal change to
mend, and the long-delay derivative takes no change from this. The X check
(no control output unknown after reset) does not look at ``sample_data`` and
is not affected. The commands are in ``tools/logs/four-state-1.txt``.
