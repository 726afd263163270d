// Tap slice: coefficient memories and the FIRs of output positions 2s and 2s+1 (stages 7 to 14).
// Each position reads one coefficient word per band from its two memories at
// its lane address, while the windows wait one extra stage for the memory's
// read register and the coefficient register. The memories are written from
// the ring on ring_clk.
module brc_slice
  import brc_pkg::*;
(
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                rst_n,
  input  logic                win_valid,
  input  logic [WIN_BITS-1:0] win_a,
  input  logic [WIN_BITS-1:0] win_b,
  input  logic [6:0]          lane_addr0,
  input  logic [6:0]          lane_addr1,
  input  logic [3:0]          coef_wen,
  input  logic [6:0]          coef_waddr,
  input  logic [63:0]         coef_wdata,
  output logic                out_valid,
  output logic [19:0]         out_data,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  localparam int COEF_BITS = 10 * TAPS;

  logic [6:0]           lane_address [2];
  logic [WIN_BITS-1:0]  window_a;
  logic [WIN_BITS-1:0]  window_b;
  logic [WIN_BITS-1:0]  aligned_a;
  logic [WIN_BITS-1:0]  aligned_b;
  logic [COEF_BITS-1:0] coefficients [4];
  logic [14:8]          valid;

  // stage 7: lane addresses
  always_ff @(posedge clk) begin
    lane_address[0] <= lane_addr0;
    lane_address[1] <= lane_addr1;
  end

  // stage 8: windows
  always_ff @(posedge clk) begin
    window_a <= win_a;
    window_b <= win_b;
  end

  // stage 9: windows aligned with the coefficients
  always_ff @(posedge clk) begin
    aligned_a <= window_a;
    aligned_b <= window_b;
  end

  // valid through stages 8 to 14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:8], win_valid};
    end
  end

  assign out_valid = valid[14];

  // stages 8 and 9: coefficient memories {position, band} and registers
  // The macro's read data arrives about 220 ps after the clock, so it is registered before the multipliers.
  for (genvar m = 0; m < 4; m++) begin : g_memory
    logic [63:0] word;

    brc_coef_ram u_ram (
      .read_clk      (clk),
      .read_enable   (1'b1),
      .read_address  (lane_address[m/2]),
      .read_data     (word),
      .write_clk     (ring_clk),
      .write_enable  (coef_wen[m]),
      .write_address (coef_waddr),
      .write_data    (coef_wdata)
    );

    logic unused_word;
    assign unused_word = ^word[63:COEF_BITS];

    always_ff @(posedge clk) begin
      coefficients[m] <= word[COEF_BITS-1:0];
    end
  end

  // stages 10 to 14: one FIR per position
  // Position p, tap j takes window sample TAPS-1+p-j.
  for (genvar p = 0; p < 2; p++) begin : g_position
    logic [TAPS-1:0][7:0] samples_a;
    logic [TAPS-1:0][7:0] samples_b;
    logic [TAPS-1:0][9:0] coefficients_a;
    logic [TAPS-1:0][9:0] coefficients_b;

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      assign samples_a[j] = aligned_a[8*(TAPS-1+p-j) +: 8];
      assign samples_b[j] = aligned_b[8*(TAPS-1+p-j) +: 8];
    end

    assign coefficients_a = coefficients[2*p];
    assign coefficients_b = coefficients[2*p+1];

    brc_slice_fir u_fir (
      .clk            (clk),
      .samples_a      (samples_a),
      .samples_b      (samples_b),
      .coefficients_a (coefficients_a),
      .coefficients_b (coefficients_b),
      .result         (out_data[10*p +: 10])
    );
  end

  // scan is stitched in the flow
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 2'b00;

endmodule
