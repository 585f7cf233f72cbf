# ==============================================================================
# scan_hold.rtl.patch : handshake outputs held low in scan shift
# ==============================================================================

--- a/rtl/rtu_top.sv
+++ b/rtl/rtu_top.sv
@@ -91,6 +91,7 @@
   logic       following_tri;
   logic       arriving;
   logic       finish;
+  logic       issue_ready;
 
   rtu_issue_queue issue_queue (
     .clock           (core_clk),
@@ -100,7 +101,7 @@
     .iss_op          (iss_op),
     .iss_tag         (iss_tag),
     .iss_dst         (iss_dst),
-    .iss_ready       (iss_ready),
+    .iss_ready       (issue_ready),
     .arriving        (arriving),
     .finish          (finish),
     .head_valid      (head_valid),
@@ -117,6 +118,8 @@
   logic [32*THREADS-1:0] beat_data;
   logic [THREADS-1:0]    beat_mask;
   logic                  beat_last;
+  logic                  operand_ready;
+  logic                  operand_replay;
 
   rtu_operand_pins #(
     .LANES   (LANES),
@@ -126,7 +129,7 @@
     .reset_n    (reset_n),
     .scan_en    (scan_en),
     .opd_valid  (opd_valid),
-    .opd_ready  (opd_ready),
+    .opd_ready  (operand_ready),
     .opd_data   (opd_data),
     .opd_mask   (opd_mask),
     .opd_last   (opd_last),
@@ -219,8 +222,8 @@
     .live            (live),
     .opd_valid       (opd_valid),
     .opd_mask        (opd_mask),
-    .opd_ready       (opd_ready),
-    .opd_replay      (opd_replay),
+    .opd_ready       (operand_ready),
+    .opd_replay      (operand_replay),
     .beat_valid      (beat_valid),
     .beat_mask       (beat_mask),
     .beat_last       (beat_last),
@@ -313,6 +316,7 @@
   logic [7:0]                    pass_dst;
   logic                          pass_tri;
   logic [LANES-1:0][31:0]        lane_result;
+  logic                          result_valid;
 
   rtu_pass_queue #(
     .LANES   (LANES),
@@ -354,7 +358,7 @@
     .head_dst       (pass_dst),
     .head_tri       (pass_tri),
     .pop            (pop),
-    .res_valid      (res_valid),
+    .res_valid      (result_valid),
     .res_mask       (res_mask),
     .res_data       (res_data),
     .res_tag        (res_tag),
@@ -421,4 +425,16 @@
 
   assign scan_out[29:24] = 6'b000000;
 
+  // ==========================================================================
+  // Handshake outputs in scan shift
+  // ==========================================================================
+
+  // The register-file banks and the warp scheduler keep their own test modes
+  // while the core's chains shift, so the write strobe and the ready outputs
+  // are held low whenever scan_en is high.
+  assign iss_ready  = issue_ready & ~scan_en;
+  assign opd_ready  = operand_ready & ~scan_en;
+  assign opd_replay = operand_replay & ~scan_en;
+  assign res_valid  = result_valid & ~scan_en;
+
 endmodule
