Release 1.5's fixes of the reset crossings and the assertions: each foreign reset's assertion passes two flops
of the reading clock, and the normal pipeline's assertions hold in func mode only. make r14-src takes it back.

diff --git a/rtl/matrix_square_loop.sv b/rtl/matrix_square_loop.sv
index 11fc2a4..cc4e955 100644
--- a/rtl/matrix_square_loop.sv
+++ b/rtl/matrix_square_loop.sv
@@ -5,6 +5,7 @@ module matrix_square_loop #(
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               functional,
   input  logic               reserve_take,
   output logic               reserve_ready,
   output logic               reserve_slot,
@@ -405,7 +406,7 @@ module matrix_square_loop #(
 
   // Check the schedule
   always_ff @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && functional) begin
       slot_free_at_entry: assert (!(continue_issue && entry_issue));
       one_entry_per_cycle: assert (!(entry_now[0] && entry_now[1]));
       one_issue_per_cycle: assert (!(first_issue && (second_issue || third_issue)));
diff --git a/rtl/normal_pipeline.sv b/rtl/normal_pipeline.sv
index 1cd8c7d..8c0993f 100644
--- a/rtl/normal_pipeline.sv
+++ b/rtl/normal_pipeline.sv
@@ -3,6 +3,7 @@
 module normal_pipeline (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         functional,
 
   input  logic         list_valid,
   output logic         list_ready,
@@ -111,6 +112,7 @@ module normal_pipeline (
   ) u_loop (
     .clk           (clk),
     .rst_n         (rst_n),
+    .functional    (functional),
     .reserve_take  (reserve_take),
     .reserve_ready (reserve_ready),
     .reserve_slot  (reserve_slot),
@@ -269,7 +271,7 @@ module normal_pipeline (
   assign latency = cycle_count - accept_stamp[stamp_read];
 
   always_ff @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && functional) begin
       latency_within_limit: assert (!write_valid || latency <= 10'(LatencyLimit));
       tag_queue_not_full: assert (!(reserve_take && tag_count == 3'd4));
       tag_queue_not_empty: assert (!(scaled_valid && tag_count == 3'd0));
diff --git a/rtl/wadmal_pse.sv b/rtl/wadmal_pse.sv
index 6d75896..af77369 100644
--- a/rtl/wadmal_pse.sv
+++ b/rtl/wadmal_pse.sv
@@ -45,6 +45,11 @@ module wadmal_pse #(
   logic core_apb_reset_n;
   logic apb_reset_n;
   logic apb_core_reset_n;
+  logic core_apb_stage_n;
+  logic core_apb_clear_n;
+  logic apb_core_stage_n;
+  logic apb_core_clear_n;
+  logic functional_mode;
   logic clk_root;
   logic clk_loader;
   logic clk_search;
@@ -272,6 +277,19 @@ module wadmal_pse #(
     .rst_n     (apb_core_reset_n)
   );
 
+  // Bring each foreign reset's assertion onto an edge of the clock that reads it. These pairs
+  // have no asynchronous clear, because the synchronizer before them asserts between edges and
+  // its spread of paths to the handshakes and the point input is not timed.
+  always_ff @(posedge clk) begin
+    core_apb_stage_n <= core_apb_reset_n;
+    core_apb_clear_n <= core_apb_stage_n;
+  end
+
+  always_ff @(posedge pclk) begin
+    apb_core_stage_n <= apb_core_reset_n;
+    apb_core_clear_n <= apb_core_stage_n;
+  end
+
   // Gate the root clock, then one branch per unit
   clock_gate u_root_gate (
     .clk     (clk),
@@ -319,7 +337,7 @@ module wadmal_pse #(
   apb_regs u_apb_regs (
     .pclk                (pclk),
     .rst_n               (apb_reset_n),
-    .core_active         (apb_core_reset_n),
+    .core_active         (apb_core_clear_n),
     .paddr               (apb_paddr),
     .psel                (apb_psel),
     .penable             (apb_penable),
@@ -348,7 +366,7 @@ module wadmal_pse #(
   config_sync u_config_sync (
     .pclk              (pclk),
     .pclk_rst_n        (apb_reset_n),
-    .pclk_remote_rst_n (apb_core_reset_n),
+    .pclk_remote_rst_n (apb_core_clear_n),
     .send              (config_send),
     .source_passes     (apb_passes),
     .source_weight     (apb_weight),
@@ -359,7 +377,7 @@ module wadmal_pse #(
     .taken             (config_taken),
     .clk               (clk),
     .clk_rst_n         (core_reset_n),
-    .clk_remote_rst_n  (core_apb_reset_n),
+    .clk_remote_rst_n  (core_apb_clear_n),
     .copy_passes       (copy_passes),
     .copy_weight       (copy_weight),
     .copy_point_order  (copy_point_order),
@@ -373,7 +391,7 @@ module wadmal_pse #(
   status_sync u_status_sync (
     .clk               (clk),
     .clk_rst_n         (core_reset_n),
-    .clk_remote_rst_n  (core_apb_reset_n),
+    .clk_remote_rst_n  (core_apb_clear_n),
     .busy              (busy),
     .bricks            (bricks),
     .brick_cycles      (brick_cycles),
@@ -384,7 +402,7 @@ module wadmal_pse #(
     .pending           (status_pending),
     .pclk              (pclk),
     .pclk_rst_n        (apb_reset_n),
-    .pclk_remote_rst_n (apb_core_reset_n),
+    .pclk_remote_rst_n (apb_core_clear_n),
     .take              (status_take),
     .copy_busy         (copy_busy),
     .copy_bricks       (copy_bricks),
@@ -553,9 +571,13 @@ module wadmal_pse #(
     .done             (search_done)
   );
 
+  // Check the function only in func mode
+  assign functional_mode = ~test_mode & ~scan_en;
+
   normal_pipeline u_normal_pipeline (
     .clk          (clk_normal),
     .rst_n        (core_reset_n),
+    .functional   (functional_mode),
     .list_valid   (list_valid),
     .list_ready   (list_ready),
     .list_last    (list_last),
diff --git a/tb/unit/control_tb.sv b/tb/unit/control_tb.sv
index 2af557b..417072d 100644
--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -1241,6 +1241,9 @@ endmodule
 module normal_pipeline (
   input  logic         clk,
   input  logic         rst_n,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic         functional,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic         list_valid,
   output logic         list_ready,
   input  logic         list_last,
diff --git a/tb/unit/normal_pipeline_tb.sv b/tb/unit/normal_pipeline_tb.sv
index 8f64b1e..c4618c3 100644
--- a/tb/unit/normal_pipeline_tb.sv
+++ b/tb/unit/normal_pipeline_tb.sv
@@ -59,6 +59,7 @@ module normal_pipeline_tb;
   normal_pipeline dut (
     .clk          (clk),
     .rst_n        (rst_n),
+    .functional   (1'b1),
     .list_valid   (list_valid),
     .list_ready   (list_ready),
     .list_last    (list_last),
diff --git a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
index fd08f8f..402cb09 100644
--- a/tb/wadmal_pse_tb.sv
+++ b/tb/wadmal_pse_tb.sv
@@ -2111,8 +2111,10 @@ module wadmal_pse_tb;
         fork
           begin
             register_access(1'b1, ADDR_CTRL, value, 99, 1'b0, data, aborted);
+            // The pclk copy of rst_n reaches the write through two pclk flops, so the write
+            // completes at the fifth pclk edge after the assertion at the latest
             if (kind == 0 && rst_n_asserted_at > setup_at
-                && u_apb.completed_at > rst_n_asserted_at + 2.5 * PCLK_NS) begin
+                && u_apb.completed_at > rst_n_asserted_at + 5.0 * PCLK_NS) begin
               fail($sformatf("%s: the CTRL write pending at rst_n completed %0.1f ns after it", where,
                              u_apb.completed_at - rst_n_asserted_at));
             end
