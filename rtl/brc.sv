// Jetty-BRC band recombiner, top level.
// The top takes run and resync, runs the phase sequencer and forms the lane
// addresses, and holds the register ring node, the configuration crossings and
// the root clock gates. The front end and the four tap slices do the data path,
// and the output register here joins the slices' samples into one beat.
module brc
  import brc_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        band_a_valid,
  input  logic [63:0] band_a_data,
  input  logic        band_b_valid,
  input  logic [63:0] band_b_data,
  input  logic        run,
  input  logic        resync,
  output logic        sample_valid,
  output logic [79:0] sample_data,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  logic core_rst_n;
  logic ring_node_rst_n;
  logic ring_rst_n_core;
  logic [4:0] partition_rst_n;

  logic fe_clk;
  logic [3:0] slice_clk;
  logic top_clk;
  logic idle;

  logic run_q;
  logic accept;
  logic [27:0] acc;
  logic copy_in_progress;
  logic active_bank;
  logic [27:0] init;
  logic [27:0] loop_step;
  logic [29:0] loop_step_wrap;
  logic [7:1][27:0] lane_step;
  logic [7:0][29:0] lane_step_wrap;
  logic [5:0] delay_b;
  logic [7:0][6:0] lane_addr;

  logic cfg_valid;
  logic [5:0] cfg_addr;
  logic [9:0] cfg_data;
  logic win_valid;
  logic [4*WIN_BITS-1:0] win_a;
  logic [4*WIN_BITS-1:0] win_b;
  logic [3:0] slice_valid;
  logic [3:0][19:0] slice_data;

  logic busy_ring;
  logic commit_pending_ring;
  logic swap_pending_ring;
  logic core_reset_ring;
  logic active_bank_ring;
  logic swap_done_ring;
  logic commit_write;
  logic bank_write;
  logic [24:0] inc_word;
  logic [27:0] modulus_word;
  logic [27:0] init_word;
  logic [5:0] delay_a_word;
  logic [5:0] delay_b_word;
  logic [7:0][7:0] offset_a_word;
  logic [7:0][7:0] offset_b_word;
  logic [7:0][9:0] gain_a_word;
  logic [7:0][9:0] gain_b_word;
  logic bank_word;
  logic [15:0] coef_wen;
  logic [6:0] coef_waddr;
  logic [63:0] coef_wdata;

  // resets
  brc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  brc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .rst_n     (ring_node_rst_n)
  );

  // The ring's reset as the core sees it, for the requests' crossing only
  brc_reset_sync u_ring_reset_core_sync (
    .clk       (clk),
    .pin_rst_n (ring_rst_n),
    .rst_n     (ring_rst_n_core)
  );

  // One reset register per partition, placed at its pin.
  always_ff @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
  end

  // clock gates
  brc_gating u_gating (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run_q            (run_q),
    .copy_in_progress (copy_in_progress),
    .scan_en          (scan_en),
    .idle             (idle),
    .fe_clk           (fe_clk),
    .slice_clk        (slice_clk),
    .top_clk          (top_clk)
  );

  // phase sequencer and lane addresses
  brc_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .resync           (resync),
    .copy_in_progress (copy_in_progress),
    .init             (init),
    .loop_step        (loop_step),
    .loop_step_wrap   (loop_step_wrap),
    .delay_b          (delay_b),
    .run_q            (run_q),
    .accept           (accept),
    .acc              (acc)
  );

  brc_lanes u_lanes (
    .clk            (top_clk),
    .acc            (acc),
    .lane_step      (lane_step),
    .lane_step_wrap (lane_step_wrap),
    .active_bank    (active_bank),
    .lane_addr      (lane_addr)
  );

  // register ring and configuration
  brc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .busy           (busy_ring),
    .commit_pending (commit_pending_ring),
    .swap_pending   (swap_pending_ring),
    .core_reset     (core_reset_ring),
    .active_bank    (active_bank_ring),
    .swap_done      (swap_done_ring),
    .commit_write   (commit_write),
    .bank_write     (bank_write),
    .inc_word       (inc_word),
    .modulus_word   (modulus_word),
    .init_word      (init_word),
    .delay_a_word   (delay_a_word),
    .delay_b_word   (delay_b_word),
    .offset_a_word  (offset_a_word),
    .offset_b_word  (offset_b_word),
    .gain_a_word    (gain_a_word),
    .gain_b_word    (gain_b_word),
    .bank_word      (bank_word),
    .coef_wen       (coef_wen),
    .coef_waddr     (coef_waddr),
    .coef_wdata     (coef_wdata)
  );

  brc_config u_config (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_node_rst_n),
    .ring_rst_n_core     (ring_rst_n_core),
    .commit_write        (commit_write),
    .bank_write          (bank_write),
    .inc_word            (inc_word),
    .modulus_word        (modulus_word),
    .init_word           (init_word),
    .delay_a_word        (delay_a_word),
    .delay_b_word        (delay_b_word),
    .offset_a_word       (offset_a_word),
    .offset_b_word       (offset_b_word),
    .gain_a_word         (gain_a_word),
    .gain_b_word         (gain_b_word),
    .bank_word           (bank_word),
    .busy_ring           (busy_ring),
    .commit_pending_ring (commit_pending_ring),
    .swap_pending_ring   (swap_pending_ring),
    .core_reset_ring     (core_reset_ring),
    .active_bank_ring    (active_bank_ring),
    .swap_done_ring      (swap_done_ring),
    .clk                 (clk),
    .top_clk             (top_clk),
    .rst_n               (core_rst_n),
    .idle                (idle),
    .copy_in_progress    (copy_in_progress),
    .active_bank         (active_bank),
    .init                (init),
    .loop_step           (loop_step),
    .loop_step_wrap      (loop_step_wrap),
    .lane_step           (lane_step),
    .lane_step_wrap      (lane_step_wrap),
    .delay_b             (delay_b),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data)
  );

  // front end
  brc_fe u_fe (
    .clk          (fe_clk),
    .rst_n        (partition_rst_n[0]),
    .band_a_valid (band_a_valid),
    .band_a_data  (band_a_data),
    .band_b_valid (band_b_valid),
    .band_b_data  (band_b_data),
    .accept       (accept),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .win_valid    (win_valid),
    .win_a        (win_a),
    .win_b        (win_b),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  // tap slices
  brc_slice u_slice0 (
    .clk        (slice_clk[0]),
    .ring_clk   (ring_clk),
    .rst_n      (partition_rst_n[1]),
    .win_valid  (win_valid),
    .win_a      (win_a[0*WIN_BITS +: WIN_BITS]),
    .win_b      (win_b[0*WIN_BITS +: WIN_BITS]),
    .lane_addr0 (lane_addr[0]),
    .lane_addr1 (lane_addr[1]),
    .coef_wen   (coef_wen[3:0]),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .out_valid  (slice_valid[0]),
    .out_data   (slice_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  brc_slice u_slice1 (
    .clk        (slice_clk[1]),
    .ring_clk   (ring_clk),
    .rst_n      (partition_rst_n[2]),
    .win_valid  (win_valid),
    .win_a      (win_a[1*WIN_BITS +: WIN_BITS]),
    .win_b      (win_b[1*WIN_BITS +: WIN_BITS]),
    .lane_addr0 (lane_addr[2]),
    .lane_addr1 (lane_addr[3]),
    .coef_wen   (coef_wen[7:4]),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .out_valid  (slice_valid[1]),
    .out_data   (slice_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  brc_slice u_slice2 (
    .clk        (slice_clk[2]),
    .ring_clk   (ring_clk),
    .rst_n      (partition_rst_n[3]),
    .win_valid  (win_valid),
    .win_a      (win_a[2*WIN_BITS +: WIN_BITS]),
    .win_b      (win_b[2*WIN_BITS +: WIN_BITS]),
    .lane_addr0 (lane_addr[4]),
    .lane_addr1 (lane_addr[5]),
    .coef_wen   (coef_wen[11:8]),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .out_valid  (slice_valid[2]),
    .out_data   (slice_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  brc_slice u_slice3 (
    .clk        (slice_clk[3]),
    .ring_clk   (ring_clk),
    .rst_n      (partition_rst_n[4]),
    .win_valid  (win_valid),
    .win_a      (win_a[3*WIN_BITS +: WIN_BITS]),
    .win_b      (win_b[3*WIN_BITS +: WIN_BITS]),
    .lane_addr0 (lane_addr[6]),
    .lane_addr1 (lane_addr[7]),
    .coef_wen   (coef_wen[15:12]),
    .coef_waddr (coef_waddr),
    .coef_wdata (coef_wdata),
    .out_valid  (slice_valid[3]),
    .out_data   (slice_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  // output register, stage 15
  always_ff @(posedge top_clk) begin
    if (!core_rst_n || !(&slice_valid)) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= 1'b1;
      sample_data <= slice_data;
    end
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[11:10] = 2'b00;

endmodule
