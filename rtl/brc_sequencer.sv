// Run and resync input, acceptance and the phase accumulator.
// Run must be seen in three consecutive cycles before beats are accepted, so
// that the partition clock gates are open. Acceptance and resync then pass
// through the band B delay and one more register to the accumulator, which
// therefore holds the phase of the band B beat that enters the lane stage next.
module brc_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        resync,
  input  logic        copy_in_progress,
  input  logic [27:0] init,
  input  logic [27:0] loop_step,
  input  logic [29:0] loop_step_wrap,
  input  logic [5:0]  delay_b,
  output logic        run_q,
  output logic        accept,
  output logic [27:0] acc
);

  logic       resync_q;
  logic [1:0] run_history;
  logic       resync_stage2;
  logic       running_delayed;
  logic       resync_delayed;
  logic       running_step;
  logic       resync_load;
  logic       vector_rst_n;

  logic [27:0] step_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] step_wrapped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        wrap_select;
  logic [27:0] acc_advanced;

  // input registers, stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      resync_q <= 1'b0;
      run_history <= 2'b00;
    end else begin
      run_q <= run;
      resync_q <= resync;
      run_history <= {run_history[0], run_q};
    end
  end

  // running, stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      resync_stage2 <= 1'b0;
    end else begin
      accept <= run_q & run_history[0] & run_history[1] & ~copy_in_progress;
      resync_stage2 <= resync_q;
    end
  end

  // band B delay, stage 3 plus DELAY_B
  // The vector is cleared while a configuration copy runs, because a new band B
  // delay would otherwise replay or skip the entries already in it.
  assign vector_rst_n = rst_n & ~copy_in_progress;

  brc_run_delay u_run_delay (
    .clk         (clk),
    .rst_n       (vector_rst_n),
    .delay       (delay_b),
    .running_in  (accept),
    .resync_in   (resync_stage2),
    .running_out (running_delayed),
    .resync_out  (resync_delayed)
  );

  // stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_step <= 1'b0;
      resync_load <= 1'b0;
    end else begin
      running_step <= running_delayed;
      resync_load <= resync_delayed;
    end
  end

  // phase loop, stage 5
  // Both sums are formed at once and the sign of the 30-bit wrapped sum picks
  // one, which is exact for every programmed INC, MODULUS and INIT.
  assign step_sum = acc + loop_step;
  assign step_wrapped = {2'b00, acc} + loop_step_wrap;
  assign wrap_select = ~step_wrapped[29];
  assign acc_advanced = wrap_select ? step_wrapped[27:0] : step_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (resync_load) begin
      acc <= init;
    end else if (running_step) begin
      acc <= acc_advanced;
    end
  end

endmodule
