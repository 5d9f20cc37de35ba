Release 1.3 testbench: the one_beat_brick run, a one-beat brick with a brick right behind it (not in design.json: it fails on release 1.3)
diff -ruN a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
--- a/tb/wadmal_pse_tb.sv	2026-12-24 15:16:26.022671800 +0000
+++ b/tb/wadmal_pse_tb.sv	2026-12-24 15:16:26.291002784 +0000
@@ -2528,6 +2528,20 @@
     expect_configuration("end of the hold_resets run");
   endtask
 
+  // A one-beat brick, dropped by its early tlast, with a brick offered right behind it. The
+  // interface drops the first and processes the second once the hash grid is clear.
+  task automatic test_one_beat_brick();
+    stream_clear("");
+    push_framing_probe();
+    stream_append("cfg_p1");
+    configure(case_ctrl[0], case_view[0]);
+    note("one-beat brick and cfg_p1 offered back to back");
+    source_send(0, stream_beat_count);
+    note($sformatf("all %0d beats taken, cfg_p1's first beat at clk %0d", stream_beat_count, loader_first_cycle));
+    finish_stream("cfg_p1 right behind a one-beat brick");
+    settle_and_clear("one-beat brick, then cfg_p1");
+  endtask
+
   task automatic test_xcheck();
     logic [31:0] data;
     clk_wait(1000);
@@ -2593,6 +2607,7 @@
       "scatter": test_scatter();
       "hold": test_hold();
       "hold_resets": test_hold_resets();
+      "one_beat_brick": test_one_beat_brick();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
