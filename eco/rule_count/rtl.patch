--- a/rtl/feltre_sgc.sv
+++ b/rtl/feltre_sgc.sv
@@ -437,7 +437,10 @@
   );
 
   // RING NODE
-  sgc_ring_node u_ring_node (
+  // The status read tells software the part's rules per leaf: this part's partitions hold two.
+  sgc_ring_node #(
+    .RULES_PER_LEAF (2)
+  ) u_ring_node (
     .ring_clk          (ring_clk),
     .ring_reset        (ring_reset),
     .ring_in_valid     (ring_in_valid),
--- a/rtl/sgc_ring_node.sv
+++ b/rtl/sgc_ring_node.sv
@@ -1,5 +1,8 @@
 // Ring node: frame receive, status fill and forward.
-module sgc_ring_node (
+module sgc_ring_node #(
+  // Rules per leaf of the part's partitions, which the status read reports.
+  parameter int RULES_PER_LEAF = 4
+) (
   input  logic            ring_clk,
   input  logic            ring_reset,
 
@@ -25,6 +28,9 @@
 );
 
   // STATUS MIRROR
+  // Rules-per-leaf code of word 1, bits 11:8: 0 for four rules, 1 for two, 2 for three.
+  localparam logic [3:0] RULE_CODE = (RULES_PER_LEAF == 2) ? 4'd1 : (RULES_PER_LEAF == 3) ? 4'd2 : 4'd0;
+
   logic [3:0][7:0] parity_gray_sync;
   logic [3:0][7:0] parity_count;
 
@@ -89,7 +95,7 @@
 
   always_comb begin
     case (frame_word)
-      3'd1: mirror_word = {29'd0, write_busy, core_in_reset, write_dropped};
+      3'd1: mirror_word = {20'd0, RULE_CODE, 5'd0, write_busy, core_in_reset, write_dropped};
       3'd2: mirror_word = parity_count;
       default: mirror_word = 32'd0;
     endcase
