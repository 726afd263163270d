// Reset synchronizer: the pin is sampled by two flops and used as a synchronous reset
module brc_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  output logic rst_n
);

  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= pin_rst_n;
    rst_n <= meta_q;
  end

endmodule
