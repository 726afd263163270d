// Lane addresses {bank, phase index} of the eight output positions.
// Lane k takes acc + k*INC, less MODULUS when it reaches it, by the same
// two-adder form as the phase loop. The bank bit is the active bank.
module brc_lanes (
  input  logic            clk,
  input  logic [27:0]     acc,
  input  logic [7:1][27:0] lane_step,
  input  logic [7:0][29:0] lane_step_wrap,
  input  logic            active_bank,
  output logic [7:0][6:0] lane_addr
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][27:0] lane_sum;
  logic [7:0][29:0] lane_wrapped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       lane_wrap;
  logic [7:0][5:0]  lane_phase;

  // phase of each lane
  assign lane_sum[0] = acc;

  for (genvar k = 1; k < 8; k++) begin : g_sum
    assign lane_sum[k] = acc + lane_step[k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign lane_wrapped[k] = {2'b00, acc} + lane_step_wrap[k];
    assign lane_wrap[k] = ~lane_wrapped[k][29];
    assign lane_phase[k] = lane_wrap[k] ? lane_wrapped[k][27:22] : lane_sum[k][27:22];
  end

  // lane address register, stage 6
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      lane_addr[k] <= {active_bank, lane_phase[k]};
    end
  end

endmodule
