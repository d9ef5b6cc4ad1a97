diff -ruN a/rtl/orache_combine.sv b/rtl/orache_combine.sv
--- a/rtl/orache_combine.sv
+++ b/rtl/orache_combine.sv
@@ -8,6 +8,7 @@
   input  logic        update_enable,
   input  logic        update_flush,
   input  logic        epoch,
+  input  logic [3:0]  marker_generation,
 
   // DEPTH UPDATE IN
   input  logic        depth_valid,
@@ -30,7 +31,8 @@
   output logic        update_stale,
   output logic        marker_return,
   output logic        marker_return_port,
-  output logic [1:0]  marker_return_tag
+  output logic [1:0]  marker_return_tag,
+  output logic        marker_return_current
 );
 
   typedef struct packed {
@@ -155,6 +157,7 @@
     take_marker        <= update.marker;
     marker_return_port <= update.port;
     marker_return_tag  <= update.tag;
+    marker_return_current <= update.generation == marker_generation;
     take_stale         <= (update.epoch ^ epoch) | clear_start | clear_busy | update_flush;
     take_lbx           <= update.lbx;
     take_lby           <= update.lby;
diff -ruN a/rtl/orache_core_ctrl.sv b/rtl/orache_core_ctrl.sv
--- a/rtl/orache_core_ctrl.sv
+++ b/rtl/orache_core_ctrl.sv
@@ -4,6 +4,7 @@
 (
   input  logic                      clk,
   input  logic                      rst,
+  input  logic                      cfg_rst,       // cfg reset, synchronized to clk
 
   input  config_t                   reg_config,
   input  logic                      command_request,
@@ -29,10 +30,12 @@
 
   output logic                      marker_send,
   output logic [1:0]                marker_tag,
+  output logic [3:0]                marker_generation,
   output logic                      update_flush,
   input  logic                      marker_return,
   input  logic                      marker_return_port,
   input  logic [1:0]                marker_return_tag,
+  input  logic                      marker_return_current,
 
   input  logic                      tri_accepted,
   input  logic                      tri_dropped,
@@ -191,6 +194,18 @@
   assign intake_enable = configured & ((state == READY) | (state == DONE));
   assign update_enable = initialized;
 
+  // RESET GENERATION
+  // Markers of an earlier core reset can still come back after a later one with
+  // the same port and tag, so every marker carries a count of core resets. Only
+  // a reset of both domains clears it, together with the depth unit.
+  always_ff @(posedge clk) begin
+    if (rst & cfg_rst) begin
+      marker_generation <= 4'd0;
+    end else if (~rst & (state == INIT_START)) begin
+      marker_generation <= marker_generation + 4'd1;
+    end
+  end
+
   // MARKERS
   // One marker per stamp port is out after each send. After a core reset every
   // update is dropped until both tag-0 markers are back, since the depth unit
@@ -198,7 +213,7 @@
   logic       return_match;
   logic [1:0] markers_left;
 
-  assign return_match = marker_return & (marker_return_tag == marker_tag) & markers_out[marker_return_port];
+  assign return_match = marker_return & marker_return_current & (marker_return_tag == marker_tag) & markers_out[marker_return_port];
   assign markers_left = markers_out & ~(return_match ? (2'b01 << marker_return_port) : 2'b00);
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/orache_pkg.sv b/rtl/orache_pkg.sv
--- a/rtl/orache_pkg.sv
+++ b/rtl/orache_pkg.sv
@@ -103,7 +103,8 @@
   } stamp_t;
 
   typedef struct packed {
-    logic [25:0]        spare;
+    logic [21:0]        spare;
+    logic [3:0]         generation; // reset generation of a returned marker
     logic               port;      // stamp port of a returned marker
     logic [1:0]         tag;
     logic               marker;
diff -ruN a/rtl/orache_rast.sv b/rtl/orache_rast.sv
--- a/rtl/orache_rast.sv
+++ b/rtl/orache_rast.sv
@@ -71,6 +71,15 @@
     .rst         (cfg_rst)
   );
 
+  // The core's reset generation is cleared only while both resets are asserted
+  logic cfg_rst_core;
+
+  orache_reset_sync u_cfg_rst_core_sync (
+    .clk         (core_clk),
+    .rst_n_async (cfg_rst_n),
+    .rst         (cfg_rst_core)
+  );
+
   // Chains are stitched after placement
   assign scan_out = 8'h00;
 
@@ -126,6 +135,8 @@
   logic        clear_busy;
   logic        marker_send;
   logic [1:0]  marker_tag;
+  logic [3:0]  marker_generation;
+  logic        marker_return_current;
   logic        update_flush;
   logic        marker_return;
   logic        marker_return_port;
@@ -146,6 +157,7 @@
   orache_core_ctrl u_core_ctrl (
     .clk                (core_clk),
     .rst                (core_rst),
+    .cfg_rst            (cfg_rst_core),
     .reg_config         (command_config),
     .command_request    (command_request),
     .command_apply      (command_apply),
@@ -167,10 +179,12 @@
     .stamp_queue_empty  (stamp_queue_empty),
     .marker_send        (marker_send),
     .marker_tag         (marker_tag),
+    .marker_generation  (marker_generation),
     .update_flush       (update_flush),
     .marker_return      (marker_return),
     .marker_return_port (marker_return_port),
     .marker_return_tag  (marker_return_tag),
+    .marker_return_current (marker_return_current),
     .tri_accepted       (tri_accepted),
     .tri_dropped        (tri_dropped),
     .eval_fire          (eval_fire),
@@ -280,6 +294,7 @@
     .update_enable      (update_enable),
     .update_flush       (update_flush),
     .epoch              (epoch),
+    .marker_generation  (marker_generation),
     .depth_valid        (depth_valid),
     .depth_ready        (depth_ready),
     .depth_data         (depth_data),
@@ -296,7 +311,8 @@
     .update_stale       (update_stale),
     .marker_return      (marker_return),
     .marker_return_port (marker_return_port),
-    .marker_return_tag  (marker_return_tag)
+    .marker_return_tag  (marker_return_tag),
+    .marker_return_current (marker_return_current)
   );
 
   // EVALUATORS AND TILE QUEUES
@@ -442,11 +458,18 @@
   );
 
   // STAMP PORTS
+  // A marker word takes the reset generation as it leaves, since every core
+  // reset empties the queues
+  logic [3:0] stamp0_generation;
+  logic [3:0] stamp1_generation;
+
+  assign stamp0_generation = stamp_data[0][43] ? marker_generation : 4'd0;
+  assign stamp1_generation = stamp_data[1][43] ? marker_generation : 4'd0;
   assign stamp0_valid   = stamp_valid[0];
-  assign stamp0_data    = stamp_data[0];
+  assign stamp0_data    = {stamp_data[0][63:50], stamp0_generation, stamp_data[0][45:0]};
   assign stamp_ready[0] = stamp0_ready;
   assign stamp1_valid   = stamp_valid[1];
-  assign stamp1_data    = stamp_data[1];
+  assign stamp1_data    = {stamp_data[1][63:50], stamp1_generation, stamp_data[1][45:0]};
   assign stamp_ready[1] = stamp1_ready;
 
 endmodule
