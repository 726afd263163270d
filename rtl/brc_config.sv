// Commit and swap service, the core's active configuration and the status crossings.
// A commit is served only while the core is idle: the gates are opened, the held
// ring words are copied into the top's configuration and streamed to the front
// end, and then the request is acknowledged. The held words cannot change while
// the request is outstanding, so they are read across the domains as they stand.
// A swap request is served at once by loading the target bank.
module brc_config (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_rst_n_core,
  input  logic             commit_write,
  input  logic             bank_write,
  input  logic [24:0]      inc_word,
  input  logic [27:0]      modulus_word,
  input  logic [27:0]      init_word,
  input  logic [5:0]       delay_a_word,
  input  logic [5:0]       delay_b_word,
  input  logic [7:0][7:0]  offset_a_word,
  input  logic [7:0][7:0]  offset_b_word,
  input  logic [7:0][9:0]  gain_a_word,
  input  logic [7:0][9:0]  gain_b_word,
  input  logic             bank_word,
  output logic             busy_ring,
  output logic             commit_pending_ring,
  output logic             swap_pending_ring,
  output logic             core_reset_ring,
  output logic             active_bank_ring,
  output logic             swap_done_ring,

  input  logic             clk,
  input  logic             top_clk,
  input  logic             rst_n,
  input  logic             idle,
  output logic             copy_in_progress,
  output logic             active_bank,
  output logic [27:0]      init,
  output logic [27:0]      loop_step,
  output logic [29:0]      loop_step_wrap,
  output logic [7:1][27:0] lane_step,
  output logic [7:0][29:0] lane_step_wrap,
  output logic [5:0]       delay_b,
  output logic             cfg_valid,
  output logic [5:0]       cfg_addr,
  output logic [9:0]       cfg_data
);

  // The gated clocks tick from the second edge after the copy starts. Words
  // are sent from count FIRST_WORD on, and the copy ends a few cycles after
  // the last word so that the front end's clock still runs when it arrives.
  localparam logic [5:0] FIRST_WORD = 6'd2;
  localparam logic [5:0] CFG_WORDS = 6'd34;
  localparam logic [5:0] COPY_LAST = FIRST_WORD + CFG_WORDS + 6'd2;
  localparam logic [5:0] CORE_RESET_HOLD = 6'd56;

  logic [5:0] core_reset_count;
  logic       core_reset_q;
  logic       ring_reset_q;
  logic       requests_clear;
  logic       together_q;
  logic       serve_enable;
  logic       commit_pending;
  logic       swap_pending;
  logic       commit_served;
  logic [5:0] copy_count;
  logic [5:0] copy_word;
  logic       copy_sending;
  logic [9:0] copy_data;
  logic       busy_q;
  logic       swap_done_q;

  logic [24:0] inc;
  logic [27:0] modulus;
  logic [27:0] lane_step_3;
  logic [27:0] lane_step_5;
  logic [27:0] lane_step_6;
  logic [27:0] lane_step_7;

  // Core reset seen from the ring: a flag that the core's reset raises and
  // that stays up for CORE_RESET_HOLD cycles after the reset ends. Once the
  // ring's reset pin has been seen low while the flag is up, the core serves
  // no request until the flag falls, so that when both resets come together
  // the ring has cleared its requests, within four ring_clk cycles of the
  // flag, before the core can see them again. A core reset alone holds
  // nothing back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_count <= CORE_RESET_HOLD;
      core_reset_q <= 1'b1;
    end else begin
      if (core_reset_count != 6'd0) begin
        core_reset_count <= core_reset_count - 6'd1;
      end
      core_reset_q <= core_reset_count != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    together_q <= core_reset_q & (together_q | ~ring_rst_n_core);
  end

  assign serve_enable = rst_n & ~(core_reset_q & (together_q | ~ring_rst_n_core));

  brc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset_q),
    .q   (core_reset_ring)
  );

  // Both resets together clear the requests: the ring node sees the core's
  // flag at an edge at which it is in reset, or was at the edge before, which
  // covers the lag of the flag's synchronizer. No COMMIT or BANK write
  // executes while the flag is seen, so no new request is cleared.
  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ~ring_rst_n;
  end

  assign requests_clear = core_reset_ring & (~ring_rst_n | ring_reset_q);

  // requests
  brc_handshake u_commit_handshake (
    .ring_clk        (ring_clk),
    .clear           (requests_clear),
    .request_set     (commit_write),
    .outstanding     (commit_pending_ring),
    .clk             (clk),
    .serve_enable    (serve_enable),
    .served          (commit_served),
    .pending         (commit_pending)
  );

  brc_handshake u_swap_handshake (
    .ring_clk        (ring_clk),
    .clear           (requests_clear),
    .request_set     (bank_write),
    .outstanding     (swap_pending_ring),
    .clk             (clk),
    .serve_enable    (serve_enable),
    .served          (swap_pending),
    .pending         (swap_pending)
  );

  // commit copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_in_progress <= 1'b0;
      copy_count <= '0;
    end else if (!copy_in_progress) begin
      copy_in_progress <= commit_pending & idle;
      copy_count <= '0;
    end else begin
      copy_in_progress <= copy_count != COPY_LAST;
      copy_count <= copy_count + 6'd1;
    end
  end

  assign commit_served = copy_in_progress & (copy_count == COPY_LAST);

  // front end configuration words
  assign copy_word = copy_count - FIRST_WORD;
  assign copy_sending = copy_in_progress & (copy_count >= FIRST_WORD) & (copy_word < CFG_WORDS);

  always_comb begin
    copy_data = '0;
    case (copy_word[5:3])
      3'd0: copy_data[7:0] = offset_a_word[copy_word[2:0]];
      3'd1: copy_data[7:0] = offset_b_word[copy_word[2:0]];
      3'd2: copy_data = gain_a_word[copy_word[2:0]];
      3'd3: copy_data = gain_b_word[copy_word[2:0]];
      default: copy_data[5:0] = copy_word[0] ? delay_b_word : delay_a_word;
    endcase
  end

  always_ff @(posedge top_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= copy_sending;
    end
  end

  always_ff @(posedge top_clk) begin
    cfg_addr <= copy_word;
    cfg_data <= copy_data;
  end

  // active configuration of the sequencer
  always_ff @(posedge top_clk) begin
    if (!rst_n) begin
      inc <= '0;
      modulus <= '0;
      init <= '0;
      delay_b <= '0;
    end else if (copy_in_progress) begin
      inc <= inc_word;
      modulus <= modulus_word;
      init <= init_word;
      delay_b <= delay_b_word;
    end
  end

  // multiples of INC, one adder each
  always_ff @(posedge top_clk) begin
    lane_step_3 <= {3'b000, inc} + {2'b00, inc, 1'b0};
    lane_step_5 <= {3'b000, inc} + {1'b0, inc, 2'b00};
    lane_step_6 <= {2'b00, inc, 1'b0} + {1'b0, inc, 2'b00};
    lane_step_7 <= {inc, 3'b000} - {3'b000, inc};
  end

  assign lane_step[1] = {3'b000, inc};
  assign lane_step[2] = {2'b00, inc, 1'b0};
  assign lane_step[3] = lane_step_3;
  assign lane_step[4] = {1'b0, inc, 2'b00};
  assign lane_step[5] = lane_step_5;
  assign lane_step[6] = lane_step_6;
  assign lane_step[7] = lane_step_7;
  assign loop_step = {inc, 3'b000};

  // the same less MODULUS, in 30-bit two's complement
  always_ff @(posedge top_clk) begin
    lane_step_wrap[0] <= 30'd0 - {2'b00, modulus};
    for (int k = 1; k < 8; k++) begin
      lane_step_wrap[k] <= {2'b00, lane_step[k]} - {2'b00, modulus};
    end
    loop_step_wrap <= {2'b00, loop_step} - {2'b00, modulus};
  end

  // bank swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
    end else if (swap_pending) begin
      active_bank <= bank_word;
    end
  end

  // status crossings
  // BUSY reads 1 in reset as well, so that the ring never sees the core idle
  // between its reset and the drain that follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= ~idle | copy_in_progress;
    end
  end

  // Spare status bit for the deferred bank swap, kept with its crossing. It
  // reads 0 in this revision.
  always_ff @(posedge clk) begin
    swap_done_q <= 1'b0;
  end

  brc_sync u_busy_sync (
    .clk (ring_clk),
    .d   (busy_q),
    .q   (busy_ring)
  );

  brc_sync u_active_bank_sync (
    .clk (ring_clk),
    .d   (active_bank),
    .q   (active_bank_ring)
  );

  brc_sync u_swap_done_sync (
    .clk (ring_clk),
    .d   (swap_done_q),
    .q   (swap_done_ring)
  );

endmodule
