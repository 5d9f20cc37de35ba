diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-24 03:52:46.608552822 +0000
+++ b/rtl/apb_regs.sv	2026-12-24 03:52:46.840865303 +0000
@@ -22,6 +22,7 @@
   output logic [3:0]  passes,
   output logic [7:0]  weight,
   output logic        point_order,
+  output logic        hold,
   output logic [29:0] view,
   output logic        config_send,
   input  logic        config_idle,
@@ -33,10 +34,11 @@
   input  logic [31:0] status_bricks,
   input  logic [31:0] status_brick_cycles,
   input  logic        status_framing,
-  input  logic        status_order
+  input  logic        status_order,
+  input  logic        status_held
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5053_0101;
+  localparam logic [31:0] IDENTIFIER = 32'h5053_0103;
 
   logic        setup;
   logic        access;
@@ -57,6 +59,7 @@
   logic        busy;
   logic        framing_error;
   logic        order_error;
+  logic        held;
   logic [31:0] bricks;
   logic [31:0] brick_cycles;
   logic [31:0] read_value;
@@ -79,8 +82,8 @@
   always_comb begin
     case (register_index)
       3'd0: read_value = IDENTIFIER;
-      3'd1: read_value = {15'd0, point_order, weight, 4'd0, passes};
-      3'd2: read_value = {22'd0, order_error, framing_error, 7'd0, busy};
+      3'd1: read_value = {14'd0, hold, point_order, weight, 4'd0, passes};
+      3'd2: read_value = {22'd0, order_error, framing_error, 6'd0, held, busy};
       3'd3: read_value = bricks;
       3'd4: read_value = brick_cycles;
       3'd5: read_value = {2'd0, view};
@@ -133,12 +136,14 @@
       passes <= 4'd10;
       weight <= 8'h60;
       point_order <= 1'b0;
+      hold <= 1'b0;
       view <= {10'd512, 10'd512, 10'd512};
     end else if (config_apply) begin
       if (select_ctrl) begin
         passes <= pwdata[3:0];
         weight <= pwdata[15:8];
         point_order <= pwdata[16];
+        hold <= pwdata[17];
       end
       if (select_view) begin
         view <= pwdata[29:0];
@@ -152,6 +157,7 @@
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       busy <= 1'b0;
+      held <= 1'b0;
       framing_error <= 1'b0;
       order_error <= 1'b0;
       bricks <= 32'd0;
@@ -161,6 +167,7 @@
       order_error <= (order_error & ~(status_clear & pwdata[9])) | (status_take & status_order);
       if (status_take) begin
         busy <= status_busy;
+        held <= status_held;
         bricks <= status_bricks;
         brick_cycles <= status_brick_cycles;
       end
diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv	2026-12-24 03:52:46.608940699 +0000
+++ b/rtl/config_sync.sv	2026-12-24 03:52:46.842329769 +0000
@@ -9,6 +9,7 @@
   input  logic [3:0]  source_passes,
   input  logic [7:0]  source_weight,
   input  logic        source_point_order,
+  input  logic        source_hold,
   input  logic [29:0] source_view,
   output logic        channel_idle,
   output logic        taken,
@@ -20,6 +21,7 @@
   output logic [3:0]  copy_passes,
   output logic [7:0]  copy_weight,
   output logic        copy_point_order,
+  output logic        copy_hold,
   output logic [29:0] copy_view,
   output logic        pending,
   output logic        usable,
@@ -98,6 +100,7 @@
       copy_passes <= source_passes;
       copy_weight <= source_weight;
       copy_point_order <= source_point_order;
+      copy_hold <= source_hold;
       copy_view <= source_view;
     end
   end
diff -ruN a/rtl/point_input_port.sv b/rtl/point_input_port.sv
--- a/rtl/point_input_port.sv	2026-12-24 03:52:46.609682099 +0000
+++ b/rtl/point_input_port.sv	2026-12-24 03:52:46.847416446 +0000
@@ -24,8 +24,10 @@
   input  logic        hold_input,
   input  logic        config_pending,
   input  logic        config_usable,
+  input  logic        config_hold,
   output logic        first_beat_accepted,
-  output logic        active
+  output logic        active,
+  output logic        empty
 );
 
   logic        ready;
@@ -45,8 +47,8 @@
   logic        first_allowed_next;
   logic        ready_next;
 
-  // Gate the registered ready with the copy state and the reset
-  assign s_axis_tready = ready & rst_n & ~config_pending & (~first_next | config_usable);
+  // Gate the registered ready with the copy state and the reset; HOLD admits no first beat
+  assign s_axis_tready = ready & rst_n & ~config_pending & (~first_next | (config_usable & ~config_hold));
   assign accept = s_axis_tvalid & s_axis_tready;
 
   // Count a beat as taken only on an edge that reaches the loader
@@ -106,5 +108,6 @@
   end
 
   assign active = s_axis_tvalid | (slot_valid != 2'b00);
+  assign empty = slot_valid == 2'b00;
 
 endmodule
diff -ruN a/rtl/status_sync.sv b/rtl/status_sync.sv
--- a/rtl/status_sync.sv	2026-12-24 03:52:46.610283277 +0000
+++ b/rtl/status_sync.sv	2026-12-24 03:52:46.845313513 +0000
@@ -11,6 +11,7 @@
   input  logic        status_event,
   input  logic        framing_event,
   input  logic        order_event,
+  input  logic        held,
   output logic        pending,
 
   // pclk half
@@ -22,7 +23,8 @@
   output logic [31:0] copy_bricks,
   output logic [31:0] copy_brick_cycles,
   output logic        copy_framing,
-  output logic        copy_order
+  output logic        copy_order,
+  output logic        copy_held
 );
 
   logic clk_clear_n;
@@ -36,6 +38,7 @@
   logic pclk_clear_n;
   logic request_seen;
   logic acknowledge;
+  logic held_change;
 
   // Request side
   assign clk_clear_n = clk_rst_n & clk_remote_rst_n;
@@ -48,7 +51,9 @@
   );
 
   assign channel_idle = ~request & ~acknowledge_seen;
-  assign launch = dirty & channel_idle;
+  // HELD is sent on every change of its live value as well as on the events
+  assign held_change = held ^ copy_held;
+  assign launch = (dirty | held_change) & channel_idle;
 
   // Send once after either reset and after every change
   always_ff @(posedge clk) begin
@@ -77,6 +82,7 @@
       copy_brick_cycles <= brick_cycles;
       copy_framing <= framing_pending | framing_event;
       copy_order <= order_pending | order_event;
+      copy_held <= held;
     end
   end
 
diff -ruN a/rtl/wadmal_pse.sv b/rtl/wadmal_pse.sv
--- a/rtl/wadmal_pse.sv	2026-12-24 03:52:46.610393684 +0000
+++ b/rtl/wadmal_pse.sv	2026-12-24 03:52:52.076477379 +0000
@@ -62,6 +62,7 @@
   logic [3:0] apb_passes;
   logic [7:0] apb_weight;
   logic       apb_point_order;
+  logic       apb_hold;
   logic [29:0] apb_view;
   logic config_send;
   logic config_idle;
@@ -72,6 +73,10 @@
   logic [29:0] copy_view;
   logic config_pending;
   logic config_usable;
+  logic copy_hold;
+  logic input_empty;
+  logic held;
+  logic copy_held;
   logic config_busy;
   logic status_pending;
   logic status_take;
@@ -326,6 +331,7 @@
     .passes              (apb_passes),
     .weight              (apb_weight),
     .point_order         (apb_point_order),
+    .hold                (apb_hold),
     .view                (apb_view),
     .config_send         (config_send),
     .config_idle         (config_idle),
@@ -335,7 +341,8 @@
     .status_bricks       (copy_bricks),
     .status_brick_cycles (copy_brick_cycles),
     .status_framing      (copy_framing),
-    .status_order        (copy_order)
+    .status_order        (copy_order),
+    .status_held         (copy_held)
   );
 
   config_sync u_config_sync (
@@ -346,6 +353,7 @@
     .source_passes     (apb_passes),
     .source_weight     (apb_weight),
     .source_point_order (apb_point_order),
+    .source_hold       (apb_hold),
     .source_view       (apb_view),
     .channel_idle      (config_idle),
     .taken             (config_taken),
@@ -355,6 +363,7 @@
     .copy_passes       (copy_passes),
     .copy_weight       (copy_weight),
     .copy_point_order  (copy_point_order),
+    .copy_hold         (copy_hold),
     .copy_view         (copy_view),
     .pending           (config_pending),
     .usable            (config_usable),
@@ -371,6 +380,7 @@
     .status_event      (status_event),
     .framing_event     (framing_error_event),
     .order_event       (order_error_event),
+    .held              (held),
     .pending           (status_pending),
     .pclk              (pclk),
     .pclk_rst_n        (apb_reset_n),
@@ -380,9 +390,14 @@
     .copy_bricks       (copy_bricks),
     .copy_brick_cycles (copy_brick_cycles),
     .copy_framing      (copy_framing),
-    .copy_order        (copy_order)
+    .copy_order        (copy_order),
+    .copy_held         (copy_held)
   );
 
+  // HELD: HOLD taken by the clk domain and nothing of a brick left (input buffer empty, loader
+  // waiting for a first beat, engine idle with a clean grid, no result beat waiting)
+  assign held = config_usable & copy_hold & input_empty & expect_first & accept_first & ~result_waiting;
+
   // Sequence the phases and wake the root clock
   engine_control u_engine_control (
     .clk                  (clk),
@@ -448,8 +463,10 @@
     .hold_input          (hold_input),
     .config_pending      (config_pending),
     .config_usable       (config_usable),
+    .config_hold         (copy_hold),
     .first_beat_accepted (first_beat_accepted),
-    .active              (input_active)
+    .active              (input_active),
+    .empty               (input_empty)
   );
 
   result_output_port u_result_output_port (
