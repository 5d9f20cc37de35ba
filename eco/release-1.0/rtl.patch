Release 1.0's RTL against release 1.1's in rtl/, written by git diff -R dd9f944 -- rtl in a checkout that holds release 1.1

diff --git b/rtl/apb_regs.sv a/rtl/apb_regs.sv
index 3ca881d..44531f2 100644
--- b/rtl/apb_regs.sv
+++ a/rtl/apb_regs.sv
@@ -21,7 +21,6 @@ module apb_regs (
   // Configuration and its copy
   output logic [3:0]  passes,
   output logic [7:0]  weight,
-  output logic        point_order,
   output logic [29:0] view,
   output logic        config_send,
   input  logic        config_idle,
@@ -36,7 +35,7 @@ module apb_regs (
   input  logic        status_order
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5053_0101;
+  localparam logic [31:0] IDENTIFIER = 32'h5053_0100;
 
   logic        setup;
   logic        access;
@@ -79,7 +78,7 @@ module apb_regs (
   always_comb begin
     case (register_index)
       3'd0: read_value = IDENTIFIER;
-      3'd1: read_value = {15'd0, point_order, weight, 4'd0, passes};
+      3'd1: read_value = {16'd0, weight, 4'd0, passes};
       3'd2: read_value = {22'd0, order_error, framing_error, 7'd0, busy};
       3'd3: read_value = bricks;
       3'd4: read_value = brick_cycles;
@@ -132,13 +131,11 @@ module apb_regs (
     if (!rst_n) begin
       passes <= 4'd10;
       weight <= 8'h60;
-      point_order <= 1'b0;
       view <= {10'd512, 10'd512, 10'd512};
     end else if (config_apply) begin
       if (select_ctrl) begin
         passes <= pwdata[3:0];
         weight <= pwdata[15:8];
-        point_order <= pwdata[16];
       end
       if (select_view) begin
         view <= pwdata[29:0];
diff --git b/rtl/brick_loader.sv a/rtl/brick_loader.sv
index 020a69c..4f99b86 100644
--- b/rtl/brick_loader.sv
+++ a/rtl/brick_loader.sv
@@ -11,7 +11,6 @@ module brick_loader (
   input  logic [63:0]  in_data,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic         in_last,
-  input  logic         point_order,
 
   input  logic         clear_start,
   output logic         clear_busy,
@@ -105,20 +104,20 @@ module brick_loader (
   assign expect_first = !discard && ((state != LOAD) || !started);
   assign live = beat_valid && !discard && (state == LOAD);
 
-  // Morton codes, x lowest or z lowest
-  function automatic logic [29:0] morton(input logic [29:0] point, input logic z_lowest);
+  // Morton codes, x lowest
+  function automatic logic [29:0] morton(input logic [29:0] point);
     logic [29:0] code;
     for (int i = 0; i < 10; i++) begin
-      code[3*i] = z_lowest ? point[20+i] : point[i];
+      code[3*i] = point[i];
       code[3*i+1] = point[10+i];
-      code[3*i+2] = z_lowest ? point[i] : point[20+i];
+      code[3*i+2] = point[20+i];
     end
     return code;
   endfunction
 
-  assign code_a = morton(point_a, point_order);
-  assign code_b = morton(point_b, point_order);
-  assign code_previous = morton(previous_b, point_order);
+  assign code_a = morton(point_a);
+  assign code_b = morton(point_b);
+  assign code_previous = morton(previous_b);
 
   // Check order and framing of the beat
   assign order_bad = ((beat_index != 9'd0) && (code_a < code_previous)) || (code_b < code_a);
diff --git b/rtl/config_sync.sv a/rtl/config_sync.sv
index 862d720..668c0c5 100644
--- b/rtl/config_sync.sv
+++ a/rtl/config_sync.sv
@@ -8,7 +8,6 @@ module config_sync (
   input  logic        send,
   input  logic [3:0]  source_passes,
   input  logic [7:0]  source_weight,
-  input  logic        source_point_order,
   input  logic [29:0] source_view,
   output logic        channel_idle,
   output logic        taken,
@@ -19,7 +18,6 @@ module config_sync (
   input  logic        clk_remote_rst_n,
   output logic [3:0]  copy_passes,
   output logic [7:0]  copy_weight,
-  output logic        copy_point_order,
   output logic [29:0] copy_view,
   output logic        pending,
   output logic        usable,
@@ -97,7 +95,6 @@ module config_sync (
     if (take) begin
       copy_passes <= source_passes;
       copy_weight <= source_weight;
-      copy_point_order <= source_point_order;
       copy_view <= source_view;
     end
   end
diff --git b/rtl/engine_control.sv a/rtl/engine_control.sv
index 78e7320..285fa40 100644
--- b/rtl/engine_control.sv
+++ a/rtl/engine_control.sv
@@ -18,7 +18,6 @@ module engine_control (
   // Configuration copy
   input  logic [3:0]  config_passes,
   input  logic [7:0]  config_weight,
-  input  logic        config_point_order,
   input  logic [29:0] config_view,
 
   // Units
@@ -37,7 +36,6 @@ module engine_control (
   output logic        final_bank,
   output logic [3:0]  passes,
   output logic [7:0]  weight,
-  output logic        point_order,
   output logic [29:0] view,
 
   // Input control
@@ -208,12 +206,10 @@ module engine_control (
     if (!rst_n) begin
       passes <= 4'd10;
       weight <= 8'h60;
-      point_order <= 1'b0;
       view <= {10'd512, 10'd512, 10'd512};
     end else if (brick_start) begin
       passes <= config_passes;
       weight <= config_weight;
-      point_order <= config_point_order;
       view <= config_view;
     end
   end
diff --git b/rtl/wadmal_pse.sv a/rtl/wadmal_pse.sv
index 75366d7..05d201e 100644
--- b/rtl/wadmal_pse.sv
+++ a/rtl/wadmal_pse.sv
@@ -61,14 +61,12 @@ module wadmal_pse #(
   // Configuration and status
   logic [3:0] apb_passes;
   logic [7:0] apb_weight;
-  logic       apb_point_order;
   logic [29:0] apb_view;
   logic config_send;
   logic config_idle;
   logic config_taken;
   logic [3:0] copy_passes;
   logic [7:0] copy_weight;
-  logic       copy_point_order;
   logic [29:0] copy_view;
   logic config_pending;
   logic config_usable;
@@ -88,7 +86,6 @@ module wadmal_pse #(
   // Sequencing
   logic [3:0] passes;
   logic [7:0] weight;
-  logic       point_order;
   logic [29:0] view;
   logic final_bank;
   logic accept_first;
@@ -325,7 +322,6 @@ module wadmal_pse #(
     .pslverr             (apb_pslverr),
     .passes              (apb_passes),
     .weight              (apb_weight),
-    .point_order         (apb_point_order),
     .view                (apb_view),
     .config_send         (config_send),
     .config_idle         (config_idle),
@@ -345,7 +341,6 @@ module wadmal_pse #(
     .send              (config_send),
     .source_passes     (apb_passes),
     .source_weight     (apb_weight),
-    .source_point_order (apb_point_order),
     .source_view       (apb_view),
     .channel_idle      (config_idle),
     .taken             (config_taken),
@@ -354,7 +349,6 @@ module wadmal_pse #(
     .clk_remote_rst_n  (core_apb_reset_n),
     .copy_passes       (copy_passes),
     .copy_weight       (copy_weight),
-    .copy_point_order  (copy_point_order),
     .copy_view         (copy_view),
     .pending           (config_pending),
     .usable            (config_usable),
@@ -396,7 +390,6 @@ module wadmal_pse #(
     .last_result_accepted (last_result_accepted),
     .config_passes        (copy_passes),
     .config_weight        (copy_weight),
-    .config_point_order   (copy_point_order),
     .config_view          (copy_view),
     .clear_start          (clear_start),
     .clear_busy           (clear_busy),
@@ -413,7 +406,6 @@ module wadmal_pse #(
     .final_bank           (final_bank),
     .passes               (passes),
     .weight               (weight),
-    .point_order          (point_order),
     .view                 (view),
     .accept_first         (accept_first),
     .hold_input           (hold_input),
@@ -477,7 +469,6 @@ module wadmal_pse #(
     .in_ready            (in_ready),
     .in_data             (in_data),
     .in_last             (in_last),
-    .point_order         (point_order),
     .clear_start         (clear_start),
     .clear_busy          (clear_busy),
     .expect_first        (expect_first),
