diff -ruN a/tb/brc_tb.sv b/tb/brc_tb.sv
--- a/tb/brc_tb.sv
+++ b/tb/brc_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of brc
+// Self-checking top-level testbench of brc_long
 `timescale 1ns/1ps
 
 module brc_tb;
@@ -11,7 +11,6 @@
   localparam int LANE_LEAD = 11;
   localparam int STATES = 4;
   localparam int SERVED_IDLE = 8;
-  localparam int IDLE_MARGIN = 6;
   localparam int STATUS_LAG = 45;
   localparam int ACK_LIMIT = 90;
   localparam int SWAP_POLLS = 400;
@@ -26,8 +25,8 @@
   localparam int NEVER = 32'h3fff_ffff;
   localparam int RING_RESET_CYCLES = 8;
   localparam int GATE_FIRST = 2;
-  localparam int GATE_LAST = 98;
-  localparam int RESET_GATE_CYCLES = DRAIN + 4;
+  localparam int GATE_LAST = DRAIN + 2;
+  localparam int RESET_GATE_CYCLES = DRAIN + 2;
   localparam int COPY_GATE_CYCLES = 3;
 
   logic        clk;
@@ -50,7 +49,7 @@
   logic [11:0] scan_in;
   logic [11:0] scan_out;
 
-  brc dut (
+  brc_long dut (
     .clk            (clk),
     .ring_clk       (ring_clk),
     .rst_n          (rst_n),
@@ -146,9 +145,12 @@
   bit          resync_history [256];
   bit          live_history [256];
   bit          run_pin_history [256];
-  int          idle_history [256];
+  bit          idle_history [256];
   bit          modulus_zero_history [256];
   int          low_cycles;
+  int          copy_from = NEVER;
+  int          copy_to = -1;
+  int          idle_from = NEVER;
   int          input_wraps = 0;
   int          resync_on_wrap = REPLACE_NONE;
   bit          hold_on_wrap = 0;
@@ -222,12 +224,13 @@
   // clock gates and delay memory reads: run of the last cycles, newest in bit 0
   logic [GATE_LAST:0] run_trace = '0;
   int          gate_check_from = NEVER;
-  logic [5:0]  line_delay [2] = '{6'd0, 6'd0};
+  int          reset_open_from = NEVER;
+  int          reset_open_until = -1;
+  logic [6:0]  line_delay [2] = '{7'd0, 7'd0};
   int          seen_commits = 0;
   int          last_edges [PLACES] = '{default: 0};
   int          last_reads [PLACES] = '{default: 0};
   bit          places_found = 0;
-  int          small_places [$];
   int          large_places [$];
   int          gate_open_cycles = 0;
   int          gate_closed_cycles = 0;
@@ -401,7 +404,7 @@
     last_serve_where = where;
     last_serve_beat = where == SERVED_IDLE ? -1 : ib;
     if (where == SERVED_IDLE) begin
-      if (idle_history[(request_cycle + 3) & 255] == 1) served_idle_seen++;
+      if (idle_history[(request_cycle + 3) & 255]) served_idle_seen++;
       else served_idle_waited++;
       return;
     end
@@ -465,7 +468,7 @@
     int lane_time;
     int ib;
     int seen;
-    int idle;
+    bit idle;
     bit live_now;
     bit beat_running;
     int beat_wrap;
@@ -534,8 +537,8 @@
       bit serve;
       bit may_wait;
       bank = live_now ? state_bank[s] : 1'b0;
-      serve = state_waiting[s] && seen != 0 && (beat_takes || idle != 0);
-      may_wait = !serve || seen == 1 || (!beat_takes && idle == 2);
+      serve = state_waiting[s] && seen != 0 && (beat_takes || idle);
+      may_wait = !serve || seen == 1;
       if (serve) begin
         option_state[options] = s;
         option_waiting[options] = 0;
@@ -780,7 +783,7 @@
     end
 
     run_history = {run_history[1:0], live && run_now};
-    running = &run_history;
+    running = &run_history && !(cycle >= copy_from && cycle <= copy_to);
     accepted_history[0][cycle & 255] = running && valid_a;
     accepted_history[1][cycle & 255] = running && valid_b;
     beat_history[0][cycle & 255] = (running && valid_a) ? correct_beat(data_a, active, 0) : '0;
@@ -808,11 +811,12 @@
     live_history[cycle & 255] = live;
     run_pin_history[cycle & 255] = live && run_now;
     modulus_zero_history[cycle & 255] = active.modulus == '0;
-    if (!live || run_now) low_cycles = 0;
+    // The core is idle in cycle c when run was 0 in cycles c-161 to c-1, reset cycles included, and the
+    // drain after a core reset is over, from cycle z + 160 for the first cycle z after the reset.
+    if (!live) idle_from = cycle + 1 + DRAIN;
+    idle_history[cycle & 255] = low_cycles > DRAIN && cycle >= idle_from;
+    if (live && run_now) low_cycles = 0;
     else low_cycles++;
-    if (!live || low_cycles < DRAIN - IDLE_MARGIN) idle_history[cycle & 255] = 0;
-    else if (low_cycles > DRAIN + IDLE_MARGIN) idle_history[cycle & 255] = 1;
-    else idle_history[cycle & 255] = 2;
     for (int k = 0; k < LANES; k++) begin
       phase_history[cycle & 255][k] = phase_index(acc, active.inc, active.modulus, k);
     end
@@ -821,6 +825,8 @@
     run_trace = {run_trace[GATE_LAST-1:0], live && run_now};
     if (!live) begin
       gate_check_from = cycle + RESET_GATE_CYCLES;
+      if (reset_history[1:0] == 2'b10) reset_open_from = cycle + 3;
+      reset_open_until = cycle + 1 + DRAIN;
       line_delay[0] = '0;
       line_delay[1] = '0;
     end
@@ -846,15 +852,12 @@
     bit open;
     logic [2:0] expected;
 
-    // places of the SRAM models, found once; the models count from time 0
+    // Places of the SRAM models, found once; the models count from time 0. Every SRAM of this design,
+    // the delay lines included, is a 128x64 register file.
     if (!places_found) begin
       int found [PLACES];
       places_found = 1;
       foreach (found[p]) found[p] = 0;
-      foreach (fakeregfile_64x64_activity::paths[i]) begin
-        small_places.push_back(sram_place(fakeregfile_64x64_activity::paths[i]));
-        found[small_places[i]]++;
-      end
       foreach (fakeregfile_128x64_activity::paths[i]) begin
         large_places.push_back(sram_place(fakeregfile_128x64_activity::paths[i]));
         found[large_places[i]]++;
@@ -871,10 +874,6 @@
       total_edges[p] = 0;
       total_reads[p] = 0;
     end
-    foreach (small_places[i]) begin
-      total_edges[small_places[i]] += fakeregfile_64x64_activity::edges[i];
-      total_reads[small_places[i]] += fakeregfile_64x64_activity::reads[i];
-    end
     foreach (large_places[i]) begin
       total_edges[large_places[i]] += fakeregfile_128x64_activity::edges[i];
       total_reads[large_places[i]] += fakeregfile_128x64_activity::reads[i];
@@ -908,6 +907,18 @@
       end
     end
 
+    // The gates stay open through a core reset and up to the end of cycle z + 160. The start is left a few
+    // cycles for the reset synchronizer.
+    if (c >= reset_open_from && c <= reset_open_until) begin
+      for (int p = 0; p < PLACE_UNKNOWN; p++) begin
+        per_place = p < PLACE_SLICE ? 1 : 4;
+        if (edges[p] != per_place) begin
+          fail($sformatf("cycle %0d: %s SRAM clocks made %0d edges in a core reset or the drain after it", c,
+                         place_name(p), edges[p]));
+        end
+      end
+    end
+
     if (c < gate_check_from) return;
     open = |run_trace[GATE_LAST:GATE_FIRST];
     if (open) gate_open_cycles++;
@@ -1087,7 +1098,7 @@
     words[ADDR_INC[5:0]] = 32'(value.inc);
     words[ADDR_MODULUS[5:0]] = 32'(value.modulus);
     words[ADDR_INIT[5:0]] = 32'(value.init);
-    words[ADDR_DELAY[5:0]] = {18'b0, value.delay_b, 2'b0, value.delay_a};
+    words[ADDR_DELAY[5:0]] = {17'b0, value.delay_b, 1'b0, value.delay_a};
     used[ADDR_INC[5:0]] = 1;
     used[ADDR_MODULUS[5:0]] = 1;
     used[ADDR_INIT[5:0]] = 1;
@@ -1415,8 +1426,8 @@
     resync_case();
 
     // resync while idle, then run with band B delayed most
-    value.delay_a = 6'd0;
-    value.delay_b = 6'd20;
+    value.delay_a = 7'd0;
+    value.delay_b = 7'd20;
     value.init = 28'h0ABC_DEF % value.modulus;
     write_held(value);
     commit();
@@ -1424,8 +1435,8 @@
     cycles(30);
     resync_case();
 
-    value.delay_a = 6'd9;
-    value.delay_b = 6'd0;
+    value.delay_a = 7'd9;
+    value.delay_b = 7'd0;
     write_held(value);
     commit();
     pulse_resync();
@@ -1433,8 +1444,8 @@
 
     // At DELAY_B = 63 a resync sent just before a commit is still in the delay vector when the copy
     // starts, so it is dropped. acc keeps its value, and the new INIT waits for the next resync.
-    value.delay_a = 6'd4;
-    value.delay_b = 6'd63;
+    value.delay_a = 7'd4;
+    value.delay_b = 7'd63;
     write_held(value);
     commit();
     set_run(1'b1);
@@ -1460,8 +1471,8 @@
     setup(value, 4, 4000);
     set_traffic(90, 90, KIND_RANDOM, KIND_RANDOM);
     foreach (delays[i]) begin
-      value.delay_a = 6'(delays[i][0]);
-      value.delay_b = 6'(delays[i][1]);
+      value.delay_a = 7'(delays[i][0]);
+      value.delay_b = 7'(delays[i][1]);
       write_held(value);
       commit();
       pulse_resync();
@@ -1475,8 +1486,8 @@
     value.modulus = 28'h0;
     value.inc = 25'h040_0000;
     value.init = 28'h0;
-    value.delay_a = 6'd2;
-    value.delay_b = 6'd2;
+    value.delay_a = 7'd2;
+    value.delay_b = 7'd2;
     write_held(value);
     commit();
     plan_phases(value.init, 16, value);
@@ -1501,6 +1512,11 @@
       '{32'h01FF_FFFF, 32'h0FFF_FFFF, 32'h0FFF_FFFE},
       '{32'h0000_0000, 32'h0040_0000, 32'h0080_0000}
     };
+    logic [31:0] delay_words [3][2] = '{
+      '{32'h0000_7F40, 32'h0000_7F40},
+      '{32'hFFFF_C0FF, 32'h0000_407F},
+      '{32'h0000_4040, 32'h0000_4040}
+    };
     logic [47:0] flits [$];
     logic [47:0] backs [$];
     int states [$];
@@ -1512,9 +1528,19 @@
     end
     write_held(value);
 
+    // both delay fields keep bit 6, read back at 64 and 127
+    foreach (delay_words[i]) begin
+      ring_write_all('{make_flit(1'b1, 1'b0, 2'd0, ADDR_DELAY, delay_words[i][0])});
+      ring_burst('{make_flit(1'b0, 1'b0, 2'd0, ADDR_DELAY, '0)}, backs, states);
+      if (backs[0][31:0] != delay_words[i][1]) begin
+        fail($sformatf("DELAY written as %h read back as %h, expected %h", delay_words[i][0], backs[0][31:0],
+                       delay_words[i][1]));
+      end
+    end
+
     // unused bits of the held words are dropped on the way in
     flits.delete();
-    flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_DELAY, 32'hFFFF_C0C0));
+    flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_DELAY, 32'hFFFF_8080));
     for (int k = 0; k < LANES; k++) begin
       flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_OFFSET_A + 12'(k), 32'hABCD_EF00));
       flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_OFFSET_B + 12'(k), 32'h5A5A_5A00));
@@ -1685,7 +1711,7 @@
   task automatic test_idle_config();
     config_t value;
     config_t other;
-    int delays [4][2] = '{'{63, 63}, '{0, 0}, '{63, 63}, '{0, 40}};
+    int delays [4][2] = '{'{127, 127}, '{0, 0}, '{127, 127}, '{0, 40}};
     int lengths [4] = '{300, 150, 120, 100};
     value = base_config(0, 0, 7);
     setup(value, 12, 4000);
@@ -1706,8 +1732,8 @@
     // a long acquisition through the delay lines, one at delay 0, then back to the longest delay;
     // held words rewritten right after the first copy must stay out of the active configuration
     foreach (delays[i]) begin
-      value.delay_a = 6'(delays[i][0]);
-      value.delay_b = 6'(delays[i][1]);
+      value.delay_a = 7'(delays[i][0]);
+      value.delay_b = 7'(delays[i][1]);
       write_held(value);
       commit();
       if (i == 0) begin
@@ -1825,8 +1851,8 @@
 
     // a commit raised as the core enters reset, pending across it
     third = second;
-    third.delay_a = 6'd7;
-    third.delay_b = 6'd0;
+    third.delay_a = 7'd7;
+    third.delay_b = 7'd0;
     for (int k = 0; k < LANES; k++) third.gain[1][k] = 10'(300 + 50 * k);
     write_held(third);
     @(posedge clk);
@@ -1859,8 +1885,8 @@
     // and lasts some 40 cycles, so the reset is placed about 20 cycles in. The request must stay
     // outstanding and be served once the reset is over.
     fourth = third;
-    fourth.delay_a = 6'd2;
-    fourth.delay_b = 6'd9;
+    fourth.delay_a = 7'd2;
+    fourth.delay_b = 7'd9;
     fourth.init = 28'h0E0_0000;
     for (int k = 0; k < LANES; k++) fourth.offset[0][k] = 8'(3 * k - 10);
     fifth = fourth;
@@ -1981,8 +2007,8 @@
     stop_and_drain();
 
     // a commit in flight across a ring reset
-    value.delay_a = 6'd6;
-    value.delay_b = 6'd2;
+    value.delay_a = 7'd6;
+    value.delay_b = 7'd2;
     value.init = 28'h0C0_0000;
     write_held(value);
     ring_write(ADDR_COMMIT, 32'h0);
@@ -2171,8 +2197,8 @@
 
     // run falls while a swap waits, with running beats and wrap points left in the band B delay line
     stop_and_drain();
-    value.delay_a = 6'd10;
-    value.delay_b = 6'd40;
+    value.delay_a = 7'd10;
+    value.delay_b = 7'd40;
     value.inc = 25'h002_AAAB;
     value.init = 28'h0;
     write_held(value);
@@ -2190,8 +2216,8 @@
     cycles(DRAIN);
 
     // run falls with no running beat left in reach: the swap waits through the drain
-    value.delay_a = 6'd0;
-    value.delay_b = 6'd0;
+    value.delay_a = 7'd0;
+    value.delay_b = 7'd0;
     write_held(value);
     commit();
     pulse_resync();
@@ -2207,8 +2233,8 @@
 
     // A resync in the cycle of a step that wraps on the beat boundary. INC divides the period into whole
     // beats, so every wrap is on a boundary. That wrap never happens, and the swap waits for the next one.
-    value.delay_a = 6'd2;
-    value.delay_b = 6'd2;
+    value.delay_a = 7'd2;
+    value.delay_b = 7'd2;
     value.inc = 25'h001_0000;
     value.init = 28'h0;
     write_held(value);
@@ -2279,8 +2305,8 @@
     value.modulus = 28'h0;
     value.inc = 25'h000_0800;
     value.init = 28'h080_0000;
-    value.delay_a = 6'd1;
-    value.delay_b = 6'd3;
+    value.delay_a = 7'd1;
+    value.delay_b = 7'd3;
     write_held(value);
     commit();
     plan_phases(value.init, 400, value);
@@ -2405,10 +2431,11 @@
     if (gap) gap_at = start + offsets[0];
   endtask
 
-  // STATUS in consecutive ring cycles around a serve. SWAP_PENDING falls and SWAP_DONE rises within five
-  // ring_clk cycles of the serve, because simulation never resolves a synchronizer late, so every read from
-  // the sixth edge after it must show both.
-  task automatic check_acknowledge(string name);
+  // STATUS in consecutive ring cycles around a serve. Let R1 be the first ring_clk edge after the clk edge
+  // that ends the serve's cycle. Reads at R1 to R5 show SWAP_PENDING 1 and SWAP_DONE 0, reads from R6 on show
+  // 0 and 1, and ACTIVE_BANK shows the target from R3 on, because simulation never resolves a synchronizer
+  // late. With split, a ring_clk edge must also fall between the serve and the cycle after it.
+  task automatic check_acknowledge(string name, logic target, bit split = 1'b1);
     logic [47:0] flits [$];
     logic [47:0] backs [$];
     int states [$];
@@ -2416,7 +2443,9 @@
     bit found;
     for (int i = 0; i < 10; i++) flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
     ring_burst(flits, backs, states);
-    if (serve_ring_edge < 0 || late_ring_edge != serve_ring_edge + 1) begin
+    if (serve_ring_edge < 0) begin
+      fail($sformatf("%s: the serve's cycle %0d passed before its STATUS reads were planned", name, serve_edge_cycle));
+    end else if (split && late_ring_edge != serve_ring_edge + 1) begin
       fail($sformatf("%s: no ring_clk edge between the serve and one a cycle later (%0d, %0d)", name,
                      serve_ring_edge, late_ring_edge));
     end
@@ -2425,11 +2454,15 @@
       edge_index = u_ring.burst_rings[i];
       if (states[i] != u_ring.RETURNED || !backs[i][FLIT_DONE]) begin
         fail($sformatf("%s: STATUS read %0d not executed", name, i));
-      end else if (edge_index < serve_ring_edge && (!backs[i][STATUS_SWAP_PENDING] || backs[i][STATUS_SWAP_DONE])) begin
-        fail($sformatf("%s: STATUS %h before the serve", name, backs[i][31:0]));
+      end else if (edge_index < serve_ring_edge + 5 && (!backs[i][STATUS_SWAP_PENDING] || backs[i][STATUS_SWAP_DONE])) begin
+        fail($sformatf("%s: STATUS %h at ring_clk edge R%0d of the serve, before R6", name, backs[i][31:0],
+                       edge_index - serve_ring_edge + 1));
       end else if (edge_index >= serve_ring_edge + 5 && (backs[i][STATUS_SWAP_PENDING] || !backs[i][STATUS_SWAP_DONE])) begin
-        fail($sformatf("%s: STATUS %h %0d ring_clk edges after the serve", name, backs[i][31:0],
+        fail($sformatf("%s: STATUS %h at ring_clk edge R%0d of the serve", name, backs[i][31:0],
                        edge_index - serve_ring_edge + 1));
+      end else if (edge_index >= serve_ring_edge + 2 && backs[i][STATUS_ACTIVE_BANK] != target) begin
+        fail($sformatf("%s: STATUS %h at ring_clk edge R%0d of the serve, ACTIVE_BANK not the target %b", name,
+                       backs[i][31:0], edge_index - serve_ring_edge + 1, target));
       end
       if (edge_index == serve_ring_edge + 5) found = 1;
     end
@@ -2478,7 +2511,7 @@
     expect_beat(at + 1, {LANES{!old}}, lanes_from(3, old, !old), "example, next beat");
     expect_beat(at + 2, {LANES{!old}}, {LANES{!old}}, "example, later beat");
     serve_edge_cycle = at - 10;
-    check_acknowledge("example");
+    check_acknowledge("example", !old);
     wait_expected();
     if (other_differences != 11) fail($sformatf("example: %0d samples differ from stepping B, expected 11",
                                                 other_differences));
@@ -2615,8 +2648,8 @@
     stop_and_drain();
 
     // resync in the cycle of a step that would wrap, on a beat boundary and inside a beat
-    value.delay_a = 6'd2;
-    value.delay_b = 6'd2;
+    value.delay_a = 7'd2;
+    value.delay_b = 7'd2;
     for (int row = 0; row < 2; row++) begin
       value.inc = row == 0 ? 25'h001_0000 : 25'h000_CCCD;
       value.init = row == 0 ? 28'h0 : 28'h010_0000;
@@ -2640,8 +2673,8 @@
     // INC 0, so no wrap comes: run falls with the resync beat still in the band B delay line
     value.inc = 25'h0;
     value.init = 28'h0C1_2345;
-    value.delay_a = 6'd41;
-    value.delay_b = 6'd40;
+    value.delay_a = 7'd41;
+    value.delay_b = 7'd40;
     setup_banks(value);
     plan_phases(28'h0, 1, reset_config());
     load_coefficients(0, 21);
@@ -2696,8 +2729,8 @@
     // ring reset alone: the resync beat serves the swap and the acknowledge completes inside the reset
     value.inc = 25'h000_28F6;
     value.init = 28'h0;
-    value.delay_a = 6'd1;
-    value.delay_b = 6'd3;
+    value.delay_a = 7'd1;
+    value.delay_b = 7'd3;
     setup_banks(value);
     pulse_resync();
     set_run(1'b1);
@@ -2839,6 +2872,505 @@
     golden_case("golden_swap");
   endtask
 
+  // ---------------------------------------------------------------- long delays
+
+  // The delay lines of the long-delay derivative hold 127 beats. Every commit below takes at least one band
+  // across 63 and 64 or from one end of the range to the other, and each acquisition runs long enough to
+  // fill both lines.
+  task automatic test_long_delays();
+    config_t value;
+    int delays [10][2] = '{'{0, 127}, '{127, 0}, '{63, 64}, '{64, 63}, '{64, 64}, '{63, 63}, '{127, 127}, '{1, 127},
+                           '{127, 64}, '{0, 0}};
+    bit done;
+    int sent_at;
+    int fall;
+    int refusals;
+    value = base_config(0, 0, 24);
+    value.modulus = 28'h180_0000;
+    value.inc = 25'h023_4567;
+    setup(value, 24, 4000);
+    set_traffic(90, 90, KIND_RANDOM, KIND_RANDOM);
+    foreach (delays[i]) begin
+      value.delay_a = 7'(delays[i][0]);
+      value.delay_b = 7'(delays[i][1]);
+      write_held(value);
+      commit();
+      pulse_resync();
+      set_run(1'b1);
+      cycles(60 + (delays[i][0] > delays[i][1] ? delays[i][0] : delays[i][1]));
+      stop_and_drain();
+    end
+
+    // Run falls with both lines full. The gates stay open for the whole drain, and COMMIT is refused until
+    // it is over.
+    value.delay_a = 7'd127;
+    value.delay_b = 7'd127;
+    write_held(value);
+    commit();
+    pulse_resync();
+    set_traffic(100, 100, KIND_RANDOM, KIND_RANDOM);
+    set_run(1'b1);
+    cycles(300);
+    value.delay_a = 7'd64;
+    value.delay_b = 7'd63;
+    write_held(value);
+    @(posedge clk);
+    drive_run = 1'b0;
+    fall = cycle + 1;
+    refusals = 0;
+    do begin
+      ring_send(make_flit(1'b1, 1'b0, 2'd0, ADDR_COMMIT, '0), done, sent_at);
+      refusals++;
+    end while (!done && refusals < 100);
+    if (sent_at < fall + DRAIN - 6) fail($sformatf("COMMIT executed %0d cycles after run fell", sent_at - fall));
+    if (sent_at > fall + DRAIN + 70) fail($sformatf("COMMIT still refused %0d cycles after run fell", sent_at - fall));
+    wait_status(STATUS_COMMIT_PENDING, 1'b0);
+    @(posedge clk);
+    active = u_ring.commit_snapshot;
+
+    // the lines shortened by one beat across 64, band A alone in traffic, then band B alone
+    pulse_resync();
+    set_traffic(100, 0, KIND_RANDOM, KIND_RANDOM);
+    set_run(1'b1);
+    cycles(150);
+    set_traffic(0, 100, KIND_RANDOM, KIND_RANDOM);
+    cycles(150);
+    set_traffic(100, 100, KIND_RANDOM, KIND_RANDOM);
+    cycles(100);
+    stop_and_drain();
+  endtask
+
+  // The resync follows band B through a run delay of up to 127 cycles.
+  task automatic test_long_resync();
+    int window [4] = '{-127, -126, 39, 40};
+    config_t value;
+    logic [27:0] kept;
+    int planned;
+    value = base_config(0, 127, 25);
+    value.inc = 25'h023_4567;
+    value.modulus = 28'h180_0000;
+    setup(value, 25, 4000);
+    set_traffic(95, 95, KIND_RANDOM, KIND_RANDOM);
+    cycles(50);
+    resync_case();
+
+    value.delay_a = 7'd127;
+    value.delay_b = 7'd64;
+    write_held(value);
+    commit();
+    pulse_resync();
+    cycles(30);
+    resync_case();
+
+    value.delay_a = 7'd127;
+    value.delay_b = 7'd0;
+    write_held(value);
+    commit();
+    pulse_resync();
+    resync_case();
+
+    // At DELAY_B = 127 a resync sent just before a commit is still in the run delay when the copy starts,
+    // so it is dropped. acc keeps its value, and the new INIT waits for the next resync.
+    value.delay_a = 7'd4;
+    value.delay_b = 7'd127;
+    write_held(value);
+    commit();
+    set_run(1'b1);
+    cycles(200);
+    stop_and_drain();
+    kept = acc;
+    value.init = 28'((longint'(kept) + 64'h0C0_0000) % longint'(value.modulus));
+    write_held(value);
+    pulse_resync();
+    commit();
+    acc = kept;
+    set_run(1'b1);
+    cycles(200);
+    stop_and_drain();
+
+    // the same resync sent more than DELAY_B cycles before the commit leaves the run delay first, and loads
+    // the INIT that is active then
+    value.init = 28'((longint'(acc) + 64'h060_0000) % longint'(value.modulus));
+    write_held(value);
+    pulse_resync();
+    cycles(int'(active.delay_b) + 40);
+    commit();
+    set_run(1'b1);
+    cycles(200);
+    stop_and_drain();
+
+    // a commit from DELAY_B 127 to 0 drops a resync sent just before it, and one from 0 to 127 does not,
+    // since nothing waits in a run delay of depth 0
+    kept = acc;
+    value.delay_b = 7'd0;
+    value.init = 28'((longint'(kept) + 64'h030_0000) % longint'(value.modulus));
+    write_held(value);
+    pulse_resync();
+    commit();
+    acc = kept;
+    set_run(1'b1);
+    cycles(100);
+    stop_and_drain();
+    value.delay_b = 7'd127;
+    value.init = 28'((longint'(acc) + 64'h090_0000) % longint'(value.modulus));
+    write_held(value);
+    pulse_resync();
+    commit();
+    set_run(1'b1);
+    cycles(200);
+    stop_and_drain();
+
+    // The window at a commit with DELAY_B = 127 before and after it, the COMMIT flit executing in cycle a:
+    // a resync in cycle a - 127 is kept and loads the INIT in use, one in a - 126 or a + 39 is dropped, and
+    // one in a + 40 is kept and loads the new INIT once the copy is over.
+    foreach (window[i]) begin
+      kept = acc;
+      value.init = 28'((longint'(kept) + 64'h028_0000 * (i + 1)) % longint'(value.modulus));
+      write_held(value);
+      plan_edge(150, planned);
+      resync_at.push_back(planned + window[i]);
+      send_at(make_flit(1'b1, 1'b0, 2'd0, ADDR_COMMIT, '0), planned, $sformatf("COMMIT, resync in a%0d", window[i]));
+      wait_status(STATUS_COMMIT_PENDING, 1'b0);
+      while (cycle <= planned + 41) @(posedge clk);
+      @(posedge clk);
+      active = u_ring.commit_snapshot;
+      if (window[i] == -126 || window[i] == 39) acc = kept;
+      if (window[i] == 40) acc = value.init;
+      set_run(1'b1);
+      cycles(200);
+      stop_and_drain();
+    end
+
+    // Run rises during the copy. Beats of cycles a + 2 to a + 40 are not accepted, and a resync in a + 41
+    // starts the new configuration's acquisition at once.
+    value.delay_a = 7'd64;
+    value.init = 28'((longint'(acc) + 64'h044_0000) % longint'(value.modulus));
+    write_held(value);
+    plan_edge(20, planned);
+    copy_from = planned + 2;
+    copy_to = planned + 40;
+    run_rise_at = planned + 10;
+    resync_at.push_back(planned + 41);
+    send_at(make_flit(1'b1, 1'b0, 2'd0, ADDR_COMMIT, '0), planned, "COMMIT with run rising in the copy");
+    while (cycle < copy_from) @(posedge clk);
+    active = u_ring.held_config();
+    wait_status(STATUS_COMMIT_PENDING, 1'b0);
+    run_rise_at = NEVER;
+    cycles(250);
+    stop_and_drain();
+    copy_from = NEVER;
+    copy_to = -1;
+  endtask
+
+  // Each reset alone in mid-traffic with both delay lines full, and inputs or flits in the first cycle after it.
+  task automatic test_long_resets();
+    config_t value;
+    logic [47:0] flits [$];
+    logic [47:0] backs [$];
+    int states [$];
+    bit done;
+    int sent_at;
+    int first;
+
+    value = base_config(127, 127, 26);
+    setup(value, 26, 4000);
+    plan_phases(28'h0, 1, reset_config());
+    load_coefficients(0, 26);
+    set_traffic(100, 100, KIND_RANDOM, KIND_RANDOM);
+    set_run(1'b1);
+    cycles(200);
+
+    // Core reset alone. Run stays high, so beats and a resync are taken in the first cycle that samples
+    // them after the reset, through the reset configuration's bypass.
+    @(posedge clk);
+    core_reset_at = cycle + 2;
+    core_release_at = cycle + 400;
+    resync_at.push_back(core_release_at + 2);
+    ring_traffic(4);
+    wait_status(STATUS_CORE_RESET, 1'b1);
+    ring_send(make_flit(1'b1, 1'b0, 2'd0, ADDR_COMMIT, 32'h0), done, sent_at);
+    if (done) fail("COMMIT executed during a core reset");
+    while (cycle <= core_release_at + 2) @(posedge clk);
+    core_reset_at = NEVER;
+    core_release_at = NEVER;
+    cycles(200);
+    wait_status(STATUS_CORE_RESET, 1'b0);
+    expect_status(status_word(1, 0, 0, 0, 0), 32'h1F, "running after a core reset with full delay lines");
+    stop_and_drain();
+
+    // Core reset with both lines full and run low after it. Once the drain after the reset is over, a
+    // commit back to 127 must find no beat from before the reset in either line.
+    commit();
+    pulse_resync();
+    set_run(1'b1);
+    cycles(250);
+    @(posedge clk);
+    drive_rst_n = 1'b0;
+    drive_run = 1'b0;
+    cycles(6);
+    @(posedge clk);
+    drive_rst_n = 1'b1;
+    ring_write(ADDR_COMMIT, 32'h0);
+    wait_status(STATUS_COMMIT_PENDING, 1'b0);
+    @(posedge clk);
+    active = u_ring.commit_snapshot;
+    pulse_resync();
+    set_run(1'b1);
+    cycles(250);
+
+    // Ring reset alone in the same traffic. Three reads as it starts, flits that must vanish while it
+    // lasts, then reads from the first cycle in which the node works again; the data path carries on.
+    for (int i = 0; i < 3; i++) flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_DELAY, '0));
+    for (int i = 0; i < RING_RESET_CYCLES - 1; i++) begin
+      case (i % 3)
+        0: flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_DELAY, 32'h0000_3F40));
+        1: flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_COEF_HIGH, 32'h1357_2468));
+        default: flits.push_back(make_flit(1'b1, 1'b0, 2'd0, ADDR_COMMIT, '0));
+      endcase
+    end
+    flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_DELAY, '0));
+    flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_COEF_HIGH, '0));
+    flits.push_back(make_flit(1'b0, 1'b0, 2'd0, ADDR_STATUS, '0));
+    ring_burst(flits, backs, states, RING_RESET_CYCLES);
+    first = flits.size() - 3;
+    for (int i = first; i < flits.size(); i++) begin
+      if (states[i] != u_ring.RETURNED || !backs[i][FLIT_DONE]) begin
+        fail($sformatf("read %h in the first cycles after a ring reset not executed", flits[i]));
+      end
+    end
+    if (backs[first + 2][STATUS_BUSY] != 1'b1 || backs[first + 2][STATUS_COMMIT_PENDING] != 1'b0) begin
+      fail($sformatf("STATUS %h after a ring reset while running", backs[first + 2][31:0]));
+    end
+    cycles(200);
+
+    // a commit in flight across a ring reset, into the lines at 64 and 127
+    stop_and_drain();
+    value.delay_a = 7'd64;
+    value.delay_b = 7'd127;
+    write_held(value);
+    ring_write(ADDR_COMMIT, 32'h0);
+    ring_reset(5);
+    repeat (8) @(posedge ring_clk);
+    wait_status(STATUS_COMMIT_PENDING, 1'b0);
+    @(posedge clk);
+    active = u_ring.commit_snapshot;
+    pulse_resync();
+    set_run(1'b1);
+    cycles(250);
+    stop_and_drain();
+  endtask
+
+  // The core cycle of a ring_clk edge clear of every clk edge, at least lead cycles ahead
+  task automatic plan_edge(int lead, output int planned);
+    bit clear;
+    int n;
+    @(posedge clk);
+    n = 2;
+    do begin
+      planned = ring_edge_cycle(n, $realtime, clear);
+      n++;
+    end while (!clear || planned < cycle + lead);
+  endtask
+
+  // one flit, executed by the ring_clk edge that falls in core cycle planned
+  task automatic send_at(logic [47:0] flit, int planned, string name);
+    logic [47:0] backs [$];
+    int states [$];
+    bit clear;
+    while (ring_edge_cycle(2, $realtime, clear) < planned) @(posedge clk);
+    ring_burst('{flit}, backs, states);
+    if (u_ring.burst_edges[0] != planned) begin
+      fail($sformatf("%s: flit executed in cycle %0d, planned for %0d", name, u_ring.burst_edges[0], planned));
+    end
+    if (states[0] != u_ring.RETURNED || !backs[0][FLIT_DONE]) fail($sformatf("%s: flit %h refused", name, flit));
+  endtask
+
+  // A serve planned next to a ring_clk edge, so that its acknowledge moves by one edge when the serve comes
+  // a cycle late, or with early, a cycle early
+  task automatic plan_serve(int lead, bit early, output int at);
+    int planned;
+    plan_edge(lead + 1, planned);
+    at = early ? planned : planned - 1;
+    serve_edge_cycle = at;
+  endtask
+
+  // STATUS reads around the planned serve
+  task automatic acknowledge_planned(logic target, bit early, string name);
+    while (cycle < serve_edge_cycle - 12) @(posedge clk);
+    check_acknowledge(name, target, !early);
+  endtask
+
+  // Swaps of the long-delay derivative. With INC 0 no wrap point comes, so a swap is served by a running
+  // resync beat or at idle alone, and band B's delay of 127 puts the resync beat 142 cycles after its input.
+  task automatic test_long_swaps();
+    config_t value;
+    logic old;
+    int planned;
+    int c;
+    int u;
+    int serve_beat;
+    int start;
+    int serve;
+    int first_sampled;
+    int serves_before;
+    bit done;
+    int sent_at;
+    int refusals;
+    string name;
+
+    value = base_config(100, 127, 27);
+    value.inc = 25'h0;
+    value.modulus = 28'h100_0000;
+    value.init = 28'h0C1_2345;
+    setup_banks(value);
+    plan_phases(28'h0, 1, reset_config());
+    load_coefficients(0, 21);
+    load_coefficients(1, 22);
+    set_traffic(100, 100, KIND_RANDOM, KIND_RANDOM);
+    pulse_resync();
+    set_run(1'b1);
+    cycles(200);
+
+    // Two resync beats in a row, leaving in cycles u and u + 1, with the BANK flit in cycle u - 14 to u - 11:
+    // the first beat serves, the first, the second, and neither, when a third resync beat serves.
+    for (int row = 0; row < 4; row++) begin
+      old = active_bank;
+      serves_before = serve_count;
+      name = $sformatf("two resync beats, BANK in cycle u - %0d", 14 - row);
+      plan_edge(150, planned);
+      c = planned - 128 - row;
+      u = c + LATENCY + 127;
+      resync_at.push_back(c);
+      resync_at.push_back(c + 1);
+      if (row == 3) resync_at.push_back(c + 8);
+      serve_beat = row < 2 ? c : row == 2 ? c + 1 : c + 8;
+      if (row < 2) begin
+        expect_beat(u, {LANES{!old}}, {LANES{old}}, name);
+        expect_beat(u + 1, {LANES{!old}}, {LANES{old}}, name);
+      end else if (row == 2) begin
+        expect_beat(u, {LANES{old}}, {LANES{!old}}, name);
+        expect_beat(u + 1, {LANES{!old}}, {LANES{old}}, name);
+      end else begin
+        expect_beat(u, {LANES{old}}, {LANES{!old}}, name);
+        expect_beat(u + 1, {LANES{old}}, {LANES{!old}}, name);
+        expect_beat(u + 8, {LANES{!old}}, {LANES{old}}, name);
+      end
+      serve_edge_cycle = serve_beat + 4 + 127;
+      send_at(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, !old}), planned, name);
+      check_acknowledge(name, !old, 1'b0);
+      wait_expected();
+      finish_swap(!old);
+      expect_serve(serves_before, serve_beat, 0, name);
+      cycles(20);
+    end
+    stop_and_drain();
+
+    // The cycle in which run rises is idle: a request first seen then is served before the first running
+    // beat. One first seen a cycle later waits, here through the acquisition, until the core is idle again
+    // in cycle f + 161.
+    for (int row = 0; row < 3; row++) begin
+      old = active_bank;
+      serves_before = serve_count;
+      name = row == 0 ? "request first seen as run rises" : "request first seen a cycle after run rises";
+      plan_edge(20, planned);
+      start = row == 0 ? planned + 2 : planned + 1;
+      run_rise_at = start;
+      expect_beat(start + 2 + LATENCY + 127, {LANES{row == 0 ? !old : old}}, {LANES{row == 0 ? old : !old}}, name);
+      if (row == 0) serve_edge_cycle = start;
+      send_at(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, {31'b0, !old}), planned, name);
+      if (row == 0) check_acknowledge(name, !old, 1'b0);
+      wait_expected();
+      run_rise_at = NEVER;
+      if (row == 0) begin
+        set_run(1'b0);
+      end else begin
+        plan_serve(DRAIN + 20, row == 2, serve);
+        run_fall_at = serve - DRAIN - 1;
+        acknowledge_planned(!old, row == 2, name);
+        run_fall_at = NEVER;
+      end
+      finish_swap(!old);
+      expect_serve(serves_before, -1, SERVED_IDLE, name);
+      cycles(DRAIN + 24);
+    end
+
+    // A resync beat lost in a core reset. With run high after the reset the first running beat, z + 2,
+    // serves the request in cycle z + 7; with run low it is served at idle, in cycle z + 160.
+    for (int row = 0; row < 4; row++) begin
+      name = row % 2 == 0 ? "resync beat lost in a core reset, run high after it" :
+                            "resync beat lost in a core reset, run low after it";
+      if (row > 0) begin
+        write_held(value);
+        commit();
+      end
+      if (active_bank) swap(1'b0);
+      pulse_resync();
+      set_run(1'b1);
+      cycles(160);
+      serves_before = serve_count;
+      ring_write(ADDR_BANK, 32'h1);
+      cycles(20);
+      plan_serve(row % 2 == 0 ? 320 : 480, row >= 2, serve);
+      first_sampled = row % 2 == 0 ? serve - 7 : serve - DRAIN;
+      core_release_at = first_sampled - 2;
+      core_reset_at = core_release_at - 270;
+      c = core_reset_at - 30;
+      resync_at.push_back(c);
+      if (row % 2 == 1) run_fall_at = core_reset_at;
+      if (row % 2 == 0) expect_beat(first_sampled + 2 + LATENCY, {LANES{1'b1}}, {LANES{1'b0}}, name);
+      wait_status(STATUS_CORE_RESET, 1'b1);
+      expect_status(status_word(0, 0, 1, 1, 0, 0), 32'h3E, {"in a core reset after ", name});
+      ring_send(make_flit(1'b1, 1'b0, 2'd0, ADDR_BANK, 32'h0), done, sent_at);
+      if (done) fail($sformatf("%s: BANK executed during the core reset", name));
+      acknowledge_planned(1'b1, row >= 2, name);
+      wait_expected();
+      finish_swap(1'b1);
+      expect_serve(serves_before, row % 2 == 0 ? first_sampled + 2 : -1, row % 2 == 0 ? 0 : SERVED_IDLE, name);
+      core_reset_at = NEVER;
+      core_release_at = NEVER;
+      run_fall_at = NEVER;
+      stop_and_drain();
+    end
+
+    // First cycle after a core reset, run low: COMMIT is refused through the drain of 160 cycles, and a
+    // BANK write that the core sees in that drain is served at idle, in cycle z + 160.
+    for (int row = 0; row < 3; row++) begin
+      name = row == 0 ? "COMMIT from the first cycle after a core reset" :
+                        "BANK from the first cycle after a core reset";
+      plan_serve(DRAIN + 30, row == 2, serve);
+      first_sampled = serve - DRAIN;
+      core_release_at = first_sampled - 2;
+      core_reset_at = core_release_at - 10;
+      if (row == 0) serve_edge_cycle = NEVER;
+      while (cycle < first_sampled) @(posedge clk);
+      if (row == 0) begin
+        refusals = 0;
+        do begin
+          ring_send(make_flit(1'b1, 1'b0, 2'd0, ADDR_COMMIT, '0), done, sent_at);
+          refusals++;
+        end while (!done && refusals < 100);
+        if (sent_at < first_sampled + DRAIN - 6) begin
+          fail($sformatf("%s: executed %0d cycles after the reset", name, sent_at - first_sampled));
+        end
+        if (sent_at > first_sampled + DRAIN + 70) begin
+          fail($sformatf("%s: still refused %0d cycles after the reset", name, sent_at - first_sampled));
+        end
+        wait_status(STATUS_COMMIT_PENDING, 1'b0);
+        @(posedge clk);
+        active = u_ring.commit_snapshot;
+      end else begin
+        serves_before = serve_count;
+        ring_write(ADDR_BANK, 32'h1);
+        acknowledge_planned(1'b1, row == 2, name);
+        finish_swap(1'b1);
+        expect_serve(serves_before, -1, SERVED_IDLE, name);
+      end
+      core_reset_at = NEVER;
+      core_release_at = NEVER;
+      cycles(40);
+    end
+  endtask
+
   // ---------------------------------------------------------------- run control
 
   task automatic finish_run();
@@ -3000,6 +3532,48 @@
       test_finished = 1;
     end
   end
+
+  // Runs of the long-delay derivative: each carries earlier tests of its kind, within the bench's twelve runs.
+  initial begin
+    wait (test_started);
+    if (test == "long_delays") begin
+      test_known = 1;
+      test_delays();
+      test_idle_config();
+      test_long_delays();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test == "long_resync") begin
+      test_known = 1;
+      test_resync();
+      test_long_resync();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test == "long_resets") begin
+      test_known = 1;
+      test_long_resets();
+      test_finished = 1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test == "long_swaps") begin
+      test_known = 1;
+      test_swap_wrap();
+      test_swap_resync();
+      test_long_swaps();
+      test_finished = 1;
+    end
+  end
 
   initial begin
     wait (test_started);
diff -ruN a/tb/brc_tb_pkg.sv b/tb/brc_tb_pkg.sv
--- a/tb/brc_tb_pkg.sv
+++ b/tb/brc_tb_pkg.sv
@@ -5,7 +5,7 @@
 
   localparam int TAPS = 6;
   localparam int LATENCY = 15;
-  localparam int DRAIN = 96;
+  localparam int DRAIN = 160;
   localparam int LANES = 8;
 
   // register addresses
@@ -38,8 +38,8 @@
     logic [24:0] inc;
     logic [27:0] modulus;
     logic [27:0] init;
-    logic [5:0]  delay_a;
-    logic [5:0]  delay_b;
+    logic [6:0]  delay_a;
+    logic [6:0]  delay_b;
     logic [7:0]  offset [2][LANES];
     logic [9:0]  gain [2][LANES];
   } config_t;
@@ -75,7 +75,7 @@
     if (address == ADDR_COEF_HIGH) return 32'hFFFF_FFFF;
     if (address == ADDR_INC) return 32'h01FF_FFFF;
     if (address == ADDR_MODULUS || address == ADDR_INIT) return 32'h0FFF_FFFF;
-    if (address == ADDR_DELAY) return 32'h0000_3F3F;
+    if (address == ADDR_DELAY) return 32'h0000_7F7F;
     if (address >= ADDR_OFFSET_A && address < ADDR_GAIN_A) return 32'h0000_00FF;
     if (address >= ADDR_GAIN_A && address < ADDR_GAIN_B + 8) return 32'h0000_03FF;
     if (address == ADDR_BANK) return 32'h0000_0001;
@@ -240,8 +240,8 @@
     value.inc = 25'h012_3457;
     value.modulus = 28'h100_0000;
     value.init = 28'h041_2345;
-    value.delay_a = 6'(delay_a);
-    value.delay_b = 6'(delay_b);
+    value.delay_a = 7'(delay_a);
+    value.delay_b = 7'(delay_b);
     for (int band = 0; band < 2; band++) begin
       for (int k = 0; k < LANES; k++) begin
         state = next_random(state);
diff -ruN a/tb/brc_tb_ring.sv b/tb/brc_tb_ring.sv
--- a/tb/brc_tb_ring.sv
+++ b/tb/brc_tb_ring.sv
@@ -141,8 +141,8 @@
     value.inc = held[ADDR_INC[5:0]][24:0];
     value.modulus = held[ADDR_MODULUS[5:0]][27:0];
     value.init = held[ADDR_INIT[5:0]][27:0];
-    value.delay_a = held[ADDR_DELAY[5:0]][5:0];
-    value.delay_b = held[ADDR_DELAY[5:0]][13:8];
+    value.delay_a = held[ADDR_DELAY[5:0]][6:0];
+    value.delay_b = held[ADDR_DELAY[5:0]][14:8];
     for (int k = 0; k < LANES; k++) begin
       value.offset[0][k] = held[ADDR_OFFSET_A[5:0] + k][7:0];
       value.offset[1][k] = held[ADDR_OFFSET_B[5:0] + k][7:0];
diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,13 +66,13 @@
       "+test=reset_core",
       "+test=reset_ring",
       "+test=run_edges",
-      "+test=resync",
-      "+test=delays",
+      "+test=long_resync",
+      "+test=long_delays",
       "+test=programming",
       "+test=banks",
-      "+test=idle_config",
+      "+test=long_resets",
       "+test=saturation",
-      "+test=swap_wrap"
+      "+test=long_swaps"
     ]
   },
   "spec": "doc/interface.rst",
