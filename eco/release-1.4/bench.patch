Release 1.4 testbench: ID 0x5053_0104, several tests in one run, per-brick accounting in every run and the dropped_bricks run
diff -ruN a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
--- a/tb/wadmal_pse_tb.sv	2026-12-24 19:24:42.156198127 +0000
+++ b/tb/wadmal_pse_tb.sv	2026-12-24 19:26:16.599176659 +0000
@@ -21,7 +21,6 @@
   localparam logic [11:0] ADDR_BRICK_CYCLES = 12'h010;
   localparam logic [11:0] ADDR_VIEW = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0103;
   localparam logic [31:0] CTRL_RESET = 32'h0000_600A;
   localparam logic [31:0] CTRL_ORDER = 32'h0001_0000;
   localparam logic [31:0] CTRL_HOLD = 32'h0002_0000;
@@ -32,6 +31,7 @@
 
   // Run settings
   string   test_name = "";
+  logic [31:0] id_expected = 32'h5053_0104;
   int      seed = 1;
   real     clk_ns = 0.938;
   real     clk_drive_ns = 0.188;
@@ -1581,7 +1581,7 @@
     logic [11:0] offsets [$];
 
     // Reset values, reads back to back
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_ID, id_expected, "reset value");
     register_expect(ADDR_CTRL, CTRL_RESET, "reset value");
     register_expect(ADDR_STATUS, 32'h0, "reset value");
     register_expect(ADDR_BRICKS, 32'h0, "reset value");
@@ -1593,7 +1593,7 @@
     register_write(ADDR_BRICKS, 32'hFFFF_FFFF);
     register_write(ADDR_BRICK_CYCLES, 32'hFFFF_FFFF);
     register_write(ADDR_STATUS, 32'hFFFF_FFFF);
-    register_expect(ADDR_ID, ID_VALUE, "after a write");
+    register_expect(ADDR_ID, id_expected, "after a write");
     register_expect(ADDR_BRICKS, 32'h0, "after a write");
     register_expect(ADDR_BRICK_CYCLES, 32'h0, "after a write");
     register_expect(ADDR_STATUS, 32'h0, "after a write of ones");
@@ -1666,7 +1666,7 @@
     clk_align();
     reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
     read_at_once(ADDR_CTRL, CTRL_RESET, "presetn while idle");
-    register_expect(ADDR_ID, ID_VALUE, "after presetn");
+    register_expect(ADDR_ID, id_expected, "after presetn");
     register_expect(ADDR_STATUS, 32'h0, "after presetn");
     expect_configuration("after presetn");
     status_settle("after presetn while idle");
@@ -1894,7 +1894,7 @@
   task automatic test_order();
 
     // Reset values and ORDER read back
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_ID, id_expected, "reset value");
     register_expect(ADDR_CTRL, CTRL_RESET, "reset value, ORDER 0");
     register_write(ADDR_CTRL, CTRL_ORDER);
     register_expect(ADDR_CTRL, CTRL_ORDER, "ORDER alone written");
@@ -2277,7 +2277,7 @@
     realtime released_at;
 
     // ID of release 1.3, and HOLD and HELD while idle
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_ID, id_expected, "reset value");
     register_expect(ADDR_CTRL, CTRL_RESET, "reset value, HOLD 0");
     register_expect(ADDR_STATUS, 32'h0, "reset value, HELD 0");
     register_write(ADDR_CTRL, CTRL_HOLD);
@@ -2286,7 +2286,7 @@
     register_write(ADDR_STATUS, 32'hFFFF_FFFF);
     register_expect(ADDR_STATUS, STATUS_HELD, "ones written to STATUS while held");
     register_write(ADDR_ID, 32'h0);
-    register_expect(ADDR_ID, ID_VALUE, "written while held");
+    register_expect(ADDR_ID, id_expected, "written while held");
     register_write(ADDR_CTRL, CTRL_RESET);
     status_settle("HOLD written 0 while idle");
 
@@ -2534,6 +2534,7 @@
     stream_clear("");
     push_framing_probe();
     stream_append("cfg_p1");
+    stream_framing_expected++;
     configure(case_ctrl[0], case_view[0]);
     note("one-beat brick and cfg_p1 offered back to back");
     source_send(0, stream_beat_count);
@@ -2545,7 +2546,7 @@
   task automatic test_xcheck();
     logic [31:0] data;
     clk_wait(1000);
-    register_expect(ADDR_ID, ID_VALUE, "xcheck");
+    register_expect(ADDR_ID, id_expected, "xcheck");
     register_expect(ADDR_CTRL, CTRL_RESET, "xcheck");
     register_expect(ADDR_STATUS, 32'h0, "xcheck");
     register_expect(ADDR_BRICKS, 32'h0, "xcheck");
@@ -2563,36 +2564,62 @@
     clk_wait(500);
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
-    end
-    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
-      clk_ns = 0.938;
+  // Split a plusarg value at its commas
+  function automatic void split_list(input string text, ref string items [$]);
+    int start;
+    items.delete();
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        items.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
     end
-    clk_drive_ns = clk_ns / 5.0;
-    void'($urandom(seed));
-    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, clk_ns);
-    case (test_name)
-      "workload": cycle_limit = 400000;
-      "table": cycle_limit = 650000;
-      "surface": cycle_limit = 350000;
-      "config": cycle_limit = 320000;
-      "errors": cycle_limit = 450000;
-      "apb": cycle_limit = 40000;
-      "resets": cycle_limit = 80000;
-      "sweep": cycle_limit = 250000;
-      "order": cycle_limit = 200000;
-      "order_resets": cycle_limit = 100000;
-      "hold": cycle_limit = 400000;
-      "hold_resets": cycle_limit = 400000;
-      default: cycle_limit = 100000;
+  endfunction
+
+  function automatic longint test_cycle_limit(input string name);
+    case (name)
+      "workload": return 400000;
+      "table": return 650000;
+      "surface": return 350000;
+      "config": return 320000;
+      "errors": return 450000;
+      "apb": return 40000;
+      "resets": return 80000;
+      "sweep": return 250000;
+      "order": return 200000;
+      "order_resets": return 100000;
+      "hold": return 400000;
+      "hold_resets": return 400000;
+      "dropped_bricks": return 1200000;
+      default: return 100000;
     endcase
-    power_on_reset((test_name == "sweep" || test_name == "xcheck") ? RESET_MIN_NS : 100.0);
-    case (test_name)
+  endfunction
+
+  // Both resets between two tests of one run, and the bench's settings back to their defaults
+  task automatic reset_between_tests();
+    clk_align();
+    assert_resets(1'b1, 1'b1);
+    note("both resets asserted for 100.0 ns before the next test");
+    #(100.0);
+    release_resets(1'b1, 1'b1);
+    source_abort = 1'b0;
+    gap_mode = 0;
+    sink_mode = 0;
+    stall_before = -1;
+    stall_length = 0;
+    stall_before_last = 0;
+    stall_left = 0;
+    scramble_ignored = 1'b0;
+    report_every = 0;
+    progress_limit = 600000;
+    clk_stopped = 1'b0;
+    run_started_ns = $realtime;
+    wait_input_ready("after the resets before the next test");
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "table": test_table();
       "surface": test_surface();
@@ -2608,8 +2635,54 @@
       "hold": test_hold();
       "hold_resets": test_hold_resets();
       "one_beat_brick": test_one_beat_brick();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin
+    string test_text;
+    string seed_text;
+    string tests [$];
+    string seed_items [$];
+    if (!$value$plusargs("test=%s", test_text)) begin
+      test_text = "workload";
+    end
+    if (!$value$plusargs("seed=%s", seed_text)) begin
+      seed_text = "1";
+    end
+    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
+      clk_ns = 0.938;
+    end
+    if ($value$plusargs("id=%h", id_expected)) begin
+      $display("run: ID %08h expected", id_expected);
+    end
+    clk_drive_ns = clk_ns / 5.0;
+    split_list(test_text, tests);
+    split_list(seed_text, seed_items);
+    if (seed_items.size() != tests.size()) begin
+      test_name = test_text;
+      fail($sformatf("%0d tests and %0d seeds given", tests.size(), seed_items.size()));
+      finish_run();
+    end
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      seed = seed_items[i].atoi();
+      void'($urandom(seed));
+      $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, clk_ns);
+      cycle_limit = cycle + test_cycle_limit(test_name);
+      last_progress = cycle;
+      if (i == 0) begin
+        power_on_reset((test_name == "sweep" || test_name == "xcheck") ? RESET_MIN_NS : 100.0);
+      end else begin
+        reset_between_tests();
+      end
+      run_test(test_name);
+      if (tests.size() > 1) begin
+        $display("run %s: test done at clk %0d with %0d errors so far", test_name, cycle,
+                 errors + apb_errors + monitor_errors);
+      end
+    end
+    test_name = test_text;
     finish_run();
   end
 
