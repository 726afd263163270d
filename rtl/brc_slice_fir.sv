// FIR of one output position over both bands (stages 10 to 14).
// The 2 x TAPS products are summed per band, the two band sums and the
// rounding constant are added, and the result is shifted by 6 and saturated
// to 10 bits.
module brc_slice_fir
  import brc_pkg::*;
(
  input  logic                 clk,
  input  logic [TAPS-1:0][7:0] samples_a,
  input  logic [TAPS-1:0][7:0] samples_b,
  input  logic [TAPS-1:0][9:0] coefficients_a,
  input  logic [TAPS-1:0][9:0] coefficients_b,
  output logic [9:0]           result
);

  localparam int PAIRS = (TAPS + 1) / 2;

  logic signed [17:0] products_a [TAPS];
  logic signed [17:0] products_b [TAPS];
  logic signed [19:0] pairs_a [PAIRS];
  logic signed [19:0] pairs_b [PAIRS];
  logic signed [19:0] total_a;
  logic signed [19:0] total_b;
  logic signed [19:0] sum_a;
  logic signed [19:0] sum_b;
  logic signed [14:0] rounded;
  logic               in_range;
  logic [9:0]         saturated;

  // stages 10 and 11: multipliers
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic [17:0] product_a;
    logic [17:0] product_b;

    brc_multiplier u_multiplier_a (
      .clk         (clk),
      .sample      (samples_a[j]),
      .coefficient (coefficients_a[j]),
      .product     (product_a)
    );

    brc_multiplier u_multiplier_b (
      .clk         (clk),
      .sample      (samples_b[j]),
      .coefficient (coefficients_b[j]),
      .product     (product_b)
    );

    assign products_a[j] = product_a;
    assign products_b[j] = product_b;
  end

  // band sums as a tree: tap pairs first, then the pair sums
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    if (2 * i + 1 < TAPS) begin : g_two
      assign pairs_a[i] = 20'(products_a[2*i]) + 20'(products_a[2*i+1]);
      assign pairs_b[i] = 20'(products_b[2*i]) + 20'(products_b[2*i+1]);
    end else begin : g_one
      assign pairs_a[i] = 20'(products_a[2*i]);
      assign pairs_b[i] = 20'(products_b[2*i]);
    end
  end

  always_comb begin
    total_a = pairs_a[0];
    total_b = pairs_b[0];
    for (int i = 1; i < PAIRS; i++) begin
      total_a = total_a + pairs_a[i];
      total_b = total_b + pairs_b[i];
    end
  end

  // stage 12
  always_ff @(posedge clk) begin
    sum_a <= total_a;
    sum_b <= total_b;
  end

  // stage 13: rounding, only the bits above the shift are kept
  always_ff @(posedge clk) begin
    rounded <= 15'((21'(sum_a) + 21'(sum_b) + 21'sd32) >>> 6);
  end

  // stage 14: saturation
  assign in_range = rounded[14:9] == {6{rounded[14]}};
  assign saturated = in_range ? rounded[9:0] : {rounded[14], {9{~rounded[14]}}};

  always_ff @(posedge clk) begin
    result <= saturated;
  end

endmodule
