diff --git a/rtl/build_in.sv b/rtl/build_in.sv
index 2d66672..4f7cf4f 100644
--- a/rtl/build_in.sv
+++ b/rtl/build_in.sv
@@ -12,6 +12,7 @@ module build_in (
   input  logic [4:0]       cfg_partition,
   input  logic             cfg_clear,
   input  logic             probe_idle,
+  input  logic             batch_open,
   output logic             probe_enable,
   output logic             probe_discard,
   output logic [3:0]       load_id,
@@ -442,7 +443,7 @@ module build_in (
     endcase
   end
 
-  assign status_words[15:0] = {3'd0, probe_enable, load_id, rebuild_count, load_failed, phase};
+  assign status_words[15:0] = {2'd0, batch_open, probe_enable, load_id, rebuild_count, load_failed, phase};
   // the refused zero key, ERRORS[4], is flagged on the ring side
   assign status_words[31:16] = {10'd0, errors[4], 1'b0, errors[3:0]};
   assign status_words[47:32] = dropped;
diff --git a/rtl/isernia.sv b/rtl/isernia.sv
index aec67ce..4175826 100644
--- a/rtl/isernia.sv
+++ b/rtl/isernia.sv
@@ -53,6 +53,18 @@ module isernia (
     .rst       (ring_rst)
   );
 
+  // The ring reset pin seen in the core clock, for the clear of the probe
+  // batch state. It has no clear of its own, because it must follow the pin
+  // through a core reset.
+  logic ring_active;
+
+  sync_cell u_ring_active_sync (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (ring_rst_n),
+    .q   (ring_active)
+  );
+
   // configuration and status
   logic         cfg_valid;
   logic [63:0]  cfg_key;
@@ -81,6 +93,7 @@ module isernia (
   logic              probe_enable;
   logic              probe_discard;
   logic              probe_idle;
+  logic              batch_open;
   logic              load_failed;
   logic [3:0]        load_id;
 
@@ -124,6 +137,7 @@ module isernia (
     .cfg_partition  (cfg_partition),
     .cfg_clear      (cfg_clear),
     .probe_idle     (probe_idle),
+    .batch_open     (batch_open),
     .probe_enable   (probe_enable),
     .probe_discard  (probe_discard),
     .load_failed    (load_failed),
@@ -147,6 +161,7 @@ module isernia (
   ) u_probe (
     .clk             (clk),
     .rst             (rst),
+    .ring_active     (ring_active),
     .scan_en         (scan_en),
     .s_probe_tdata   (s_probe_tdata),
     .s_probe_tkeep   (s_probe_tkeep),
@@ -164,6 +179,7 @@ module isernia (
     .load_id         (load_id),
     .cfg_partition   (cfg_partition),
     .probe_idle      (probe_idle),
+    .batch_open      (batch_open),
     .xlat_ce         (probe_xlat_ce),
     .xlat_addr       (probe_xlat_addr),
     .xlat_rd         (xlat_rd),
diff --git a/rtl/load_path.sv b/rtl/load_path.sv
index ab36579..8f1ee8f 100644
--- a/rtl/load_path.sv
+++ b/rtl/load_path.sv
@@ -14,6 +14,7 @@ module load_path (
   input  logic [4:0]       cfg_partition,
   input  logic             cfg_clear,
   input  logic             probe_idle,
+  input  logic             batch_open,
   output logic             probe_enable,
   output logic             probe_discard,
   output logic             load_failed,
@@ -94,6 +95,7 @@ module load_path (
     .cfg_partition   (cfg_partition),
     .cfg_clear       (cfg_clear),
     .probe_idle      (probe_idle),
+    .batch_open      (batch_open),
     .probe_enable    (probe_enable),
     .probe_discard   (probe_discard),
     .load_id         (load_id),
diff --git a/rtl/probe_in.sv b/rtl/probe_in.sv
index 463e4f5..9a67522 100644
--- a/rtl/probe_in.sv
+++ b/rtl/probe_in.sv
@@ -3,6 +3,7 @@ module probe_in #(
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             ring_active,
   input  logic             scan_en,
 
   input  logic [63:0]      s_probe_tdata,
@@ -23,7 +24,8 @@ module probe_in #(
   output logic             group_last,
   input  logic             group_ready,
 
-  output logic             idle
+  output logic             idle,
+  output logic             batch_open
 );
 
   logic             ready;
@@ -44,7 +46,6 @@ module probe_in #(
   logic [3:0]       spare_keep;
   logic [3:0]       spare_error;
   logic             spare_last;
-  logic             batch_open;
   logic [3:0]       lane_keep;
   logic [3:0]       lane_error;
   logic [4:0]       partition;
@@ -143,9 +144,11 @@ module probe_in #(
   assign group_error = head_error;
   assign group_last = head_last;
 
-  // batch tracking, discarded beats included
+  // Batch tracking, discarded beats included. A core reset alone keeps a cut
+  // batch open, so that its remaining beats are discarded and the next start
+  // command waits for its tlast. Only a reset of both domains closes it.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst && !ring_active) begin
       batch_open <= 1'b0;
     end else if (accept) begin
       batch_open <= ~s_probe_tlast;
diff --git a/rtl/probe_path.sv b/rtl/probe_path.sv
index ef8f620..7941a62 100644
--- a/rtl/probe_path.sv
+++ b/rtl/probe_path.sv
@@ -3,6 +3,7 @@ module probe_path #(
 ) (
   input  logic             clk,
   input  logic             rst,
+  input  logic             ring_active,
   input  logic             scan_en,
 
   input  logic [63:0]      s_probe_tdata,
@@ -23,6 +24,7 @@ module probe_path #(
   input  logic [3:0]       load_id,
   input  logic [4:0]       cfg_partition,
   output logic             probe_idle,
+  output logic             batch_open,
 
   output logic [3:0]       xlat_ce,
   output logic [3:0][7:0]  xlat_addr,
@@ -53,6 +55,7 @@ module probe_path #(
   ) u_in (
     .clk            (clk),
     .rst            (rst),
+    .ring_active    (ring_active),
     .scan_en        (scan_en),
     .s_probe_tdata  (s_probe_tdata),
     .s_probe_tkeep  (s_probe_tkeep),
@@ -69,7 +72,8 @@ module probe_path #(
     .group_error    (group_error),
     .group_last     (group_last),
     .group_ready    (group_ready),
-    .idle           (input_idle)
+    .idle           (input_idle),
+    .batch_open     (batch_open)
   );
 
   probe_window #(
