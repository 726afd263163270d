// Offset and gain correction of one band (stages 2 to 4).
// Each sample has the offset of its sub-ADC subtracted at 9 bits, is
// multiplied by the unsigned gain (512 is unity), then rounded half up and
// saturated back to 8 bits. A beat that is invalid or not accepted leaves
// stage 4 as zeros.
module brc_fe_correct (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     in_data,
  input  logic            in_valid,
  input  logic            accept,
  input  logic [7:0][7:0] offset,
  input  logic [7:0][9:0] gain,
  output logic [63:0]     out_data,
  output logic            out_valid
);

  logic difference_valid;
  logic product_valid;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
      product_valid <= difference_valid & accept;
      out_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_sample
    logic signed [7:0]  sample;
    logic signed [7:0]  sample_offset;
    logic signed [10:0] sample_gain;
    logic signed [8:0]  difference;
    logic signed [10:0] product_high;
    logic signed [9:0]  shifted;
    logic               in_range;
    logic [7:0]         saturated;

    assign sample = in_data[8*k +: 8];
    assign sample_offset = offset[k];
    assign sample_gain = {1'b0, gain[k]};

    // stage 2: offset
    always_ff @(posedge clk) begin
      difference <= 9'(sample) - 9'(sample_offset);
    end

    // stage 3: gain
    // The product's low 8 bits only reach the rounding through floor division,
    // so they are not kept: (p + 256) >>> 9 equals ((p >>> 8) + 1) >>> 1.
    always_ff @(posedge clk) begin
      product_high <= 11'((19'(difference) * 19'(sample_gain)) >>> 8);
    end

    // round and saturate
    assign shifted = 10'((product_high + 11'sd1) >>> 1);
    assign in_range = shifted[9:7] == {3{shifted[9]}};
    assign saturated = in_range ? shifted[7:0] : {shifted[9], {7{~shifted[9]}}};

    // stage 4
    always_ff @(posedge clk) begin
      out_data[8*k +: 8] <= product_valid ? saturated : 8'd0;
    end
  end

endmodule
