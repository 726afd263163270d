diff -ruN a/tb/brc_tb.sv b/tb/brc_tb.sv
--- a/tb/brc_tb.sv
+++ b/tb/brc_tb.sv
@@ -202,6 +202,28 @@
   int          replaced_at_boundary = 0;
   int          held_on_wrap = 0;
 
+  // Stepping C: a running resync beat takes a waiting swap in every lane. The resync cases set run,
+  // resync, gaps and the core reset by cycle, and give the banks that chosen output beats must read.
+  int          serve_count = 0;
+  int          last_serve_where = -1;
+  int          last_serve_beat = -1;
+  int          run_rise_at = NEVER;
+  int          run_fall_at = NEVER;
+  int          resync_at [$];
+  int          gap_at = NEVER;
+  int          core_reset_at = NEVER;
+  int          core_release_at = NEVER;
+  int          replaced_at = -1;
+  int          expect_at [$];
+  bit          expect_valid [$];
+  logic [LANES-1:0] expect_banks [$];
+  logic [LANES-1:0] expect_other [$];
+  string       expect_case [$];
+  int          other_differences = 0;
+  int          serve_edge_cycle = NEVER;
+  int          serve_ring_edge = -1;
+  int          late_ring_edge = -1;
+
   // figures
   int          first_valid = -1;
   int          last_valid = -1;
@@ -391,6 +413,9 @@
 
   task automatic count_serve(int where, int ib, int lane_time, logic valid);
     served[where]++;
+    serve_count++;
+    last_serve_where = where;
+    last_serve_beat = where == SERVED_IDLE ? -1 : ib;
     if (where == SERVED_IDLE) begin
       if (idle_history[(request_cycle + 3) & 255] == 1) served_idle_seen++;
       else served_idle_waited++;
@@ -460,6 +485,8 @@
     bit live_now;
     bit beat_running;
     int beat_wrap;
+    bit beat_takes;
+    int beat_point;
     int options;
     bit option_waiting [2 * STATES];
     logic option_bank [2 * STATES];
@@ -513,6 +540,10 @@
     ib = cycle - LATENCY - int'(active.delay_b);
     beat_running = running_history[ib & 255];
     beat_wrap = wrap_history[ib & 255];
+
+    // a running resync beat takes the swap from lane 0, whatever its wrap bits
+    beat_takes = beat_running && (beat_wrap >= 0 || resync_history[ib & 255]);
+    beat_point = resync_history[ib & 255] ? 0 : beat_wrap;
     idle = idle_history[lane_time & 255];
     seen = 0;
     if (request_open && live_now) begin
@@ -527,13 +558,13 @@
       bit serve;
       bit may_wait;
       bank = live_now ? state_bank[s] : 1'b0;
-      serve = state_waiting[s] && seen != 0 && ((beat_running && beat_wrap >= 0) || idle != 0);
-      may_wait = !serve || seen == 1 || (!(beat_running && beat_wrap >= 0) && idle == 2);
+      serve = state_waiting[s] && seen != 0 && (beat_takes || idle != 0);
+      may_wait = !serve || seen == 1 || (!beat_takes && idle == 2);
       if (serve) begin
         option_state[options] = s;
         option_waiting[options] = 0;
         option_bank[options] = request_target;
-        option_where[options] = beat_running && beat_wrap >= 0 ? beat_wrap : SERVED_IDLE;
+        option_where[options] = beat_takes ? beat_point : SERVED_IDLE;
         for (int k = 0; k < LANES; k++) begin
           option_lanes[options][k] = k >= option_where[options] ? request_target : bank;
         end
@@ -642,6 +673,45 @@
     end
     settle_request(lane_time);
     check_swap_status(lane_time);
+    while (expect_at.size() > 0 && expect_at[0] <= cycle) check_expected();
+  endtask
+
+  // the banks that a resync case gives for this output beat, and the samples in which another choice differs
+  task automatic check_expected();
+    int at;
+    string name;
+    bit valid_wanted;
+    logic [LANES-1:0] banks;
+    logic [LANES-1:0] other;
+    logic valid;
+    logic [79:0] data;
+    logic [LANES-1:0] unsettled;
+    logic other_valid;
+    logic [79:0] other_data;
+    logic [LANES-1:0] other_unsettled;
+    at = expect_at.pop_front();
+    name = expect_case.pop_front();
+    valid_wanted = expect_valid.pop_front();
+    banks = expect_banks.pop_front();
+    other = expect_other.pop_front();
+    if (at != cycle) begin
+      fail($sformatf("%s: output beat of cycle %0d passed unchecked", name, at));
+      return;
+    end
+    model_output(cycle, banks, valid, data, unsettled);
+    if (valid != valid_wanted) begin
+      fail($sformatf("%s: the case needs the output beat of cycle %0d to be %0s", name, cycle,
+                     valid_wanted ? "valid" : "not valid"));
+    end
+    if (sample_valid !== valid || ((sample_data ^ data) & lane_mask(unsettled)) !== '0) begin
+      fail($sformatf("%s: output beat of cycle %0d should read banks %b (lane 7 first): expected %b/%h, got %b/%h",
+                     name, cycle, banks, valid, data, sample_valid, sample_data));
+    end
+    if (!valid || other == banks) return;
+    model_output(cycle, other, other_valid, other_data, other_unsettled);
+    for (int k = 0; k < LANES; k++) begin
+      if (sample_data[10*k +: 10] !== other_data[10*k +: 10]) other_differences++;
+    end
   endtask
 
   // inputs of one cycle, and the model's view of them
@@ -659,6 +729,11 @@
     logic [27:0] stepped;
     int wrap;
 
+    if (cycle == core_reset_at) drive_rst_n = 1'b0;
+    if (cycle == core_release_at) drive_rst_n = 1'b1;
+    if (cycle == run_rise_at) drive_run = 1'b1;
+    if (cycle == run_fall_at) drive_run = 1'b0;
+
     if (golden_start) begin
       golden_start = 0;
       golden_active = 1;
@@ -679,6 +754,13 @@
       data_b = band_beat(kind_b);
     end
     drive_resync = 1'b0;
+    while (resync_at.size() > 0 && resync_at[0] <= cycle) begin
+      if (resync_at.pop_front() == cycle) resync_now = 1'b1;
+    end
+    if (cycle == gap_at) begin
+      valid_a = 1'b0;
+      valid_b = 1'b0;
+    end
 
     // a resync in the cycle of a step that would give a wrap point, inside the beat or on its boundary
     if (resync_on_wrap != REPLACE_NONE && !resync_now) begin
@@ -688,6 +770,7 @@
       if (&{run_history[1:0], live && run_now} && wrap >= 0 &&
           (wrap == 0 && longint'(stepped) < longint'(active.modulus)) == (resync_on_wrap == REPLACE_AT_BOUNDARY)) begin
         resync_now = 1'b1;
+        replaced_at = cycle;
         if (u_ring.swap_outstanding && resync_on_wrap == REPLACE_AT_BOUNDARY) replaced_at_boundary++;
         if (u_ring.swap_outstanding && resync_on_wrap == REPLACE_IN_BEAT) replaced_in_beat++;
         resync_on_wrap = REPLACE_NONE;
@@ -2252,6 +2335,451 @@
     if (served_modulus_zero == 0) fail("no swap served with MODULUS 0");
   endtask
 
+  // ---------------------------------------------------------------- stepping C: swaps at a resync
+
+  // Ring edges come every 10 ns from ring_phase_ns. This gives the core cycle of the n-th ring_clk edge
+  // after a rising clk edge at time now_ns, which ends the cycle that cycle counts, and whether that edge
+  // is clear of every clk edge. The time is passed in, since Verilator's $realtime in a function drops
+  // the fraction of a nanosecond.
+  function automatic int ring_edge_cycle(int n, real now_ns, output bit clear);
+    longint now_ps;
+    longint period_ps;
+    longint phase_ps;
+    longint ahead;
+    now_ps = longint'(now_ns * 1000.0);
+    period_ps = longint'(period_ns * 1000.0);
+    phase_ps = longint'(ring_phase_ns * 1000.0);
+    ahead = phase_ps + 10000 * ((now_ps - phase_ps) / 10000 + longint'(n)) - now_ps;
+    clear = ahead % period_ps > 100 && ahead % period_ps < period_ps - 100;
+    return cycle + int'((ahead + period_ps - 1) / period_ps);
+  endfunction
+
+  // the ring edge that comes next, as counted by the ring's flits
+  always @(posedge clk) begin
+    if (cycle == serve_edge_cycle) serve_ring_edge = u_ring.ring_cycle + (ring_clk ? 1 : 0);
+    if (cycle == serve_edge_cycle + 1) late_ring_edge = u_ring.ring_cycle + (ring_clk ? 1 : 0);
+  end
+
+  function automatic logic [LANES-1:0] lanes_from(int point, logic first, logic second);
+    logic [LANES-1:0] banks;
+    for (int k = 0; k < LANES; k++) banks[k] = k >= point ? second : first;
+    return banks;
+  endfunction
+
+  task automatic expect_beat(int at, logic [LANES-1:0] banks, logic [LANES-1:0] other, string name,
+                             bit valid = 1'b1);
+    expect_at.push_back(at);
+    expect_banks.push_back(banks);
+    expect_other.push_back(other);
+    expect_case.push_back(name);
+    expect_valid.push_back(valid);
+  endtask
+
+  task automatic expect_serve(int count_before, int beat, int where, string name);
+    if (serve_count != count_before + 1) begin
+      fail($sformatf("%s: %0d swaps resolved, expected one", name, serve_count - count_before));
+    end else if (last_serve_beat != beat || last_serve_where != where) begin
+      fail($sformatf("%s: swap served in the beat of cycle %0d at %0d, expected cycle %0d at %0d (%0d is idle)", name,
+                     last_serve_beat, last_serve_where, beat, where, SERVED_IDLE));
+    end
+  endtask
+
+  task automatic wait_expected();
+    while (expect_at.size() > 0) @(posedge clk);
+  endtask
+
+  task automatic setup_banks(config_t value);
+    write_held(value);
+    commit();
+    plan_phases(value.init, 4000, value);
+    load_coefficients(0, 21);
+    load_coefficients(1, 22);
+  endtask
+
+  // Run falls and a swap waits through the first part of the drain. With both delays 0 no running beat
+  // is left in reach, so the swap is still waiting when run rises again.
+  task automatic swap_in_drain(logic bank);
+    logic [47:0] backs [$];
+    int states [$];
+    set_run(1'b0);
+    cycles(4);
+    ring_burst('{make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, bank}),
+                 make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0)}, backs, states);
+    if (!backs[0][FLIT_DONE]) fail("BANK refused in the drain with no request outstanding");
+    else if (!backs[1][STATUS_SWAP_PENDING] || backs[1][STATUS_SWAP_DONE]) fail("STATUS just after a BANK write");
+  endtask
+
+  // Run rises in cycle start, resync comes in the cycles given from there, and with gap the first of them
+  // has no valid beat. With align, start is chosen so that a ring_clk edge falls in the cycle after the one
+  // in which the first resync beat takes the swap, which puts the acknowledge on another edge than a serve
+  // one beat later would.
+  task automatic restart(input int offsets [$], input bit align, input bit gap, output int start);
+    bit clear;
+    int serve;
+    @(posedge clk);
+    start = cycle + 2;
+    if (align) begin
+      serve = offsets[0] + LATENCY + int'(active.delay_b) - 10;
+      for (int n = 1; n <= 4; n++) begin
+        start = ring_edge_cycle(n, $realtime, clear) - serve - 1;
+        if (clear && start >= cycle + 2) break;
+      end
+    end
+    run_rise_at = start;
+    foreach (offsets[i]) resync_at.push_back(start + offsets[i]);
+    if (gap) gap_at = start + offsets[0];
+  endtask
+
+  // STATUS in consecutive ring cycles around a serve. SWAP_PENDING falls and SWAP_DONE rises within five
+  // ring_clk cycles of the serve, because simulation never resolves a synchronizer late, so every read from
+  // the sixth edge after it must show both.
+  task automatic check_acknowledge(string name);
+    logic [47:0] flits [$];
+    logic [47:0] backs [$];
+    int states [$];
+    int edge_index;
+    bit found;
+    for (int i = 0; i < 10; i++) flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
+    ring_burst(flits, backs, states);
+    if (serve_ring_edge < 0 || late_ring_edge != serve_ring_edge + 1) begin
+      fail($sformatf("%s: no ring_clk edge between the serve and one a cycle later (%0d, %0d)", name,
+                     serve_ring_edge, late_ring_edge));
+    end
+    found = 0;
+    foreach (backs[i]) begin
+      edge_index = u_ring.burst_rings[i];
+      if (states[i] != u_ring.RETURNED || !backs[i][FLIT_DONE]) begin
+        fail($sformatf("%s: STATUS read %0d not executed", name, i));
+      end else if (edge_index < serve_ring_edge && (!backs[i][STATUS_SWAP_PENDING] || backs[i][STATUS_SWAP_DONE])) begin
+        fail($sformatf("%s: STATUS %h before the serve", name, backs[i][31:0]));
+      end else if (edge_index >= serve_ring_edge + 5 && (backs[i][STATUS_SWAP_PENDING] || !backs[i][STATUS_SWAP_DONE])) begin
+        fail($sformatf("%s: STATUS %h %0d ring_clk edges after the serve", name, backs[i][31:0],
+                       edge_index - serve_ring_edge + 1));
+      end
+      if (edge_index == serve_ring_edge + 5) found = 1;
+    end
+    if (!found) fail($sformatf("%s: no STATUS read five ring_clk edges after the serve", name));
+    serve_edge_cycle = NEVER;
+    serve_ring_edge = -1;
+    late_ring_edge = -1;
+  endtask
+
+  task automatic test_swap_resync();
+    config_t value;
+    logic old;
+    int start;
+    int at;
+    int point;
+    int serves_before;
+    int planned;
+    bit clear;
+    logic [47:0] flits [$];
+    logic [47:0] backs [$];
+    int states [$];
+    bit done;
+    int sent_at;
+    int no_resync [$];
+
+    // the example of the interface: a phase period of 10 2/3 samples and both delays 0
+    value = base_config(0, 0, 23);
+    value.inc = 25'h018_0000;
+    value.modulus = 28'h100_0000;
+    value.init = 28'h0;
+    setup_banks(value);
+    set_traffic(100, 100, KIND_RANDOM, KIND_RANDOM);
+    pulse_resync();
+    set_run(1'b1);
+    cycles(40);
+
+    // A swap waits for the first running beat, a resync beat. Stepping B reads the old bank in the whole
+    // beat and in lanes 0 to 2 of the next, so eleven samples differ, and it acknowledges a cycle later.
+    old = active_bank;
+    swap_in_drain(!old);
+    serves_before = serve_count;
+    restart('{2}, 1'b1, 1'b0, start);
+    at = start + 2 + LATENCY;
+    other_differences = 0;
+    expect_beat(at, {LANES{!old}}, {LANES{old}}, "example, resync beat");
+    expect_beat(at + 1, {LANES{!old}}, lanes_from(3, old, !old), "example, next beat");
+    expect_beat(at + 2, {LANES{!old}}, {LANES{!old}}, "example, later beat");
+    serve_edge_cycle = at - 10;
+    check_acknowledge("example");
+    wait_expected();
+    if (other_differences != 11) fail($sformatf("example: %0d samples differ from stepping B, expected 11",
+                                                other_differences));
+    finish_swap(!old);
+    expect_serve(serves_before, start + 2, 0, "example");
+
+    // the example from idle, the request first seen in cycle 4 of the run
+    stop_and_drain();
+    old = active_bank;
+    serves_before = serve_count;
+    @(posedge clk);
+    do begin
+      planned = ring_edge_cycle(2, $realtime, clear);
+      if (!clear) @(posedge clk);
+    end while (!clear);
+    start = planned - 2;
+    run_rise_at = start;
+    resync_at.push_back(start + 2);
+    at = start + 2 + LATENCY;
+    other_differences = 0;
+    expect_beat(at, {LANES{!old}}, {LANES{old}}, "example from idle, resync beat");
+    expect_beat(at + 1, {LANES{!old}}, lanes_from(3, old, !old), "example from idle, next beat");
+    ring_burst('{make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, !old})}, backs, states);
+    if (u_ring.burst_edges[0] != planned) begin
+      fail($sformatf("example from idle: BANK executed in cycle %0d, planned for %0d", u_ring.burst_edges[0], planned));
+    end
+    wait_expected();
+    if (other_differences != 11) begin
+      fail($sformatf("example from idle: %0d samples differ from stepping B, expected 11", other_differences));
+    end
+    finish_swap(!old);
+    expect_serve(serves_before, start + 2, 0, "example from idle");
+
+    // The request reaches the core in the cycle in which the resync beat forms its addresses. That beat
+    // reads the active bank, and the next one serves the swap at its wrap point, lane 3.
+    for (int row = 1; row <= 2; row++) begin
+      old = active_bank;
+      serves_before = serve_count;
+      @(posedge clk);
+      do begin
+        planned = ring_edge_cycle(2, $realtime, clear);
+        if (!clear) @(posedge clk);
+      end while (!clear);
+      start = planned - 3;
+      at = start + LATENCY;
+      for (int i = 0; i < row; i++) resync_at.push_back(start + i);
+      expect_beat(at, {LANES{old}}, {LANES{!old}}, "request first seen in cycle u - 10 of a resync beat");
+      if (row == 1) begin
+        expect_beat(at + 1, lanes_from(3, old, !old), {LANES{old}}, "request first seen in cycle u - 10, next beat");
+      end else begin
+        // The second resync beat sees the request in time, since simulation never resolves a synchronizer late.
+        expect_beat(at + 1, {LANES{!old}}, {LANES{old}}, "second of two resync beats, the request seen in time");
+        expect_beat(at + 2, {LANES{!old}}, {LANES{!old}}, "second of two resync beats, next beat");
+      end
+      ring_burst('{make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, !old})}, backs, states);
+      if (u_ring.burst_edges[0] != planned) begin
+        fail($sformatf("late request: BANK executed in cycle %0d, planned for %0d", u_ring.burst_edges[0], planned));
+      end
+      wait_expected();
+      finish_swap(!old);
+      expect_serve(serves_before, start + 1, row == 1 ? 3 : 0, row == 1 ? "late request" : "late request, two resync beats");
+      cycles(20);
+    end
+
+    // two resync beats in a row with the swap waiting for the first: both read the target, one serve
+    old = active_bank;
+    swap_in_drain(!old);
+    serves_before = serve_count;
+    restart('{2, 3}, 1'b0, 1'b0, start);
+    at = start + 2 + LATENCY;
+    expect_beat(at, {LANES{!old}}, {LANES{old}}, "two resync beats, first");
+    expect_beat(at + 1, {LANES{!old}}, {LANES{old}}, "two resync beats, second");
+    wait_expected();
+    finish_swap(!old);
+    expect_serve(serves_before, start + 2, 0, "two resync beats");
+
+    // A resync while run is low, and in the first two cycles of run, is not a running beat. The first
+    // running beat steps from INIT to 0xC00000 and serves the swap at its wrap point, lane 3.
+    for (int row = 0; row < 2; row++) begin
+      old = active_bank;
+      swap_in_drain(!old);
+      serves_before = serve_count;
+      if (row == 0) begin
+        cycles(6);
+        pulse_resync();
+        cycles(6);
+        restart(no_resync, 1'b0, 1'b0, start);
+      end else begin
+        restart('{0, 1}, 1'b0, 1'b0, start);
+      end
+      at = start + 2 + LATENCY;
+      expect_beat(at, lanes_from(3, old, !old), {LANES{!old}},
+                  row == 0 ? "resync while run is low" : "resync in the first two cycles of run");
+      wait_expected();
+      finish_swap(!old);
+      expect_serve(serves_before, start + 2, 3, row == 0 ? "resync while run is low" : "resync in the first cycles of run");
+    end
+
+    // a resync after run falls serves nothing, and the swap waits for idle
+    old = active_bank;
+    swap_in_drain(!old);
+    serves_before = serve_count;
+    cycles(4);
+    pulse_resync();
+    cycles(20);
+    pulse_resync();
+    finish_swap(!old);
+    expect_serve(serves_before, -1, SERVED_IDLE, "resync after run falls");
+
+    // a resync beat with its own wrap point at lane 5, accepted and not accepted
+    value.init = 28'(longint'(value.modulus) - 5 * longint'(value.inc) + 64'h100);
+    setup_banks(value);
+    pulse_resync();
+    set_run(1'b1);
+    cycles(40);
+    for (int row = 0; row < 2; row++) begin
+      old = active_bank;
+      swap_in_drain(!old);
+      serves_before = serve_count;
+      other_differences = 0;
+      restart('{2}, 1'b0, row == 1, start);
+      at = start + 2 + LATENCY;
+      if (row == 0) begin
+        expect_beat(at, {LANES{!old}}, lanes_from(5, old, !old), "resync beat with its own wrap point");
+      end else begin
+        expect_beat(at, {LANES{!old}}, {LANES{!old}}, "resync beat not accepted", 1'b0);
+        expect_beat(at + 1, {LANES{!old}}, {LANES{old}}, "resync beat not accepted, next beat");
+      end
+      wait_expected();
+      if (other_differences == 0) fail("resync beats: no sample tells the two banks apart");
+      finish_swap(!old);
+      expect_serve(serves_before, start + 2, 0, row == 0 ? "resync beat with its own wrap point" : "resync beat not accepted");
+    end
+    stop_and_drain();
+
+    // resync in the cycle of a step that would wrap, on a beat boundary and inside a beat
+    value.delay_a = 6'd2;
+    value.delay_b = 6'd2;
+    for (int row = 0; row < 2; row++) begin
+      value.inc = row == 0 ? 25'h001_0000 : 25'h000_CCCD;
+      value.init = row == 0 ? 28'h0 : 28'h010_0000;
+      setup_banks(value);
+      pulse_resync();
+      set_run(1'b1);
+      cycles(20);
+      wait_wrap();
+      old = active_bank;
+      serves_before = serve_count;
+      ring_write(ADDR_BANK, {31'b0, !old});
+      resync_on_wrap = row == 0 ? REPLACE_AT_BOUNDARY : REPLACE_IN_BEAT;
+      while (resync_on_wrap != REPLACE_NONE) @(posedge clk);
+      expect_beat(replaced_at + LATENCY + 2, {LANES{!old}}, {LANES{old}}, "resync in the cycle of a wrap");
+      wait_expected();
+      finish_swap(!old);
+      expect_serve(serves_before, replaced_at, 0, row == 0 ? "resync on a boundary wrap" : "resync on a wrap in a beat");
+      stop_and_drain();
+    end
+
+    // INC 0, so no wrap comes: run falls with the resync beat still in the band B delay line
+    value.inc = 25'h0;
+    value.init = 28'h0C1_2345;
+    value.delay_a = 6'd41;
+    value.delay_b = 6'd40;
+    setup_banks(value);
+    plan_phases(28'h0, 1, reset_config());
+    load_coefficients(0, 21);
+    load_coefficients(1, 22);
+    if (active_bank) swap(1'b0);
+    pulse_resync();
+    set_run(1'b1);
+    cycles(60);
+    old = active_bank;
+    serves_before = serve_count;
+    ring_write(ADDR_BANK, {31'b0, !old});
+    cycles(30);
+    expect_status(status_word(1, 0, 1, 0, old, 0), 32'h3F, "while a swap waits with INC 0");
+    @(posedge clk);
+    at = cycle + 2;
+    resync_at.push_back(at);
+    run_fall_at = at + 3;
+    expect_beat(at + LATENCY + 40, {LANES{!old}}, {LANES{old}}, "run falls behind a resync beat");
+    wait_expected();
+    finish_swap(!old);
+    expect_serve(serves_before, at, 0, "run falls behind a resync beat");
+    run_fall_at = NEVER;
+    stop_and_drain();
+
+    // Core reset alone while a swap waits, with a resync beat still in the band B delay line. The beat is
+    // lost, the request is kept, and the reset configuration (MODULUS 0) serves it in the first running
+    // beat, whatever the resync in the first cycle that samples resync again.
+    swap(1'b0);
+    pulse_resync();
+    set_run(1'b1);
+    cycles(60);
+    serves_before = serve_count;
+    ring_write(ADDR_BANK, 32'h1);
+    cycles(30);
+    @(posedge clk);
+    resync_at.push_back(cycle + 2);
+    core_reset_at = cycle + 4;
+    core_release_at = cycle + 84;
+    resync_at.push_back(core_release_at + 2);
+    expect_beat(core_release_at + 4 + LATENCY, {LANES{1'b1}}, {LANES{1'b0}}, "first running beat after a core reset");
+    wait_status(STATUS_CORE_RESET, 1'b1);
+    expect_status(status_word(0, 0, 1, 1, 0, 0), 32'h3E, "in a core reset with a swap waiting for a lost resync beat");
+    ring_send(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, 32'h0), done, sent_at);
+    if (done) fail("BANK executed during a core reset with a swap waiting");
+    wait_expected();
+    finish_swap(1'b1);
+    expect_serve(serves_before, core_release_at + 4, 0, "core reset");
+    core_reset_at = NEVER;
+    core_release_at = NEVER;
+    stop_and_drain();
+
+    // ring reset alone: the resync beat serves the swap and the acknowledge completes inside the reset
+    value.inc = 25'h000_28F6;
+    value.init = 28'h0;
+    value.delay_a = 6'd1;
+    value.delay_b = 6'd3;
+    setup_banks(value);
+    pulse_resync();
+    set_run(1'b1);
+    cycles(20);
+    wait_wrap();
+    old = active_bank;
+    serves_before = serve_count;
+    ring_write(ADDR_BANK, {31'b0, !old});
+    flits.delete();
+    for (int i = 0; i < 3; i++) flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
+    for (int i = 0; i < 13; i++) flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, old}));
+    flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
+    @(posedge clk);
+    at = cycle + 25;
+    resync_at.push_back(at);
+    expect_beat(at + LATENCY + 3, {LANES{!old}}, {LANES{old}}, "resync beat during a ring reset");
+    ring_burst(flits, backs, states, 14);
+    point = flits.size() - 1;
+    if (states[point] != u_ring.RETURNED || !backs[point][FLIT_DONE] || backs[point][STATUS_SWAP_PENDING] ||
+        !backs[point][STATUS_SWAP_DONE] || backs[point][STATUS_ACTIVE_BANK] != !old) begin
+      fail($sformatf("first STATUS read after a ring reset came back as %h, the swap served inside it", backs[point]));
+    end
+    wait_expected();
+    finish_swap(!old);
+    expect_serve(serves_before, at, 0, "resync beat during a ring reset");
+
+    // ring reset alone with the swap still waiting after it: the first flits find it pending, then a resync
+    // beat serves it
+    cycles(20);
+    wait_wrap();
+    old = active_bank;
+    serves_before = serve_count;
+    ring_write(ADDR_BANK, {31'b0, !old});
+    flits.delete();
+    for (int i = 0; i < 3; i++) flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
+    for (int i = 0; i < RING_RESET_CYCLES - 1; i++) flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, old}));
+    flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
+    flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, old}));
+    ring_burst(flits, backs, states, RING_RESET_CYCLES);
+    point = flits.size() - 2;
+    if (states[point] != u_ring.RETURNED || !backs[point][FLIT_DONE] || !backs[point][STATUS_SWAP_PENDING] ||
+        backs[point][STATUS_SWAP_DONE]) begin
+      fail($sformatf("first STATUS read after a ring reset came back as %h, with a swap waiting", backs[point]));
+    end
+    if (states[point + 1] != u_ring.RETURNED || backs[point + 1][FLIT_DONE]) begin
+      fail("BANK executed in the first flits after a ring reset, with a swap waiting");
+    end
+    @(posedge clk);
+    at = cycle + 2;
+    resync_at.push_back(at);
+    expect_beat(at + LATENCY + 3, {LANES{!old}}, {LANES{old}}, "resync beat after a ring reset");
+    wait_expected();
+    finish_swap(!old);
+    expect_serve(serves_before, at, 0, "resync beat after a ring reset");
+    stop_and_drain();
+  endtask
+
   // The cases stand in tests/cases beside the bench's own folder, so that a patched copy of the sources
   // reads the cases that its own model wrote.
   function automatic string cases_folder();
@@ -3280,9 +3808,21 @@
 
   initial begin
     wait (test_started);
+    // The resync cases share this run, since the bench has its twelve runs already.
     if (test == "swap_wrap") begin
       test_known = 1;
       test_swap_wrap();
+      test_swap_resync();
+      test_finished = 1;
+    end
+  end
+
+  // the resync cases alone, outside the run list
+  initial begin
+    wait (test_started);
+    if (test == "swap_resync") begin
+      test_known = 1;
+      test_swap_resync();
       test_finished = 1;
     end
   end
diff -ruN a/tb/brc_tb_ring.sv b/tb/brc_tb_ring.sv
--- a/tb/brc_tb_ring.sv
+++ b/tb/brc_tb_ring.sv
@@ -85,6 +85,10 @@
   int          reply_states [$];
   int          reply_cycles [$];
 
+  // edges that executed the flits of the last burst: ring cycle and core cycle
+  int          burst_rings [$];
+  int          burst_edges [$];
+
   // flit bookkeeping
   int          ring_cycle;
   int          next_id;
@@ -369,6 +373,8 @@
     backs.delete();
     states.delete();
     cycles.delete();
+    burst_rings.delete();
+    burst_edges.delete();
     foreach (flits[i]) begin
       @(posedge ring_clk);
       if (i == 0 && reset_length > 0) reset_request = reset_length;
@@ -380,6 +386,8 @@
       backs.push_back(back);
       states.push_back(state);
       cycles.push_back(sent_core_cycle[ids[i] % SLOTS]);
+      burst_rings.push_back(sent_cycle[ids[i] % SLOTS]);
+      burst_edges.push_back(edge_core_cycle[ids[i] % SLOTS]);
     end
   endtask
 
