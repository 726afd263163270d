Partition interfaces
====================

The block has three levels. The top ``brc`` holds the phase sequencer, the
lane addresses, the ring node, the configuration and status crossings, the
root clock gates and the output register. The front end ``brc_fe`` (instance
``u_fe``) holds input correction, the two band delay lines and window
forming. The tap slice ``brc_slice`` (instances ``u_slice0`` to ``u_slice3``)
holds the coefficient memories and the FIRs for output positions 2s and 2s+1.

Pipeline
--------

Stage numbers count rising edges after the edge that samples a band beat
(stage 1) with both delays at 0. A band delay d adds d cycles to every stage
from 5 on for that band, and DELAY_B adds to the sequencer stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Register
   * - 1
     - fe
     - input register, invalid beats loaded as zeros; top: ``run``, ``resync`` input registers
   * - 2
     - fe
     - offset subtract (9 bits); top: running, written with resync into the run vector; ``accept`` register
   * - 3
     - fe
     - gain multiply, qualified by ``accept``; top: run vector output (DELAY_B)
   * - 4
     - fe
     - round and saturate, zero when not accepted; top: delayed run and resync register
   * - 5
     - fe
     - delay line output (SRAM read, or the bypass register at delay 0); top: accumulator acc
   * - 6
     - fe
     - delay output register, masked by the delayed valid; top: lane address register
   * - 7
     - fe
     - window registers; slice: lane address input register
   * - 8
     - slice
     - window input register, coefficient SRAM read
   * - 9
     - slice
     - coefficient register
   * - 10, 11
     - slice
     - multipliers
   * - 12, 13
     - slice
     - adder trees, rounding
   * - 14
     - slice
     - saturation, slice output register
   * - 15
     - top
     - output register

The stage list above is the one the RTL implements. With both delays at 0 the
latency is 15 cycles, which is inside the 17 cycles allowed.

Front end ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``band_a_valid``, ``band_a_data``, ``band_b_valid``, ``band_b_data``
     - in
     - 1, 64, 1, 64
     - band beats, straight from the top ports
   * - ``accept``
     - in
     - 1
     - the beat now in stage 2 is accepted
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 6, 10
     - configuration word from the top's copy
   * - ``win_valid``
     - out
     - 1
     - both bands' windows are valid
   * - ``win_a``, ``win_b``
     - out
     - 4 x WIN_BITS each
     - slice s window in bits [s x WIN_BITS +: WIN_BITS]
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, outputs tied low in the RTL

Configuration word addresses: 0 to 7 OFFSET_A, 8 to 15 OFFSET_B (8-bit values
in cfg_data[7:0]), 16 to 23 GAIN_A, 24 to 31 GAIN_B, 32 DELAY_A, 33 DELAY_B
(6 bits). A window holds TAPS + 1 samples, sample i in bits [8i+7:8i], where
sample TAPS is output position 2s+1 of the beat and sample TAPS-1 is position
2s. The older samples come from the previous beat of that band.

Tap slice ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - gated core clock
   * - ``ring_clk``
     - in
     - 1
     - ring clock, for the SRAM write ports
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``win_valid``, ``win_a``, ``win_b``
     - in
     - 1, WIN_BITS, WIN_BITS
     - windows from the front end
   * - ``lane_addr0``, ``lane_addr1``
     - in
     - 7, 7
     - {bank, phase index} for positions 2s and 2s+1, two cycles ahead of the window
   * - ``coef_wen``
     - in
     - 4
     - ring_clk write enable for SRAM {position, band}
   * - ``coef_waddr``, ``coef_wdata``
     - in
     - 7, 64
     - ring_clk write address {bank, phase} and word
   * - ``out_valid``, ``out_data``
     - out
     - 1, 20
     - positions 2s (bits 9:0) and 2s+1 (bits 19:10)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan, outputs tied low in the RTL
