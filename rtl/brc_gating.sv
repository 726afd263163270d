// Drain counter, gate enable registers and the six root clock gates.
// The gates are open in reset, while run is high, for DRAIN_CYCLES after run
// falls or a core reset ends, and during a configuration copy. The drain after
// a reset lets every partition take its registered reset before the gates close. Each gate has its own enable register
// on the ungated clock, so that the enable is timed against the gate's clock.
module brc_gating
  import brc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_q,
  input  logic       copy_in_progress,
  input  logic       scan_en,
  output logic       idle,
  output logic       fe_clk,
  output logic [3:0] slice_clk,
  output logic       top_clk
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic [DRAIN_BITS-1:0] drain_count;
  logic                  draining;
  logic                  gate_open;
  logic [5:0]            enable_q;

  // drain counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (run_q) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign draining = drain_count != '0;
  assign idle = ~run_q & ~draining;

  // enable registers
  assign gate_open = ~rst_n | run_q | draining | copy_in_progress;

  always_ff @(posedge clk) begin
    enable_q <= {6{gate_open}};
  end

  // gates: front end, slices 0 to 3, top
  brc_clock_gate u_fe_gate (
    .clk       (clk),
    .enable    (enable_q[0]),
    .scan_en   (scan_en),
    .gated_clk (fe_clk)
  );

  for (genvar s = 0; s < 4; s++) begin : g_slice_gate
    brc_clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (enable_q[s+1]),
      .scan_en   (scan_en),
      .gated_clk (slice_clk[s])
    );
  end

  brc_clock_gate u_top_gate (
    .clk       (clk),
    .enable    (enable_q[5]),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

endmodule
