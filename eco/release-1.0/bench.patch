Release 1.0's bench and design file against release 1.1's, written by git diff -R 15a8c00 -- design.json tb/wadmal_pse_tb.sv in a checkout that holds release 1.1

diff --git b/design.json a/design.json
index 02e2054..15d01a9 100644
--- b/design.json
+++ a/design.json
@@ -88,9 +88,7 @@
       "+test=errors +seed=5",
       "+test=apb +seed=6",
       "+test=resets +seed=7",
-      "+test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
-      "+test=order +seed=9",
-      "+test=order_resets +seed=10"
+      "+test=sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
     ],
     "timescale": "1ns/1ps"
   },
diff --git b/tb/wadmal_pse_tb.sv a/tb/wadmal_pse_tb.sv
index 6e33d61..a9d3f01 100644
--- b/tb/wadmal_pse_tb.sv
+++ a/tb/wadmal_pse_tb.sv
@@ -12,7 +12,6 @@ module wadmal_pse_tb;
   localparam longint SCATTER_BRICK_LIMIT = 9000000;
   localparam longint SCATTER_REPORT_CYCLES = 1000000;
   localparam int PRINT_LIMIT = 40;
-  localparam longint PASS_CYCLES = 3212;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -21,11 +20,10 @@ module wadmal_pse_tb;
   localparam logic [11:0] ADDR_BRICK_CYCLES = 12'h010;
   localparam logic [11:0] ADDR_VIEW = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5053_0100;
   localparam logic [31:0] CTRL_RESET = 32'h0000_600A;
-  localparam logic [31:0] CTRL_ORDER = 32'h0001_0000;
   localparam logic [31:0] VIEW_RESET = 32'h2008_0200;
-  localparam logic [31:0] CTRL_MASK = 32'h0001_FF0F;
+  localparam logic [31:0] CTRL_MASK = 32'h0000_FF0F;
   localparam logic [31:0] VIEW_MASK = 32'h3FFF_FFFF;
 
   // Run settings
@@ -190,7 +188,7 @@ module wadmal_pse_tb;
   always @(posedge clk) begin
     cycle <= cycle + 1;
     if (cycle >= cycle_limit) begin
-      fail($sformatf("watchdog: run longer than %0d clk cycles; %s", cycle_limit, stream_progress()));
+      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
       finish_run();
     end
     if (cycle - last_progress > progress_limit) begin
@@ -258,8 +256,6 @@ module wadmal_pse_tb;
   int          loader_beat = 0;
   logic        loader_discard = 1'b0;
   logic [29:0] loader_previous = '0;
-  logic        loader_order = 1'b0;
-  logic        order_setting = 1'b0;
   longint      loader_first_cycle = 0;
   realtime     loader_first_ns = 0.0;
   longint      start_cycles [$];
@@ -274,13 +270,12 @@ module wadmal_pse_tb;
   longint      completed_brick_cycles [$];
   int          result_mismatches = 0;
 
-  // Morton code, x lowest (order 0) or z lowest (order 1)
-  function automatic logic [29:0] morton(input logic [29:0] point, input logic order);
+  function automatic logic [29:0] morton(input logic [29:0] point);
     logic [29:0] code;
     for (int i = 0; i < 10; i++) begin
-      code[3 * i] = order ? point[20 + i] : point[i];
+      code[3 * i] = point[i];
       code[3 * i + 1] = point[10 + i];
-      code[3 * i + 2] = order ? point[i] : point[20 + i];
+      code[3 * i + 2] = point[20 + i];
     end
     return code;
   endfunction
@@ -311,11 +306,6 @@ module wadmal_pse_tb;
     completed_brick_cycles.delete();
   endtask
 
-  function automatic string stream_progress();
-    return $sformatf("%s: %0d of %0d bricks loaded, %0d of %0d results", stream_name, stream_completed,
-                     stream_bricks_expected, stream_results_seen, stream_result_count);
-  endfunction
-
   task automatic stream_clear(input string name);
     stream_name = name;
     stream_beat_count = 0;
@@ -412,13 +402,12 @@ module wadmal_pse_tb;
       end
       return;
     end
+    code_a = morton(data[29:0]);
+    code_b = morton(data[61:32]);
     if (loader_beat == 0) begin
       loader_first_cycle = cycle;
       loader_first_ns = $realtime;
-      loader_order = order_setting;
     end
-    code_a = morton(data[29:0], loader_order);
-    code_b = morton(data[61:32], loader_order);
     order_error = (loader_beat > 0 && code_a < loader_previous) || code_b < code_a;
     framing_error = !order_error && ((last && loader_beat < BRICK_BEATS - 1)
                                      || (!last && loader_beat == BRICK_BEATS - 1));
@@ -660,14 +649,6 @@ module wadmal_pse_tb;
   logic [31:0] ctrl_expected = CTRL_RESET;
   logic [31:0] view_expected = VIEW_RESET;
 
-  // ORDER for a first beat: a CTRL write's copy has been taken when its access completes, so the
-  // value changes at that pclk edge, before ctrl_expected follows
-  always @(posedge pclk) begin
-    if (presetn && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == ADDR_CTRL) begin
-      order_setting <= apb_pwdata[16];
-    end
-  end
-
   function automatic logic mapped(input logic [11:0] address);
     return address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_BRICKS, ADDR_BRICK_CYCLES, ADDR_VIEW};
   endfunction
@@ -798,9 +779,6 @@ module wadmal_pse_tb;
   endtask
 
   task automatic expect_configuration(input string where);
-    if (order_setting !== ctrl_expected[16]) begin
-      fail($sformatf("%s: bench follows ORDER %b, CTRL %08h expected", where, order_setting, ctrl_expected));
-    end
     register_expect(ADDR_CTRL, ctrl_expected, where);
     register_expect(ADDR_VIEW, view_expected, where);
   endtask
@@ -858,7 +836,6 @@ module wadmal_pse_tb;
       presetn = 1'b0;
       presetn_asserted_at = $realtime;
       ctrl_expected = CTRL_RESET;
-      order_setting = 1'b0;
       view_expected = VIEW_RESET;
       sticky_framing = 1'b0;
       sticky_order = 1'b0;
@@ -1044,15 +1021,14 @@ module wadmal_pse_tb;
   // ---------------------------------------------------------------------------
   // Made-up bricks for the loader rules
 
-  // Points with one coordinate bit each, in rising Morton order (x, y, z of bit 0, then bit 1;
-  // z, y, x with z lowest)
-  function automatic logic [29:0] single_bit_point(input int position, input logic order);
+  // Points with one coordinate bit each, in rising Morton order (x, y, z of bit 0, then bit 1)
+  function automatic logic [29:0] single_bit_point(input int position);
     int bit_index;
     bit_index = position / 3;
     case (position % 3)
-      0: return order ? make_point(0, 0, 1 << bit_index) : make_point(1 << bit_index, 0, 0);
+      0: return make_point(1 << bit_index, 0, 0);
       1: return make_point(0, 1 << bit_index, 0);
-      default: return order ? make_point(1 << bit_index, 0, 0) : make_point(0, 0, 1 << bit_index);
+      default: return make_point(0, 0, 1 << bit_index);
     endcase
   endfunction
 
@@ -1259,32 +1235,6 @@ module wadmal_pse_tb;
     run_case("clusters");
   endtask
 
-  // Time the box brick at weight 0 with one pass and with three. Weight 0 keeps every initial
-  // label, so the results and the walk are the same, and the bricks differ by two passes only.
-  task automatic pass_length_check();
-    longint single_pass;
-    longint difference;
-    stream_clear("");
-    stream_append("cfg_p15_w0");
-    configure(32'h0000_0001, case_view[0]);
-    source_send(0, stream_beat_count);
-    finish_stream("cfg_p15_w0 with one pass");
-    single_pass = last_brick_cycles;
-
-    stream_clear("");
-    stream_append("cfg_p15_w0");
-    configure(32'h0000_0003, case_view[0]);
-    source_send(0, stream_beat_count);
-    finish_stream("cfg_p15_w0 with three passes");
-    difference = last_brick_cycles - single_pass;
-    note($sformatf("pass length: %0d cycles with one pass, %0d with three, %0d per further pass",
-                   single_pass, last_brick_cycles, difference / 2));
-    if (difference != 2 * PASS_CYCLES) begin
-      fail($sformatf("pass length: three passes take %0d cycles more than one, expected 2 x %0d",
-                     difference, PASS_CYCLES));
-    end
-  endtask
-
   task automatic test_config();
     logic [31:0] stale_ctrl;
     logic [31:0] stale_view;
@@ -1341,9 +1291,6 @@ module wadmal_pse_tb;
     finish_stream("cfg_p15_w0 then cfg_w255");
     expect_configuration("after cfg_w255");
 
-    // Check the length of a pass
-    pass_length_check();
-
     // presetn alone after the bricks: the status is copied again
     clk_align();
     reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
@@ -1352,8 +1299,7 @@ module wadmal_pse_tb;
     expect_configuration("after presetn");
   endtask
 
-  // Adjacent points of a rising Morton sequence swapped, one brick each, in the convention that
-  // CTRL.ORDER holds
+  // Adjacent points of a rising Morton sequence swapped, one brick each
   task automatic morton_checks();
     logic [29:0] points [32];
     logic [29:0] swap;
@@ -1362,7 +1308,7 @@ module wadmal_pse_tb;
       stream_clear("morton");
       count = 30;
       for (int i = 0; i < 30; i++) begin
-        points[i] = single_bit_point(i, order_setting);
+        points[i] = single_bit_point(i);
       end
       if (variant >= 0) begin
         swap = points[variant];
@@ -1393,7 +1339,7 @@ module wadmal_pse_tb;
       end
       settle_and_clear($sformatf("Morton order, variant %0d", variant));
     end
-    note($sformatf("Morton order checked on 32 made-up bricks, ORDER %b", order_setting));
+    note("Morton order checked on 32 made-up bricks");
 
     // No tlast on beat 511: the brick is dropped and beats are discarded up to the next tlast
     stream_clear("missing tlast");
@@ -1579,7 +1525,7 @@ module wadmal_pse_tb;
 
     // Unused bits of CTRL and VIEW read 0
     register_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    register_expect(ADDR_CTRL, CTRL_MASK, "all ones written");
+    register_expect(ADDR_CTRL, 32'h0000_FF0F, "all ones written");
     register_write(ADDR_VIEW, 32'hFFFF_FFFF);
     register_expect(ADDR_VIEW, 32'h3FFF_FFFF, "all ones written");
     register_write(ADDR_CTRL, 32'h0);
@@ -1750,9 +1696,7 @@ module wadmal_pse_tb;
       // Resets across a configuration copy; both resets together at every second step
       for (int step = first_step; step <= last_step; step += (kind == 2) ? 2 : 1) begin
         where = $sformatf("configuration sweep, %s at step %0d", reset_name(clk_reset, apb_reset), step);
-        // ORDER changes at every probe step and alternates between them
         value = (step % 2) ? 32'h0000_2003 : 32'h0000_7F05;
-        value[16] = step % 4 < 2;
         wait_input_ready(where);
         clk_align();
         fork
@@ -1776,13 +1720,12 @@ module wadmal_pse_tb;
 
         // Probe at every second step and read in the first cycle after the resets
         if (step % 2 == 0) begin
-          stream_clear("order probe");
-          push_order_probe_of(1'b0);
+          stream_clear("framing probe");
+          push_framing_probe();
           fork
             source_send(0, stream_beat_count);
             read_at_once(ADDR_CTRL, ctrl_expected, where);
           join
-          check_order_probe(1'b0, ctrl_expected[16], where);
           settle_and_clear(where);
         end else begin
           read_at_once(ADDR_CTRL, ctrl_expected, where);
@@ -1825,175 +1768,6 @@ module wadmal_pse_tb;
     run_case("cfg_p0");
   endtask
 
-  // ---------------------------------------------------------------------------
-  // Point order
-
-  // One beat with tlast whose points rise in one convention only: a convention that accepts
-  // the beat drops the brick by its early tlast, the other by an order error
-  task automatic push_order_probe_of(input logic order);
-    if (order) begin
-      stream_push(make_beat(make_point(0, 0, 1), make_point(1, 0, 0), 1'b1));
-    end else begin
-      stream_push(make_beat(make_point(1, 0, 0), make_point(0, 0, 1), 1'b1));
-    end
-  endtask
-
-  // The error that a probe of one convention raised in the bench's rules, against the expected ORDER
-  task automatic check_order_probe(input logic order, input logic expected_order, input string where);
-    if (sticky_framing !== (order == expected_order) || sticky_order !== (order != expected_order)) begin
-      fail($sformatf("%s: probe of ORDER %b gives framing %b order %b, expected ORDER %b", where, order,
-                     sticky_framing, sticky_order, expected_order));
-    end
-  endtask
-
-  // Offer the probe of one convention, then check the error bits of the bench and of STATUS
-  task automatic order_probe(input logic order, input logic expected_order, input string where);
-    stream_clear("order probe");
-    push_order_probe_of(order);
-    offer_made_up();
-    check_order_probe(order, expected_order, where);
-    settle_and_clear(where);
-  endtask
-
-  // A case of one brick whose order error must drop it at its first beat
-  task automatic expect_dropped(input string where);
-    if (stream_completed != 0 || stream_order_seen != 1 || stream_framing_seen != 0 || !sticky_order) begin
-      fail($sformatf("%s: %0d bricks, %0d order and %0d framing errors, expected one drop by an order error",
-                     where, stream_completed, stream_order_seen, stream_framing_seen));
-    end
-  endtask
-
-  task automatic expect_completed(input int count, input string where);
-    if (stream_completed != count || stream_order_seen != 0 || stream_framing_seen != 0) begin
-      fail($sformatf("%s: %0d bricks, %0d order and %0d framing errors, expected %0d bricks", where,
-                     stream_completed, stream_order_seen, stream_framing_seen, count));
-    end
-  endtask
-
-  task automatic test_order();
-
-    // Reset values and ORDER read back
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
-    register_expect(ADDR_CTRL, CTRL_RESET, "reset value, ORDER 0");
-    register_write(ADDR_CTRL, CTRL_ORDER);
-    register_expect(ADDR_CTRL, CTRL_ORDER, "ORDER alone written");
-    register_write(ADDR_CTRL, CTRL_RESET);
-    register_expect(ADDR_CTRL, CTRL_RESET, "ORDER written back to 0");
-
-    // A z-lowest brick under the reset value is dropped at its first beat
-    stream_clear("");
-    stream_append("order_z_dropped");
-    expect_default_case("order_z_dropped");
-    source_send(0, stream_beat_count);
-    finish_stream("order_z_dropped");
-    expect_dropped("z-lowest brick, ORDER 0");
-    clear_errors();
-
-    // ORDER written while the root clock is stopped; the z-lowest brick offered as the write completes
-    stream_clear("");
-    stream_append("order_z");
-    configure(case_ctrl[0] & ~CTRL_ORDER, case_view[0]);
-    clk_wait(2000);
-    note("order_z: ORDER written while idle, brick offered as the write completes");
-    fork
-      register_write(ADDR_CTRL, case_ctrl[0]);
-      offer_after_write(ADDR_CTRL);
-    join
-    finish_stream("order_z after a write of ORDER while idle");
-    expect_completed(1, "z-lowest brick, ORDER 1 written while idle");
-
-    // An x-lowest brick under ORDER 1 is dropped at its first beat
-    stream_clear("");
-    stream_append("order_x_dropped");
-    configure(case_ctrl[0], case_view[0]);
-    source_send(0, stream_beat_count);
-    finish_stream("order_x_dropped");
-    expect_dropped("x-lowest brick, ORDER 1");
-    clear_errors();
-
-    // ORDER written while a brick loads: that brick keeps its setting, the next one takes the new one
-    stream_clear("");
-    stream_append("order_z");
-    stream_append("order_x");
-    stream_append("order_z");
-    configure(case_ctrl[0], case_view[0]);
-    for (int i = 0; i < 2; i++) begin
-      fork
-        source_send(case_first[i], case_beats[i]);
-        begin
-          wait (beats_accepted >= case_first[i] + 200);
-          register_write(ADDR_CTRL, case_ctrl[i + 1]);
-          if (stream_completed != i || loader_beat == 0) begin
-            fail($sformatf("ORDER write %0d completed outside the loading of brick %0d (beat %0d)", i, i,
-                           loader_beat));
-          end
-          note($sformatf("ORDER %b written at beat %0d of brick %0d", case_ctrl[i + 1][16], loader_beat, i));
-        end
-      join
-    end
-    source_send(case_first[2], case_beats[2]);
-    finish_stream("order_z, order_x and order_z with ORDER written during loading");
-    expect_completed(3, "ORDER written during loading");
-    expect_configuration("after the bricks");
-
-    // Every adjacent pair of single-bit points with z lowest
-    morton_checks();
-  endtask
-
-  task automatic test_order_resets();
-
-    // rst_n alone keeps CTRL, so ORDER stays 1 and is copied again before the first beat
-    stream_clear("");
-    stream_append("order_z");
-    configure(case_ctrl[0], case_view[0]);
-    order_probe(1'b1, 1'b1, "ORDER 1 before rst_n");
-    stream_clear("");
-    stream_append("order_z");
-    clk_align();
-    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
-    note("order_z: offered in the first cycle after rst_n alone, ORDER 1 expected");
-    fork
-      source_send(0, stream_beat_count);
-      read_at_once(ADDR_CTRL, case_ctrl[0], "rst_n alone with ORDER 1");
-    join
-    finish_stream("order_z after rst_n alone");
-    expect_completed(1, "z-lowest brick after rst_n alone");
-
-    // presetn alone resets CTRL, so ORDER is 0 again and the z-lowest brick is dropped
-    order_probe(1'b1, 1'b1, "ORDER 1 before presetn");
-    stream_clear("");
-    stream_append("order_z_dropped");
-    clk_align();
-    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
-    note("order_z_dropped: offered in the first cycle after presetn alone, ORDER 0 expected");
-    fork
-      source_send(0, stream_beat_count);
-      read_at_once(ADDR_CTRL, CTRL_RESET, "presetn alone with ORDER 1");
-    join
-    finish_stream("order_z_dropped after presetn alone");
-    expect_dropped("z-lowest brick after presetn alone");
-    clear_errors();
-    order_probe(1'b0, 1'b0, "after presetn alone");
-
-    // Both resets together: ORDER is 0 again
-    register_write(ADDR_CTRL, CTRL_RESET | CTRL_ORDER);
-    order_probe(1'b1, 1'b1, "ORDER 1 before both resets");
-    stream_clear("");
-    stream_append("order_z_dropped");
-    clk_align();
-    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
-    note("order_z_dropped: offered in the first cycle after both resets, ORDER 0 expected");
-    fork
-      source_send(0, stream_beat_count);
-      read_at_once(ADDR_CTRL, CTRL_RESET, "both resets with ORDER 1");
-    join
-    finish_stream("order_z_dropped after both resets");
-    expect_dropped("z-lowest brick after both resets");
-    clear_errors();
-    order_probe(1'b0, 1'b0, "after both resets");
-    expect_configuration("after both resets");
-  endtask
-
   // Bricks of 1,024 scattered cells back to back. The watchdogs grow with the brick count, because
   // the search of such a brick moves nothing at the ports for millions of cycles.
   task automatic test_scatter();
@@ -2068,8 +1842,6 @@ module wadmal_pse_tb;
       "apb": cycle_limit = 40000;
       "resets": cycle_limit = 80000;
       "sweep": cycle_limit = 250000;
-      "order": cycle_limit = 200000;
-      "order_resets": cycle_limit = 100000;
       default: cycle_limit = 100000;
     endcase
     power_on_reset((test_name == "sweep" || test_name == "xcheck") ? RESET_MIN_NS : 100.0);
@@ -2083,8 +1855,6 @@ module wadmal_pse_tb;
       "resets": test_resets();
       "sweep": test_sweep();
       "xcheck": test_xcheck();
-      "order": test_order();
-      "order_resets": test_order_resets();
       "scatter": test_scatter();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
