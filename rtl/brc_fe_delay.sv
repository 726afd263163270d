// Band delay line of one band (stages 5 and 6).
// Every beat is written to a 64-word memory at the write pointer and read back
// DELAY cycles later, with its valid bit in a register vector indexed the same
// way. A delay of 0 takes the bypass register and keeps the memory read
// disabled, so the memory never reads and writes one word in one cycle. The
// output register forces invalid beats to zero and keeps the last TAPS-1
// samples of the previous beat as history.
module brc_fe_delay
  import brc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [5:0]                delay,
  input  logic [63:0]               in_data,
  input  logic                      in_valid,
  output logic [63:0]               out_data,
  output logic                      out_valid,
  output logic [8*(TAPS-1)-1:0]     history
);

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        bypass;
  logic [63:0] valid_line;
  logic        line_valid;
  logic [63:0] line_data;
  logic        bypass_valid;
  logic [63:0] bypass_data;
  logic        delayed_valid;
  logic [63:0] delayed_data;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      bypass <= 1'b1;
    end else begin
      write_pointer <= write_pointer + 6'd1;
      read_pointer <= write_pointer + 6'd1 - delay;
      bypass <= delay == 6'd0;
    end
  end

  // stage 5: memory, valid vector and bypass
  brc_delay_ram u_ram (
    .clk           (clk),
    .read_enable   (~bypass),
    .read_address  (read_pointer),
    .read_data     (line_data),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    (in_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= 64'd0;
      line_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      valid_line[write_pointer] <= in_valid;
      line_valid <= valid_line[read_pointer];
      bypass_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bypass_data <= in_data;
  end

  assign delayed_valid = bypass ? bypass_valid : line_valid;
  assign delayed_data = bypass ? bypass_data : line_data;

  // stage 6: output and history
  // The memory can hold stale or unwritten words, so invalid beats are zeroed here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= delayed_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= delayed_valid ? delayed_data : 64'd0;
    history <= out_data[63 -: 8*(TAPS-1)];
  end

endmodule
