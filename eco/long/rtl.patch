diff --git a/rtl/brc_config.sv b/rtl/brc_config.sv
index c447007..8001cd6 100644
--- a/rtl/brc_config.sv
+++ b/rtl/brc_config.sv
@@ -15,8 +15,8 @@ module brc_config (
   input  logic [24:0]      inc_word,
   input  logic [27:0]      modulus_word,
   input  logic [27:0]      init_word,
-  input  logic [5:0]       delay_a_word,
-  input  logic [5:0]       delay_b_word,
+  input  logic [6:0]       delay_a_word,
+  input  logic [6:0]       delay_b_word,
   input  logic [7:0][7:0]  offset_a_word,
   input  logic [7:0][7:0]  offset_b_word,
   input  logic [7:0][9:0]  gain_a_word,
@@ -42,7 +42,7 @@ module brc_config (
   output logic [29:0]      loop_step_wrap,
   output logic [7:1][27:0] lane_step,
   output logic [7:0][29:0] lane_step_wrap,
-  output logic [5:0]       delay_b,
+  output logic [6:0]       delay_b,
   output logic             cfg_valid,
   output logic [5:0]       cfg_addr,
   output logic [9:0]       cfg_data
@@ -171,7 +171,7 @@ module brc_config (
       3'd1: copy_data[7:0] = offset_b_word[copy_word[2:0]];
       3'd2: copy_data = gain_a_word[copy_word[2:0]];
       3'd3: copy_data = gain_b_word[copy_word[2:0]];
-      default: copy_data[5:0] = copy_word[0] ? delay_b_word : delay_a_word;
+      default: copy_data[6:0] = copy_word[0] ? delay_b_word : delay_a_word;
     endcase
   end
 
diff --git a/rtl/brc_delay_ram.sv b/rtl/brc_delay_ram.sv
index cac45fe..97440a6 100644
--- a/rtl/brc_delay_ram.sv
+++ b/rtl/brc_delay_ram.sv
@@ -1,15 +1,15 @@
-// Band delay memory: 64 words of 64 bits, both ports on one clock
+// Band delay memory: 128 words of 64 bits, both ports on one clock
 module brc_delay_ram (
   input  logic        clk,
   input  logic        read_enable,
-  input  logic [5:0]  read_address,
+  input  logic [6:0]  read_address,
   output logic [63:0] read_data,
   input  logic        write_enable,
-  input  logic [5:0]  write_address,
+  input  logic [6:0]  write_address,
   input  logic [63:0] write_data
 );
 
-  fakeregfile_64x64 u_macro (
+  fakeregfile_128x64 u_macro (
     .rclk      (clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
diff --git a/rtl/brc_fe_delay.sv b/rtl/brc_fe_delay.sv
index 2cdb8a8..4e1d454 100644
--- a/rtl/brc_fe_delay.sv
+++ b/rtl/brc_fe_delay.sv
@@ -1,5 +1,5 @@
 // Band delay line of one band (stages 5 and 6).
-// Every beat is written to a 64-word memory at the write pointer and read back
+// Every beat is written to a 128-word memory at the write pointer and read back
 // DELAY cycles later, with its valid bit in a register vector indexed the same
 // way. A delay of 0 takes the bypass register and keeps the memory read
 // disabled, so the memory never reads and writes one word in one cycle. The
@@ -10,7 +10,7 @@ module brc_fe_delay
 (
   input  logic                      clk,
   input  logic                      rst_n,
-  input  logic [5:0]                delay,
+  input  logic [6:0]                delay,
   input  logic [63:0]               in_data,
   input  logic                      in_valid,
   output logic [63:0]               out_data,
@@ -18,10 +18,10 @@ module brc_fe_delay
   output logic [8*(TAPS-1)-1:0]     history
 );
 
-  logic [5:0]  write_pointer;
-  logic [5:0]  read_pointer;
+  logic [6:0]  write_pointer;
+  logic [6:0]  read_pointer;
   logic        bypass;
-  logic [63:0] valid_line;
+  logic [127:0] valid_line;
   logic        line_valid;
   logic [63:0] line_data;
   logic        bypass_valid;
@@ -32,13 +32,13 @@ module brc_fe_delay
   // pointers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      write_pointer <= 6'd0;
-      read_pointer <= 6'd0;
+      write_pointer <= 7'd0;
+      read_pointer <= 7'd0;
       bypass <= 1'b1;
     end else begin
-      write_pointer <= write_pointer + 6'd1;
-      read_pointer <= write_pointer + 6'd1 - delay;
-      bypass <= delay == 6'd0;
+      write_pointer <= write_pointer + 7'd1;
+      read_pointer <= write_pointer + 7'd1 - delay;
+      bypass <= delay == 7'd0;
     end
   end
 
@@ -55,7 +55,7 @@ module brc_fe_delay
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      valid_line <= 64'd0;
+      valid_line <= 128'd0;
       line_valid <= 1'b0;
       bypass_valid <= 1'b0;
     end else begin
diff --git a/rtl/brc_fe.sv b/rtl/brc_fe_long.sv
similarity index 94%
rename from a/rtl/brc_fe.sv
rename to b/rtl/brc_fe_long.sv
index 5c6fc46..a15fd42 100644
--- a/rtl/brc_fe.sv
+++ b/rtl/brc_fe_long.sv
@@ -1,9 +1,10 @@
-// Front end: input correction, band delay and window forming (stages 1 to 7).
+// Front end of the long-delay derivative: input correction, band delay and
+// window forming (stages 1 to 7).
 // Both bands are registered, corrected for offset and gain per sub-ADC and
 // delayed by their programmed delay. Each slice then gets, per band, a window
 // of TAPS+1 consecutive samples that ends at its second output position and
 // reaches back into the previous beat.
-module brc_fe
+module brc_fe_long
   import brc_pkg::*;
 (
   input  logic                  clk,
@@ -33,8 +34,8 @@ module brc_fe
   logic [7:0][7:0] offset_b;
   logic [7:0][9:0] gain_a;
   logic [7:0][9:0] gain_b;
-  logic [5:0]      delay_a;
-  logic [5:0]      delay_b;
+  logic [6:0]      delay_a;
+  logic [6:0]      delay_b;
 
   logic                    input_a_valid;
   logic [63:0]             input_a_data;
@@ -84,8 +85,8 @@ module brc_fe
         gain_a[k] <= 10'd512;
         gain_b[k] <= 10'd512;
       end
-      delay_a <= 6'd0;
-      delay_b <= 6'd0;
+      delay_a <= 7'd0;
+      delay_b <= 7'd0;
     end else if (config_valid) begin
       for (int k = 0; k < 8; k++) begin
         if (config_address == 6'(k)) begin
@@ -102,10 +103,10 @@ module brc_fe
         end
       end
       if (config_address == 6'd32) begin
-        delay_a <= config_data[5:0];
+        delay_a <= config_data[6:0];
       end
       if (config_address == 6'd33) begin
-        delay_b <= config_data[5:0];
+        delay_b <= config_data[6:0];
       end
     end
   end
diff --git a/rtl/brc_gating.sv b/rtl/brc_gating.sv
index a6817c7..565afcd 100644
--- a/rtl/brc_gating.sv
+++ b/rtl/brc_gating.sv
@@ -3,9 +3,7 @@
 // falls or a core reset ends, and during a configuration copy. The drain after
 // a reset lets every partition take its registered reset before the gates close. Each gate has its own enable register
 // on the ungated clock, so that the enable is timed against the gate's clock.
-module brc_gating
-  import brc_pkg::*;
-(
+module brc_gating (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       run_q,
@@ -17,6 +15,11 @@ module brc_gating
   output logic       top_clk
 );
 
+  // The drain covers the pipeline and the 127-beat delay line, and spans more
+  // than 128 cycles so that every valid-vector entry is written invalid before
+  // the gates close. It is set here and not in brc_pkg, which the released
+  // slice shares and which stays as released.
+  localparam int DRAIN_CYCLES = 160;
   localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
 
   logic [DRAIN_BITS-1:0] drain_count;
diff --git a/rtl/brc.sv b/rtl/brc_long.sv
similarity index 98%
rename from a/rtl/brc.sv
rename to b/rtl/brc_long.sv
index f353e9c..e977a84 100644
--- a/rtl/brc.sv
+++ b/rtl/brc_long.sv
@@ -1,9 +1,9 @@
-// Jetty-BRC band recombiner, top level.
+// Jetty-BRC band recombiner, top level of the long-delay derivative.
 // The top takes run and resync, runs the phase sequencer and forms the lane
 // addresses, and holds the register ring node, the configuration crossings and
 // the root clock gates. The front end and the four tap slices do the data path,
 // and the output register here joins the slices' samples into one beat.
-module brc
+module brc_long
   import brc_pkg::*;
 (
   input  logic        clk,
@@ -58,7 +58,7 @@ module brc
   logic [29:0] loop_step_wrap;
   logic [7:1][27:0] lane_step;
   logic [7:0][29:0] lane_step_wrap;
-  logic [5:0] delay_b;
+  logic [6:0] delay_b;
   logic [7:0][6:0] lane_addr;
 
   logic cfg_valid;
@@ -81,8 +81,8 @@ module brc
   logic [24:0] inc_word;
   logic [27:0] modulus_word;
   logic [27:0] init_word;
-  logic [5:0] delay_a_word;
-  logic [5:0] delay_b_word;
+  logic [6:0] delay_a_word;
+  logic [6:0] delay_b_word;
   logic [7:0][7:0] offset_a_word;
   logic [7:0][7:0] offset_b_word;
   logic [7:0][9:0] gain_a_word;
@@ -239,7 +239,7 @@ module brc
   );
 
   // front end
-  brc_fe u_fe (
+  brc_fe_long u_fe (
     .clk          (fe_clk),
     .rst_n        (partition_rst_n[0]),
     .band_a_valid (band_a_valid),
diff --git a/rtl/brc_ring_node.sv b/rtl/brc_ring_node.sv
index 1e348db..ebe0dd4 100644
--- a/rtl/brc_ring_node.sv
+++ b/rtl/brc_ring_node.sv
@@ -22,8 +22,8 @@ module brc_ring_node (
   output logic [24:0]      inc_word,
   output logic [27:0]      modulus_word,
   output logic [27:0]      init_word,
-  output logic [5:0]       delay_a_word,
-  output logic [5:0]       delay_b_word,
+  output logic [6:0]       delay_a_word,
+  output logic [6:0]       delay_b_word,
   output logic [7:0][7:0]  offset_a_word,
   output logic [7:0][7:0]  offset_b_word,
   output logic [7:0][9:0]  gain_a_word,
@@ -113,8 +113,8 @@ module brc_ring_node (
     end else if (is_init) begin
       read_data[27:0] = init_word;
     end else if (is_delay) begin
-      read_data[5:0] = delay_a_word;
-      read_data[13:8] = delay_b_word;
+      read_data[6:0] = delay_a_word;
+      read_data[14:8] = delay_b_word;
     end else if (is_offset_a) begin
       read_data[7:0] = offset_a_word[flit_address[2:0]];
     end else if (is_offset_b) begin
@@ -161,8 +161,8 @@ module brc_ring_node (
       init_word <= flit_data[27:0];
     end
     if (write_execute && is_delay) begin
-      delay_a_word <= flit_data[5:0];
-      delay_b_word <= flit_data[13:8];
+      delay_a_word <= flit_data[6:0];
+      delay_b_word <= flit_data[14:8];
     end
     if (write_execute && is_offset_a) begin
       offset_a_word[flit_address[2:0]] <= flit_data[7:0];
diff --git a/rtl/brc_run_delay.sv b/rtl/brc_run_delay.sv
index 44c524c..e27afbf 100644
--- a/rtl/brc_run_delay.sv
+++ b/rtl/brc_run_delay.sv
@@ -5,17 +5,17 @@
 module brc_run_delay (
   input  logic       clk,
   input  logic       rst_n,
-  input  logic [5:0] delay,
+  input  logic [6:0] delay,
   input  logic       running_in,
   input  logic       resync_in,
   output logic       running_out,
   output logic       resync_out
 );
 
-  logic [63:0][1:0] entry_q;
-  logic [5:0]       write_pointer;
-  logic [5:0]       read_pointer;
-  logic [1:0]       read_entry;
+  logic [127:0][1:0] entry_q;
+  logic [6:0]        write_pointer;
+  logic [6:0]        read_pointer;
+  logic [1:0]        read_entry;
 
   assign read_pointer = write_pointer - delay;
   assign read_entry = entry_q[read_pointer];
@@ -28,7 +28,7 @@ module brc_run_delay (
       write_pointer <= '0;
     end else begin
       entry_q[write_pointer] <= {running_in, resync_in};
-      write_pointer <= write_pointer + 6'd1;
+      write_pointer <= write_pointer + 7'd1;
     end
   end
 
@@ -37,7 +37,7 @@ module brc_run_delay (
     if (!rst_n) begin
       running_out <= 1'b0;
       resync_out <= 1'b0;
-    end else if (delay == 6'd0) begin
+    end else if (delay == 7'd0) begin
       running_out <= running_in;
       resync_out <= resync_in;
     end else begin
diff --git a/rtl/brc_sequencer.sv b/rtl/brc_sequencer.sv
index 9d51b66..6f5577e 100644
--- a/rtl/brc_sequencer.sv
+++ b/rtl/brc_sequencer.sv
@@ -15,7 +15,7 @@ module brc_sequencer (
   input  logic [27:0] init,
   input  logic [27:0] loop_step,
   input  logic [29:0] loop_step_wrap,
-  input  logic [5:0]  delay_b,
+  input  logic [6:0]  delay_b,
   input  logic        swap_pending,
   input  logic        lane_wrap_last,
   output logic        run_q,
diff --git b/designs/brc_fe_long.json b/designs/brc_fe_long.json
new file mode 100644
index 0000000..c6f4b9f
--- /dev/null
+++ b/designs/brc_fe_long.json
@@ -0,0 +1,87 @@
+{
+  "top": "brc_fe_long",
+  "files": [
+    "build/eco/src_long/rtl/brc_pkg.sv",
+    "build/eco/src_long/rtl/brc_delay_ram.sv",
+    "build/eco/src_long/rtl/brc_fe_correct.sv",
+    "build/eco/src_long/rtl/brc_fe_delay.sv",
+    "build/eco/src_long/rtl/brc_fe_long.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 0.943,
+      "target_ns": 0.943
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "brc_tb",
+    "files": [
+      "build/eco/src_long/rtl/brc_sync.sv",
+      "build/eco/src_long/rtl/brc_reset_sync.sv",
+      "build/eco/src_long/rtl/brc_clock_gate.sv",
+      "build/eco/src_long/rtl/brc_handshake.sv",
+      "build/eco/src_long/rtl/brc_run_delay.sv",
+      "build/eco/src_long/rtl/brc_sequencer.sv",
+      "build/eco/src_long/rtl/brc_lanes.sv",
+      "build/eco/src_long/rtl/brc_gating.sv",
+      "build/eco/src_long/rtl/brc_ring_node.sv",
+      "build/eco/src_long/rtl/brc_config.sv",
+      "build/eco/src_long/rtl/brc_coef_ram.sv",
+      "build/eco/src_long/rtl/brc_multiplier.sv",
+      "build/eco/src_long/rtl/brc_slice_fir.sv",
+      "build/eco/src_long/rtl/brc_slice.sv",
+      "build/eco/src_long/rtl/brc_long.sv",
+      "build/eco/src_long/tb/brc_tb_pkg.sv",
+      "build/eco/src_long/tb/brc_tb_ring.sv",
+      "build/eco/src_long/tb/brc_tb.sv"
+    ],
+    "inc": [],
+    "data": [
+      "build/eco/src_long/tests/cases"
+    ],
+    "seconds": 20,
+    "timescale": "1ns/1ps",
+    "plusargs": [
+      "+test=workload",
+      "+test=golden",
+      "+test=reset_core",
+      "+test=reset_ring",
+      "+test=run_edges",
+      "+test=long_resync",
+      "+test=long_delays",
+      "+test=programming",
+      "+test=banks",
+      "+test=long_resets",
+      "+test=saturation",
+      "+test=long_swaps"
+    ],
+    "instance": "dut.u_fe"
+  },
+  "spec": "doc/partitions.rst",
+  "model": "build/eco/src_long/model/brc_model.py",
+  "macros": [
+    "fakeregfile_128x64"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/brc_fe_long/config.mk",
+    "sdc": [
+      "constraints/brc_fe_long_func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff --git a/design.json b/design.json
index 73315a7..8d8954d 100644
--- a/design.json
+++ b/design.json
@@ -1,5 +1,5 @@
 {
-  "top": "brc",
+  "top": "brc_long",
   "files": [
     "rtl/brc_pkg.sv",
     "rtl/brc_sync.sv",
@@ -16,11 +16,11 @@
     "rtl/brc_coef_ram.sv",
     "rtl/brc_fe_correct.sv",
     "rtl/brc_fe_delay.sv",
-    "rtl/brc_fe.sv",
+    "rtl/brc_fe_long.sv",
     "rtl/brc_multiplier.sv",
     "rtl/brc_slice_fir.sv",
     "rtl/brc_slice.sv",
-    "rtl/brc.sv"
+    "rtl/brc_long.sv"
   ],
   "inc": [],
   "clocks": [
@@ -78,16 +78,15 @@
   "spec": "doc/interface.rst",
   "model": "model/brc_model.py",
   "macros": [
-    "fakeregfile_64x64",
     "fakeregfile_128x64",
-    "brc_fe",
+    "brc_fe_long",
     "brc_slice"
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/brc/config.mk",
+    "config": "flow/brc_long/config.mk",
     "sdc": [
-      "constraints/brc_func.sdc"
+      "constraints/brc_long_func.sdc"
     ]
   },
   "goal": {
