diff -ruN a/rtl/brc.sv b/rtl/brc.sv
--- a/rtl/brc.sv
+++ b/rtl/brc.sv
@@ -47,6 +47,11 @@
   logic [27:0] acc;
   logic copy_in_progress;
   logic active_bank;
+  logic swap_pending;
+  logic swap_armed;
+  logic wrap_boundary;
+  logic lane_wrap_last;
+  logic swap_wrap;
   logic [27:0] init;
   logic [27:0] loop_step;
   logic [29:0] loop_step_wrap;
@@ -135,9 +140,13 @@
     .loop_step        (loop_step),
     .loop_step_wrap   (loop_step_wrap),
     .delay_b          (delay_b),
+    .swap_pending     (swap_pending),
+    .lane_wrap_last   (lane_wrap_last),
     .run_q            (run_q),
     .accept           (accept),
-    .acc              (acc)
+    .acc              (acc),
+    .swap_armed       (swap_armed),
+    .wrap_boundary    (wrap_boundary)
   );
 
   brc_lanes u_lanes (
@@ -146,6 +155,11 @@
     .lane_step      (lane_step),
     .lane_step_wrap (lane_step_wrap),
     .active_bank    (active_bank),
+    .bank_word      (bank_word),
+    .swap_armed     (swap_armed),
+    .wrap_boundary  (wrap_boundary),
+    .lane_wrap_last (lane_wrap_last),
+    .swap_wrap      (swap_wrap),
     .lane_addr      (lane_addr)
   );
 
@@ -206,7 +220,9 @@
     .top_clk             (top_clk),
     .rst_n               (core_rst_n),
     .idle                (idle),
+    .swap_wrap           (swap_wrap),
     .copy_in_progress    (copy_in_progress),
+    .swap_pending        (swap_pending),
     .active_bank         (active_bank),
     .init                (init),
     .loop_step           (loop_step),
diff -ruN a/rtl/brc_config.sv b/rtl/brc_config.sv
--- a/rtl/brc_config.sv
+++ b/rtl/brc_config.sv
@@ -3,7 +3,9 @@
 // ring words are copied into the top's configuration and streamed to the front
 // end, and then the request is acknowledged. The held words cannot change while
 // the request is outstanding, so they are read across the domains as they stand.
-// A swap request is served at once by loading the target bank.
+// A swap request waits for the next phase wrap, which the lane stage reports,
+// or is served at once while the core is idle. The target bank is loaded and
+// the request acknowledged only then.
 module brc_config (
   input  logic             ring_clk,
   input  logic             ring_rst_n,
@@ -31,7 +33,9 @@
   input  logic             top_clk,
   input  logic             rst_n,
   input  logic             idle,
+  input  logic             swap_wrap,
   output logic             copy_in_progress,
+  output logic             swap_pending,
   output logic             active_bank,
   output logic [27:0]      init,
   output logic [27:0]      loop_step,
@@ -59,8 +63,9 @@
   logic       together_q;
   logic       serve_enable;
   logic       commit_pending;
-  logic       swap_pending;
   logic       commit_served;
+  logic       swap_served;
+  logic       swap_done_synced;
   logic [5:0] copy_count;
   logic [5:0] copy_word;
   logic       copy_sending;
@@ -135,7 +140,7 @@
     .outstanding     (swap_pending_ring),
     .clk             (clk),
     .serve_enable    (serve_enable),
-    .served          (swap_pending),
+    .served          (swap_served),
     .pending         (swap_pending)
   );
 
@@ -225,10 +230,12 @@
   end
 
   // bank swap
+  assign swap_served = swap_wrap | (swap_pending & idle);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active_bank <= 1'b0;
-    end else if (swap_pending) begin
+    end else if (swap_served) begin
       active_bank <= bank_word;
     end
   end
@@ -244,10 +251,12 @@
     end
   end
 
-  // Spare status bit for the deferred bank swap, kept with its crossing. It
-  // reads 0 in this revision.
   always_ff @(posedge clk) begin
-    swap_done_q <= 1'b0;
+    if (!rst_n) begin
+      swap_done_q <= 1'b0;
+    end else if (swap_served) begin
+      swap_done_q <= 1'b1;
+    end
   end
 
   brc_sync u_busy_sync (
@@ -265,7 +274,11 @@
   brc_sync u_swap_done_sync (
     .clk (ring_clk),
     .d   (swap_done_q),
-    .q   (swap_done_ring)
+    .q   (swap_done_synced)
   );
 
+  // The flag of the last swap stays set in the core, so the ring hides it
+  // from the BANK write on, until the new swap has been served.
+  assign swap_done_ring = swap_done_synced & ~swap_pending_ring;
+
 endmodule
diff -ruN a/rtl/brc_lanes.sv b/rtl/brc_lanes.sv
--- a/rtl/brc_lanes.sv
+++ b/rtl/brc_lanes.sv
@@ -1,12 +1,20 @@
 // Lane addresses {bank, phase index} of the eight output positions.
 // Lane k takes acc + k*INC, less MODULUS when it reaches it, by the same
-// two-adder form as the phase loop. The bank bit is the active bank.
+// two-adder form as the phase loop. The bank bit is the active bank, except in
+// the beat where a waiting swap meets a wrap: there the lanes from the wrap on
+// read the target bank. The wrap bits rise with k, so no prefix is needed, and
+// each lane's wrap bit picks its whole address, bank bit and phase together.
 module brc_lanes (
   input  logic            clk,
   input  logic [27:0]     acc,
   input  logic [7:1][27:0] lane_step,
   input  logic [7:0][29:0] lane_step_wrap,
   input  logic            active_bank,
+  input  logic            bank_word,
+  input  logic            swap_armed,
+  input  logic            wrap_boundary,
+  output logic            lane_wrap_last,
+  output logic            swap_wrap,
   output logic [7:0][6:0] lane_addr
 );
 
@@ -15,7 +23,9 @@
   logic [7:0][29:0] lane_wrapped;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]       lane_wrap;
-  logic [7:0][5:0]  lane_phase;
+  logic             bank_from_wrap;
+  logic             bank_before_wrap;
+  logic [7:0][6:0]  lane_next;
 
   // phase of each lane
   assign lane_sum[0] = acc;
@@ -24,16 +34,26 @@
     assign lane_sum[k] = acc + lane_step[k];
   end
 
+  // bank on either side of the wrap point
+  // Both come from registers alone, so that the wrap bit, which arrives last,
+  // is one choice away from the lane address register.
+  assign bank_from_wrap = swap_armed ? bank_word : active_bank;
+  assign bank_before_wrap = (swap_armed & wrap_boundary) ? bank_word : active_bank;
+
   for (genvar k = 0; k < 8; k++) begin : g_lane
     assign lane_wrapped[k] = {2'b00, acc} + lane_step_wrap[k];
     assign lane_wrap[k] = ~lane_wrapped[k][29];
-    assign lane_phase[k] = lane_wrap[k] ? lane_wrapped[k][27:22] : lane_sum[k][27:22];
+    assign lane_next[k] = lane_wrap[k] ? {bank_from_wrap, lane_wrapped[k][27:22]} : {bank_before_wrap, lane_sum[k][27:22]};
   end
 
+  // swap served at a wrap of this beat
+  assign lane_wrap_last = lane_wrap[7];
+  assign swap_wrap = lane_wrap[7] ? swap_armed : swap_armed & wrap_boundary;
+
   // lane address register, stage 6
   always_ff @(posedge clk) begin
     for (int k = 0; k < 8; k++) begin
-      lane_addr[k] <= {active_bank, lane_phase[k]};
+      lane_addr[k] <= lane_next[k];
     end
   end
 
diff -ruN a/rtl/brc_sequencer.sv b/rtl/brc_sequencer.sv
--- a/rtl/brc_sequencer.sv
+++ b/rtl/brc_sequencer.sv
@@ -3,6 +3,8 @@
 // that the partition clock gates are open. Acceptance and resync then pass
 // through the band B delay and one more register to the accumulator, which
 // therefore holds the phase of the band B beat that enters the lane stage next.
+// Two flags travel with the accumulator for the deferred bank swap: whether a
+// swap waits for this beat, and whether the beat starts right after a wrap.
 module brc_sequencer (
   input  logic        clk,
   input  logic        rst_n,
@@ -13,9 +15,13 @@
   input  logic [27:0] loop_step,
   input  logic [29:0] loop_step_wrap,
   input  logic [5:0]  delay_b,
+  input  logic        swap_pending,
+  input  logic        lane_wrap_last,
   output logic        run_q,
   output logic        accept,
-  output logic [27:0] acc
+  output logic [27:0] acc,
+  output logic        swap_armed,
+  output logic        wrap_boundary
 );
 
   logic       resync_q;
@@ -102,4 +108,17 @@
     end
   end
 
+  // swap flags of the next beat
+  // A step that wraps while lane 7 of this beat has not wrapped puts the wrap
+  // on the boundary, before sample 0 of the next beat.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      swap_armed <= 1'b0;
+      wrap_boundary <= 1'b0;
+    end else begin
+      swap_armed <= swap_pending & running_step;
+      wrap_boundary <= running_step & ~resync_load & wrap_select & ~lane_wrap_last;
+    end
+  end
+
 endmodule
