// Register ring node with the register map, the held words and the coefficient write bus.
// Every flit is passed on one cycle later with its station decremented. A flit
// that arrives with done 0 at station 0 is executed here unless the refusal
// rules hold it back, in which case it goes on undone to be sent again.
module brc_ring_node (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in_valid,
  input  logic [47:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic [47:0]      ring_out_data,

  input  logic             busy,
  input  logic             commit_pending,
  input  logic             swap_pending,
  input  logic             core_reset,
  input  logic             active_bank,
  input  logic             swap_done,
  output logic             commit_write,
  output logic             bank_write,

  output logic [24:0]      inc_word,
  output logic [27:0]      modulus_word,
  output logic [27:0]      init_word,
  output logic [5:0]       delay_a_word,
  output logic [5:0]       delay_b_word,
  output logic [7:0][7:0]  offset_a_word,
  output logic [7:0][7:0]  offset_b_word,
  output logic [7:0][9:0]  gain_a_word,
  output logic [7:0][9:0]  gain_b_word,
  output logic             bank_word,

  output logic [15:0]      coef_wen,
  output logic [6:0]       coef_waddr,
  output logic [63:0]      coef_wdata
);

  logic        flit_write;
  logic        flit_done;
  logic [1:0]  flit_station;
  logic [11:0] flit_address;
  logic [31:0] flit_data;

  logic is_coef;
  logic is_coef_high;
  logic is_inc;
  logic is_modulus;
  logic is_init;
  logic is_delay;
  logic is_offset_a;
  logic is_offset_b;
  logic is_gain_a;
  logic is_gain_b;
  logic is_commit;
  logic is_bank;
  logic is_status;
  logic is_held;

  logic        addressed;
  logic        refused;
  logic        execute;
  logic        write_execute;
  logic        read_execute;
  logic [31:0] read_data;
  logic [31:0] coef_high;

  // flit fields
  assign flit_write = ring_in_data[47];
  assign flit_done = ring_in_data[46];
  assign flit_station = ring_in_data[45:44];
  assign flit_address = ring_in_data[43:32];
  assign flit_data = ring_in_data[31:0];

  // address decode
  assign is_coef = ~flit_address[11];
  assign is_coef_high = flit_address == 12'h800;
  assign is_inc = flit_address == 12'h801;
  assign is_modulus = flit_address == 12'h802;
  assign is_init = flit_address == 12'h803;
  assign is_delay = flit_address == 12'h804;
  assign is_offset_a = flit_address[11:3] == 9'h102;
  assign is_offset_b = flit_address[11:3] == 9'h103;
  assign is_gain_a = flit_address[11:3] == 9'h104;
  assign is_gain_b = flit_address[11:3] == 9'h105;
  assign is_commit = flit_address == 12'h840;
  assign is_bank = flit_address == 12'h841;
  assign is_status = flit_address == 12'h842;
  assign is_held = is_inc | is_modulus | is_init | is_delay | is_offset_a | is_offset_b | is_gain_a | is_gain_b;

  // execute or refuse
  // Flits that arrive during the ring reset are dropped, so nothing executes.
  assign addressed = ring_rst_n & ring_in_valid & ~flit_done & (flit_station == 2'd0);
  assign refused = flit_write & (
      (is_commit & (core_reset | busy | commit_pending | swap_pending))
    | (is_bank & (core_reset | commit_pending | swap_pending))
    | (is_held & commit_pending));
  assign execute = addressed & ~refused;
  assign write_execute = execute & flit_write;
  assign read_execute = execute & ~flit_write;

  assign commit_write = write_execute & is_commit;
  assign bank_write = write_execute & is_bank;

  // read data
  always_comb begin
    read_data = '0;
    if (is_coef_high) begin
      read_data = coef_high;
    end else if (is_inc) begin
      read_data[24:0] = inc_word;
    end else if (is_modulus) begin
      read_data[27:0] = modulus_word;
    end else if (is_init) begin
      read_data[27:0] = init_word;
    end else if (is_delay) begin
      read_data[5:0] = delay_a_word;
      read_data[13:8] = delay_b_word;
    end else if (is_offset_a) begin
      read_data[7:0] = offset_a_word[flit_address[2:0]];
    end else if (is_offset_b) begin
      read_data[7:0] = offset_b_word[flit_address[2:0]];
    end else if (is_gain_a) begin
      read_data[9:0] = gain_a_word[flit_address[2:0]];
    end else if (is_gain_b) begin
      read_data[9:0] = gain_b_word[flit_address[2:0]];
    end else if (is_bank) begin
      read_data[0] = bank_word;
    end else if (is_status) begin
      read_data[5:0] = {swap_done, active_bank, core_reset, swap_pending, commit_pending, busy};
    end
  end

  // pass-through register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data <= '0;
      end else begin
        ring_out_data[47] <= flit_write;
        ring_out_data[46] <= flit_done | execute;
        ring_out_data[45:44] <= flit_station - 2'd1;
        ring_out_data[43:32] <= flit_address;
        ring_out_data[31:0] <= read_execute ? read_data : flit_data;
      end
    end
  end

  // held words, kept through both resets
  always_ff @(posedge ring_clk) begin
    if (write_execute && is_inc) begin
      inc_word <= flit_data[24:0];
    end
    if (write_execute && is_modulus) begin
      modulus_word <= flit_data[27:0];
    end
    if (write_execute && is_init) begin
      init_word <= flit_data[27:0];
    end
    if (write_execute && is_delay) begin
      delay_a_word <= flit_data[5:0];
      delay_b_word <= flit_data[13:8];
    end
    if (write_execute && is_offset_a) begin
      offset_a_word[flit_address[2:0]] <= flit_data[7:0];
    end
    if (write_execute && is_offset_b) begin
      offset_b_word[flit_address[2:0]] <= flit_data[7:0];
    end
    if (write_execute && is_gain_a) begin
      gain_a_word[flit_address[2:0]] <= flit_data[9:0];
    end
    if (write_execute && is_gain_b) begin
      gain_b_word[flit_address[2:0]] <= flit_data[9:0];
    end
    if (bank_write) begin
      bank_word <= flit_data[0];
    end
  end

  // coefficient high half
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      coef_high <= '0;
    end else if (write_execute && is_coef_high) begin
      coef_high <= flit_data;
    end
  end

  // coefficient write bus, SRAM {slice, position, band} from address bits 10:7
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      coef_wen <= '0;
    end else if (write_execute && is_coef) begin
      coef_wen <= 16'd1 << flit_address[10:7];
    end else begin
      coef_wen <= '0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_execute && is_coef) begin
      coef_waddr <= flit_address[6:0];
      coef_wdata <= {coef_high, flit_data};
    end
  end

endmodule
