// Four-state check that no one-bit output of the top is unknown once reset has ended
`timescale 1ns/1ps

module xcheck_tb;
  localparam int RESET_RING_CYCLES = 30;
  localparam int CHECK_CYCLES = 2000;
  localparam int REPORT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        band_a_valid = 1'b0;
  logic [63:0] band_a_data = '0;
  logic        band_b_valid = 1'b0;
  logic [63:0] band_b_data = '0;
  logic        run = 1'b0;
  logic        resync = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire         sample_valid;
  wire  [79:0] sample_data;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;
  wire  [11:0] scan_out;

  brc dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .band_a_valid   (band_a_valid),
    .band_a_data    (band_a_data),
    .band_b_valid   (band_b_valid),
    .band_b_data    (band_b_data),
    .run            (run),
    .resync         (resync),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, asynchronous to each other
  always #0.4715 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // both resets held long enough for every synchronizer and register to see them
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
  end

  // known stimulus: traffic on both bands, run raised and dropped, a resync, status reads on the ring
  int core_cycle = 0;
  always @(posedge clk) begin
    #0.1;
    core_cycle <= core_cycle + 1;
    band_a_valid <= $urandom_range(0, 3) != 0;
    band_b_valid <= $urandom_range(0, 3) != 0;
    band_a_data <= {$urandom, $urandom};
    band_b_data <= {$urandom, $urandom};
    run <= rst_n && (core_cycle % 600) > 40 && (core_cycle % 600) < 450;
    resync <= rst_n && (core_cycle % 600) == 20;
  end

  int ring_cycle = 0;
  always @(posedge ring_clk) begin
    #0.5;
    ring_cycle <= ring_cycle + 1;
    ring_in_valid <= ring_rst_n && ring_cycle % 7 == 3;
    // read of STATUS (0x842) at station 0, else an idle link
    ring_in_data <= (ring_rst_n && ring_cycle % 7 == 3) ? {1'b0, 1'b0, 2'd0, 12'h842, 32'd0} : '0;
  end

  // checks, mid-cycle
  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;
  int sample_valid_high = 0;
  int ring_out_valid_high = 0;
  always @(negedge clk) begin
    if (rst_n) begin
      core_checks <= core_checks + 1;
      if (sample_valid === 1'b1) sample_valid_high <= sample_valid_high + 1;
      if ($isunknown(sample_valid)) begin
        unknown <= unknown + 1;
        if (unknown < REPORT_LIMIT) $error("sample_valid is %b at %0t", sample_valid, $realtime);
      end
    end
  end
  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      ring_checks <= ring_checks + 1;
      if (ring_out_valid === 1'b1) ring_out_valid_high <= ring_out_valid_high + 1;
      if ($isunknown(ring_out_valid)) begin
        unknown <= unknown + 1;
        if (unknown < REPORT_LIMIT) $error("ring_out_valid is %b at %0t", ring_out_valid, $realtime);
      end
    end
  end

  initial begin
    wait (rst_n);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XCHECK outputs sample_valid ring_out_valid");
    $display("XCHECK core_checks %0d ring_checks %0d unknown %0d", core_checks, ring_checks, unknown);
    $display("XCHECK high sample_valid %0d ring_out_valid %0d", sample_valid_high, ring_out_valid_high);
    $finish;
  end
endmodule
