--- a/tests/reset_x/reset_x_bench.sv
+++ b/tests/reset_x/reset_x_bench.sv
@@ -10,6 +10,7 @@
   localparam int CORE_RESET_CYCLES = 43;
   localparam int RING_RESET_CYCLES = 4;
   localparam int TRAFFIC_CYCLES = 2000;
+  localparam int QUIET_PROBE_CYCLES = 600;
 
   logic         clk = 1'b0;
   logic         rst_n = 1'b1;
@@ -59,6 +60,7 @@
   // random output backpressure. Ring frames read registers and write only
   // the staged key words, so that the partition stays 0.
   bit traffic = 1'b0;
+  bit probe_traffic = 1'b0;
   int build_part = 0;
   int build_left = 0;
   int probe_left = 0;
@@ -110,7 +112,7 @@
   end
 
   always @(negedge clk) begin
-    if (!traffic) begin
+    if (!traffic || !probe_traffic) begin
       s_probe_tvalid <= 1'b0;
     end else if (!s_probe_tvalid || probe_taken) begin
       s_probe_tvalid <= $urandom_range(3) != 0;
@@ -228,7 +230,11 @@
     core_checked = 1'b1;
     ring_checked = 1'b1;
 
+    // The probe stream stays quiet until the build port has opened, because a probe tlast would
+    // clear a batch state that the power-up resets had left unknown.
     traffic = 1'b1;
+    repeat (QUIET_PROBE_CYCLES) @(negedge clk);
+    probe_traffic = 1'b1;
     repeat (TRAFFIC_CYCLES) @(negedge clk);
     core_reset();
     repeat (TRAFFIC_CYCLES) @(negedge clk);
