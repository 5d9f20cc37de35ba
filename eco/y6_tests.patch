Bench: the config run pins the length of a refinement pass (finding Y6)

The run sends the box brick at weight 0 with one pass and with three. Weight 0 keeps every
initial label, so the two bricks must differ by exactly two passes of the length that the
specification gives under Refinement. Made against the committed bench with
scripts/eco_diff.sh, and applied by make eco-src after the other patches.

--- a/tb/wadmal_pse_tb.sv
+++ b/tb/wadmal_pse_tb.sv
@@ -12,6 +12,7 @@
   localparam longint SCATTER_BRICK_LIMIT = 9000000;
   localparam longint SCATTER_REPORT_CYCLES = 1000000;
   localparam int PRINT_LIMIT = 40;
+  localparam longint PASS_CYCLES = 3212;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -1235,6 +1236,32 @@
     run_case("clusters");
   endtask
 
+  // Time the box brick at weight 0 with one pass and with three. Weight 0 keeps every initial
+  // label, so the results and the walk are the same, and the bricks differ by two passes only.
+  task automatic pass_length_check();
+    longint single_pass;
+    longint difference;
+    stream_clear("");
+    stream_append("cfg_p15_w0");
+    configure(32'h0000_0001, case_view[0]);
+    source_send(0, stream_beat_count);
+    finish_stream("cfg_p15_w0 with one pass");
+    single_pass = last_brick_cycles;
+
+    stream_clear("");
+    stream_append("cfg_p15_w0");
+    configure(32'h0000_0003, case_view[0]);
+    source_send(0, stream_beat_count);
+    finish_stream("cfg_p15_w0 with three passes");
+    difference = last_brick_cycles - single_pass;
+    note($sformatf("pass length: %0d cycles with one pass, %0d with three, %0d per further pass",
+                   single_pass, last_brick_cycles, difference / 2));
+    if (difference != 2 * PASS_CYCLES) begin
+      fail($sformatf("pass length: three passes take %0d cycles more than one, expected 2 x %0d",
+                     difference, PASS_CYCLES));
+    end
+  endtask
+
   task automatic test_config();
     logic [31:0] stale_ctrl;
     logic [31:0] stale_view;
@@ -1291,6 +1318,9 @@
     finish_stream("cfg_p15_w0 then cfg_w255");
     expect_configuration("after cfg_w255");
 
+    // Check the length of a pass
+    pass_length_check();
+
     // presetn alone after the bricks: the status is copied again
     clk_align();
     reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
