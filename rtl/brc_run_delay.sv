// Run and resync delayed by the band B delay, in step with the front end's delay line.
// Each cycle the pair is written at the write pointer and the entry at the pointer
// minus the delay is read into the output register, so the output is delay cycles
// behind the input plus one register. A delay of 0 takes the bypass instead.
module brc_run_delay (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] delay,
  input  logic       running_in,
  input  logic       resync_in,
  output logic       running_out,
  output logic       resync_out
);

  logic [63:0][1:0] entry_q;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [1:0]       read_entry;

  assign read_pointer = write_pointer - delay;
  assign read_entry = entry_q[read_pointer];

  // Entries are cleared by the core reset, because a stale run bit would step
  // the accumulator after the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q <= '0;
      write_pointer <= '0;
    end else begin
      entry_q[write_pointer] <= {running_in, resync_in};
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // output register or bypass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_out <= 1'b0;
      resync_out <= 1'b0;
    end else if (delay == 6'd0) begin
      running_out <= running_in;
      resync_out <= resync_in;
    end else begin
      running_out <= read_entry[1];
      resync_out <= read_entry[0];
    end
  end

endmodule
