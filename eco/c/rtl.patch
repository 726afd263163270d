diff -ruN a/rtl/brc.sv b/rtl/brc.sv
--- a/rtl/brc.sv
+++ b/rtl/brc.sv
@@ -50,6 +50,7 @@
   logic swap_pending;
   logic swap_armed;
   logic wrap_boundary;
+  logic resync_beat;
   logic lane_wrap_last;
   logic swap_wrap;
   logic [27:0] init;
@@ -146,7 +147,8 @@
     .accept           (accept),
     .acc              (acc),
     .swap_armed       (swap_armed),
-    .wrap_boundary    (wrap_boundary)
+    .wrap_boundary    (wrap_boundary),
+    .resync_beat      (resync_beat)
   );
 
   brc_lanes u_lanes (
@@ -158,6 +160,7 @@
     .bank_word      (bank_word),
     .swap_armed     (swap_armed),
     .wrap_boundary  (wrap_boundary),
+    .resync_beat    (resync_beat),
     .lane_wrap_last (lane_wrap_last),
     .swap_wrap      (swap_wrap),
     .lane_addr      (lane_addr)
diff -ruN a/rtl/brc_lanes.sv b/rtl/brc_lanes.sv
--- a/rtl/brc_lanes.sv
+++ b/rtl/brc_lanes.sv
@@ -2,8 +2,10 @@
 // Lane k takes acc + k*INC, less MODULUS when it reaches it, by the same
 // two-adder form as the phase loop. The bank bit is the active bank, except in
 // the beat where a waiting swap meets a wrap: there the lanes from the wrap on
-// read the target bank. The wrap bits rise with k, so no prefix is needed, and
-// each lane's wrap bit picks its whole address, bank bit and phase together.
+// read the target bank. A running beat loaded from INIT serves a waiting swap
+// as a beat that starts on a wrap does, in every lane. The wrap bits rise with
+// k, so no prefix is needed, and each lane's wrap bit picks its whole address,
+// bank bit and phase together.
 module brc_lanes (
   input  logic            clk,
   input  logic [27:0]     acc,
@@ -13,6 +15,7 @@
   input  logic            bank_word,
   input  logic            swap_armed,
   input  logic            wrap_boundary,
+  input  logic            resync_beat,
   output logic            lane_wrap_last,
   output logic            swap_wrap,
   output logic [7:0][6:0] lane_addr
@@ -25,6 +28,7 @@
   logic [7:0]       lane_wrap;
   logic             bank_from_wrap;
   logic             bank_before_wrap;
+  logic             swap_at_start;
   logic [7:0][6:0]  lane_next;
 
   // phase of each lane
@@ -37,8 +41,9 @@
   // bank on either side of the wrap point
   // Both come from registers alone, so that the wrap bit, which arrives last,
   // is one choice away from the lane address register.
+  assign swap_at_start = wrap_boundary | resync_beat;
   assign bank_from_wrap = swap_armed ? bank_word : active_bank;
-  assign bank_before_wrap = (swap_armed & wrap_boundary) ? bank_word : active_bank;
+  assign bank_before_wrap = (swap_armed & swap_at_start) ? bank_word : active_bank;
 
   for (genvar k = 0; k < 8; k++) begin : g_lane
     assign lane_wrapped[k] = {2'b00, acc} + lane_step_wrap[k];
@@ -48,7 +53,7 @@
 
   // swap served at a wrap of this beat
   assign lane_wrap_last = lane_wrap[7];
-  assign swap_wrap = lane_wrap[7] ? swap_armed : swap_armed & wrap_boundary;
+  assign swap_wrap = lane_wrap[7] ? swap_armed : swap_armed & swap_at_start;
 
   // lane address register, stage 6
   always_ff @(posedge clk) begin
diff -ruN a/rtl/brc_sequencer.sv b/rtl/brc_sequencer.sv
--- a/rtl/brc_sequencer.sv
+++ b/rtl/brc_sequencer.sv
@@ -3,8 +3,9 @@
 // that the partition clock gates are open. Acceptance and resync then pass
 // through the band B delay and one more register to the accumulator, which
 // therefore holds the phase of the band B beat that enters the lane stage next.
-// Two flags travel with the accumulator for the deferred bank swap: whether a
-// swap waits for this beat, and whether the beat starts right after a wrap.
+// Three flags travel with the accumulator for the deferred bank swap: whether a
+// swap waits for this beat, whether the beat starts right after a wrap, and
+// whether it is a running beat loaded from INIT, which also serves the swap.
 module brc_sequencer (
   input  logic        clk,
   input  logic        rst_n,
@@ -21,7 +22,8 @@
   output logic        accept,
   output logic [27:0] acc,
   output logic        swap_armed,
-  output logic        wrap_boundary
+  output logic        wrap_boundary,
+  output logic        resync_beat
 );
 
   logic       resync_q;
@@ -121,4 +123,11 @@
     end
   end
 
+  // The resync flag has no reset, because it is read only together with
+  // swap_armed, which has one. Its inputs are reset, so it is 0 by the time a
+  // reset ends.
+  always_ff @(posedge clk) begin
+    resync_beat <= running_step & resync_load;
+  end
+
 endmodule
