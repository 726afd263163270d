// Front end: input correction, band delay and window forming (stages 1 to 7).
// Both bands are registered, corrected for offset and gain per sub-ADC and
// delayed by their programmed delay. Each slice then gets, per band, a window
// of TAPS+1 consecutive samples that ends at its second output position and
// reaches back into the previous beat.
module brc_fe
  import brc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  band_a_valid,
  input  logic [63:0]           band_a_data,
  input  logic                  band_b_valid,
  input  logic [63:0]           band_b_data,
  input  logic                  accept,
  input  logic                  cfg_valid,
  input  logic [5:0]            cfg_addr,
  input  logic [9:0]            cfg_data,
  output logic                  win_valid,
  output logic [4*WIN_BITS-1:0] win_a,
  output logic [4*WIN_BITS-1:0] win_b,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int HISTORY_BITS = 8 * (TAPS - 1);

  logic            config_valid;
  logic [5:0]      config_address;
  logic [9:0]      config_data;
  logic [7:0][7:0] offset_a;
  logic [7:0][7:0] offset_b;
  logic [7:0][9:0] gain_a;
  logic [7:0][9:0] gain_b;
  logic [5:0]      delay_a;
  logic [5:0]      delay_b;

  logic                    input_a_valid;
  logic [63:0]             input_a_data;
  logic                    reset_n;
  logic                    input_b_valid;
  logic [63:0]             input_b_data;
  logic                    corrected_a_valid;
  logic [63:0]             corrected_a_data;
  logic                    corrected_b_valid;
  logic [63:0]             corrected_b_data;
  logic                    delayed_a_valid;
  logic [63:0]             delayed_a_data;
  logic [HISTORY_BITS-1:0] history_a;
  logic                    delayed_b_valid;
  logic [63:0]             delayed_b_data;
  logic [HISTORY_BITS-1:0] history_b;
  logic [HISTORY_BITS+63:0] stream_a;
  logic [HISTORY_BITS+63:0] stream_b;

  // local reset
  // The reset input is registered once at the pin, because it fans out to
  // some 330 registers and a partition input may take a fifth of the period.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    config_address <= cfg_addr;
    config_data <= cfg_data;
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 8; k++) begin
        offset_a[k] <= 8'd0;
        offset_b[k] <= 8'd0;
        gain_a[k] <= 10'd512;
        gain_b[k] <= 10'd512;
      end
      delay_a <= 6'd0;
      delay_b <= 6'd0;
    end else if (config_valid) begin
      for (int k = 0; k < 8; k++) begin
        if (config_address == 6'(k)) begin
          offset_a[k] <= config_data[7:0];
        end
        if (config_address == 6'(8 + k)) begin
          offset_b[k] <= config_data[7:0];
        end
        if (config_address == 6'(16 + k)) begin
          gain_a[k] <= config_data;
        end
        if (config_address == 6'(24 + k)) begin
          gain_b[k] <= config_data;
        end
      end
      if (config_address == 6'd32) begin
        delay_a <= config_data[5:0];
      end
      if (config_address == 6'd33) begin
        delay_b <= config_data[5:0];
      end
    end
  end

  // stage 1: input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_a_valid <= 1'b0;
      input_b_valid <= 1'b0;
    end else begin
      input_a_valid <= band_a_valid;
      input_b_valid <= band_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_a_data <= band_a_valid ? band_a_data : 64'd0;
    input_b_data <= band_b_valid ? band_b_data : 64'd0;
  end

  // stages 2 to 4: correction
  brc_fe_correct u_correct_a (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_data   (input_a_data),
    .in_valid  (input_a_valid),
    .accept    (accept),
    .offset    (offset_a),
    .gain      (gain_a),
    .out_data  (corrected_a_data),
    .out_valid (corrected_a_valid)
  );

  brc_fe_correct u_correct_b (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_data   (input_b_data),
    .in_valid  (input_b_valid),
    .accept    (accept),
    .offset    (offset_b),
    .gain      (gain_b),
    .out_data  (corrected_b_data),
    .out_valid (corrected_b_valid)
  );

  // stages 5 and 6: band delay
  brc_fe_delay u_delay_a (
    .clk       (clk),
    .rst_n     (reset_n),
    .delay     (delay_a),
    .in_data   (corrected_a_data),
    .in_valid  (corrected_a_valid),
    .out_data  (delayed_a_data),
    .out_valid (delayed_a_valid),
    .history   (history_a)
  );

  brc_fe_delay u_delay_b (
    .clk       (clk),
    .rst_n     (reset_n),
    .delay     (delay_b),
    .in_data   (corrected_b_data),
    .in_valid  (corrected_b_valid),
    .out_data  (delayed_b_data),
    .out_valid (delayed_b_valid),
    .history   (history_b)
  );

  // stage 7: windows
  // Stream sample m is at time 8t - (TAPS-1) + m of beat t, so slice s starts at sample 2s.
  assign stream_a = {delayed_a_data, history_a};
  assign stream_b = {delayed_b_data, history_b};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= delayed_a_valid & delayed_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      win_a[s*WIN_BITS +: WIN_BITS] <= stream_a[16*s +: WIN_BITS];
      win_b[s*WIN_BITS +: WIN_BITS] <= stream_b[16*s +: WIN_BITS];
    end
  end

  // scan is stitched in the flow
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 2'b00;

endmodule
