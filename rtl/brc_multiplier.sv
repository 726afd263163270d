// Sample by coefficient multiplier, 8-bit signed by 10-bit signed, two register stages
module brc_multiplier (
  input  logic        clk,
  input  logic [7:0]  sample,
  input  logic [9:0]  coefficient,
  output logic [17:0] product
);

  logic signed [7:0]  sample_signed;
  logic signed [4:0]  coefficient_high;
  logic signed [5:0]  coefficient_low;
  logic signed [12:0] partial_high;
  logic signed [12:0] partial_low;

  // coefficient = 32 x high (signed) + low (unsigned)
  assign sample_signed = sample;
  assign coefficient_high = coefficient[9:5];
  assign coefficient_low = {1'b0, coefficient[4:0]};

  // partial products
  always_ff @(posedge clk) begin
    partial_high <= 13'(sample_signed) * 13'(coefficient_high);
    partial_low <= 13'(sample_signed) * 13'(coefficient_low);
  end

  // sum
  always_ff @(posedge clk) begin
    product <= {partial_high, 5'd0} + 18'(partial_low);
  end

endmodule
