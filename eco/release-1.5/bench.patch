Release 1.5 testbench: each domain's outputs only at its clock's edges in the tests of one reset alone between the other clock's edges (presetn_edge, rst_n_write), shift mode during a search (shift_search), floor bricks against the surface interval (floor), and the unit bench of the crossings' reset terms, and the unit bench of the loader and search with point_order tied low
diff -ruN a/tb/pse_port_monitor.sv b/tb/pse_port_monitor.sv
--- a/tb/pse_port_monitor.sv	2026-12-25 07:58:06.000000000 +0000
+++ b/tb/pse_port_monitor.sv	2026-12-25 18:27:17.609592862 +0000
@@ -14,6 +14,7 @@
   input  logic        apb_pready,
   input  logic        apb_pslverr,
   input  logic [16:0] scan_out,
+  input  logic        shift,
   output int          errors
 );
 
@@ -62,43 +63,50 @@
     end
   end
 
-  // Check the clk side
+  // Check the clk side; nothing is judged while the bench shifts the scan chains
   always @(posedge clk) begin
     clk_edges++;
-    if (clk_reset_seen && !rst_n) begin
-      if (s_axis_tready !== 1'b0) begin
-        fail("s_axis_tready is not 0 while rst_n is asserted");
+    if (shift) begin
+      result_waiting = 1'b0;
+      rst_n_asserted_since_edge = 1'b0;
+    end else begin
+      if (clk_reset_seen && !rst_n) begin
+        if (s_axis_tready !== 1'b0) begin
+          fail("s_axis_tready is not 0 while rst_n is asserted");
+        end
+        if (m_axis_tvalid !== 1'b0) begin
+          fail("m_axis_tvalid is not 0 while rst_n is asserted");
+        end
       end
-      if (m_axis_tvalid !== 1'b0) begin
-        fail("m_axis_tvalid is not 0 while rst_n is asserted");
-      end
-    end
 
-    // A waiting result beat stays valid and stable unless rst_n cut it
-    if (result_waiting && rst_n && !rst_n_asserted_since_edge) begin
-      if (m_axis_tvalid !== 1'b1) begin
-        fail("m_axis_tvalid fell before the beat was accepted");
-      end else if ({m_axis_tlast, m_axis_tdata} !== result_held) begin
-        fail($sformatf("m_axis beat changed while waiting: %09h became %09h",
-                       result_held, {m_axis_tlast, m_axis_tdata}));
+      // A waiting result beat stays valid and stable unless rst_n cut it
+      if (result_waiting && rst_n && !rst_n_asserted_since_edge) begin
+        if (m_axis_tvalid !== 1'b1) begin
+          fail("m_axis_tvalid fell before the beat was accepted");
+        end else if ({m_axis_tlast, m_axis_tdata} !== result_held) begin
+          fail($sformatf("m_axis beat changed while waiting: %09h became %09h",
+                         result_held, {m_axis_tlast, m_axis_tdata}));
+        end
       end
-    end
-    result_waiting = clk_released && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
-    result_held = {m_axis_tlast, m_axis_tdata};
-    rst_n_asserted_since_edge = 1'b0;
+      result_waiting = clk_released && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
+      result_held = {m_axis_tlast, m_axis_tdata};
+      rst_n_asserted_since_edge = 1'b0;
 
-    if (clk_released && apb_released) begin
-      check_known();
+      if (clk_released && apb_released) begin
+        check_known();
+      end
     end
   end
 
   // Check the pclk side
   always @(posedge pclk) begin
-    if (apb_reset_seen && !presetn && apb_pready !== 1'b0) begin
-      fail("apb_pready is not 0 while presetn is asserted");
-    end
-    if (clk_released && apb_released) begin
-      check_known();
+    if (!shift) begin
+      if (apb_reset_seen && !presetn && apb_pready !== 1'b0) begin
+        fail("apb_pready is not 0 while presetn is asserted");
+      end
+      if (clk_released && apb_released) begin
+        check_known();
+      end
     end
   end
 
diff -ruN a/tb/unit/reset_edges_tb.sv b/tb/unit/reset_edges_tb.sv
--- a/tb/unit/reset_edges_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/unit/reset_edges_tb.sv	2026-12-25 18:27:17.611038179 +0000
@@ -0,0 +1,238 @@
+// Reset terms of the clock crossings
+`timescale 1ns/1ps
+
+module reset_edges_tb;
+
+  localparam real CLK_NS = 0.938;
+  localparam real PCLK_NS = 10.0;
+  localparam real RESET_NS = 40.0;
+  localparam int EVENTS = 48;
+
+  logic        clk = 1'b0;
+  logic        pclk = 1'b0;
+  logic        rst_n = 1'b1;
+  logic        presetn = 1'b1;
+  logic [63:0] s_axis_tdata = '0;
+  logic        s_axis_tvalid = 1'b0;
+  logic        s_axis_tlast = 1'b0;
+  wire         s_axis_tready;
+  wire  [31:0] m_axis_tdata;
+  wire         m_axis_tvalid;
+  wire         m_axis_tlast;
+  logic [11:0] apb_paddr = '0;
+  logic        apb_psel = 1'b0;
+  logic        apb_penable = 1'b0;
+  logic        apb_pwrite = 1'b0;
+  logic [31:0] apb_pwdata = '0;
+  wire  [31:0] apb_prdata;
+  wire         apb_pready;
+  wire         apb_pslverr;
+  wire  [16:0] scan_out;
+
+  realtime clk_rise_ns = -1.0;
+  realtime pclk_rise_ns = -1.0;
+  logic    armed = 1'b0;
+  int      errors = 0;
+  int      changes_clk = 0;
+  int      changes_pclk = 0;
+
+  wadmal_pse dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .pclk(pclk),
+    .presetn(presetn),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tready(s_axis_tready),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tready(1'b1),
+    .apb_paddr(apb_paddr),
+    .apb_psel(apb_psel),
+    .apb_penable(apb_penable),
+    .apb_pwrite(apb_pwrite),
+    .apb_pwdata(apb_pwdata),
+    .apb_prdata(apb_prdata),
+    .apb_pready(apb_pready),
+    .apb_pslverr(apb_pslverr),
+    .scan_en(1'b0),
+    .test_mode(1'b0),
+    .scan_in(17'd0),
+    .scan_out(scan_out)
+  );
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("reset_edges_tb: FAIL at %0.3f ns: %s", $realtime, message);
+    end
+  endfunction
+
+  // Clocks, pclk at a random phase; each rise is stamped before it reaches the design
+  initial begin
+    forever begin
+      #(CLK_NS / 2.0);
+      if (!clk) clk_rise_ns = $realtime;
+      clk = ~clk;
+    end
+  end
+
+  initial begin
+    #(real'($urandom_range(0, 9999)) / 1000.0);
+    forever begin
+      if (!pclk) pclk_rise_ns = $realtime;
+      pclk = ~pclk;
+      #(PCLK_NS / 2.0);
+    end
+  end
+
+  // The reset terms that qualify config_apply and ready, and clear the pclk halves of the
+  // handshakes, change only at pclk edges
+  always @(dut.u_apb_regs.core_active) begin
+    if (armed) begin
+      changes_pclk++;
+      if ($realtime != pclk_rise_ns) begin
+        fail($sformatf("u_apb_regs.core_active became %b %0.3f ns after a pclk edge", dut.u_apb_regs.core_active,
+                       $realtime - pclk_rise_ns));
+      end
+    end
+  end
+
+  always @(dut.u_config_sync.pclk_remote_rst_n) begin
+    if (armed && $realtime != pclk_rise_ns) begin
+      fail($sformatf("u_config_sync.pclk_remote_rst_n became %b %0.3f ns after a pclk edge",
+                     dut.u_config_sync.pclk_remote_rst_n, $realtime - pclk_rise_ns));
+    end
+  end
+
+  always @(dut.u_status_sync.pclk_remote_rst_n) begin
+    if (armed && $realtime != pclk_rise_ns) begin
+      fail($sformatf("u_status_sync.pclk_remote_rst_n became %b %0.3f ns after a pclk edge",
+                     dut.u_status_sync.pclk_remote_rst_n, $realtime - pclk_rise_ns));
+    end
+  end
+
+  // The terms that qualify a first beat and clear the clk halves change only at clk edges
+  always @(dut.u_config_sync.usable) begin
+    if (armed) begin
+      changes_clk++;
+      if ($realtime != clk_rise_ns) begin
+        fail($sformatf("u_config_sync.usable became %b %0.3f ns after a clk edge", dut.u_config_sync.usable,
+                       $realtime - clk_rise_ns));
+      end
+    end
+  end
+
+  always @(dut.u_config_sync.clk_remote_rst_n) begin
+    if (armed && $realtime != clk_rise_ns) begin
+      fail($sformatf("u_config_sync.clk_remote_rst_n became %b %0.3f ns after a clk edge",
+                     dut.u_config_sync.clk_remote_rst_n, $realtime - clk_rise_ns));
+    end
+  end
+
+  always @(dut.u_status_sync.clk_remote_rst_n) begin
+    if (armed && $realtime != clk_rise_ns) begin
+      fail($sformatf("u_status_sync.clk_remote_rst_n became %b %0.3f ns after a clk edge",
+                     dut.u_status_sync.clk_remote_rst_n, $realtime - clk_rise_ns));
+    end
+  end
+
+  // One APB write, driven 1 ns after a pclk edge; returns when it completes
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
+    @(posedge pclk);
+    #1.0;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = address;
+    apb_pwdata = data;
+    @(posedge pclk);
+    #1.0;
+    apb_penable = 1'b1;
+    do begin
+      @(posedge pclk);
+    end while (apb_pready !== 1'b1 && presetn);
+    #1.0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+  endtask
+
+  // rst_n alone, `ahead_ns` before the pclk edge that ends the setup phase of a CTRL or VIEW write
+  task automatic rst_n_during_write(input int number);
+    real         ahead_ns;
+    logic [11:0] address;
+    logic [31:0] data;
+    ahead_ns = number % 4 == 0 ? 0.1 : real'($urandom_range(50, 8900)) / 1000.0;
+    address = number % 3 == 0 ? 12'h014 : 12'h004;
+    data = $urandom & 32'h3FFF_FFFF;
+    fork
+      apb_write(address, data);
+      begin
+        @(posedge apb_psel);
+        #((pclk_rise_ns + PCLK_NS - ahead_ns) - $realtime);
+        rst_n = 1'b0;
+        #(RESET_NS + real'($urandom_range(0, 20000)) / 1000.0);
+        rst_n = 1'b1;
+      end
+    join
+    $display("reset_edges_tb: rst_n %0.3f ns before the end of a setup phase, write of %08h to %03h", ahead_ns, data,
+             address);
+  endtask
+
+  // presetn alone at a random point between clk edges, with a first beat offered or not
+  task automatic presetn_between_edges(input int number);
+    real ahead_ns;
+    ahead_ns = number % 4 == 0 ? 0.1 : real'($urandom_range(20, 800)) / 1000.0;
+    @(posedge clk);
+    #0.1;
+    s_axis_tdata = {2'b00, 30'd5, 2'b00, 30'd5};
+    s_axis_tlast = 1'b1;
+    s_axis_tvalid = number % 2 == 0;
+    #((clk_rise_ns + CLK_NS - ahead_ns) - $realtime);
+    presetn = 1'b0;
+    @(posedge clk);
+    #0.2;
+    s_axis_tvalid = 1'b0;
+    #(RESET_NS + real'($urandom_range(0, 20000)) / 1000.0);
+    presetn = 1'b1;
+    $display("reset_edges_tb: presetn %0.3f ns before a clk edge, first beat %0s", ahead_ns,
+             number % 2 == 0 ? "offered" : "not offered");
+  endtask
+
+  initial begin
+    // Power-on reset, then the copies after it
+    #(3.3);
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    #(100.0);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    #(1000.0);
+    armed = 1'b1;
+    $display("reset_edges_tb: %0d events of each reset alone", EVENTS);
+
+    for (int i = 0; i < EVENTS; i++) begin
+      rst_n_during_write(i);
+      #(real'($urandom_range(200, 600)));
+      presetn_between_edges(i);
+      #(real'($urandom_range(200, 600)));
+    end
+
+    // Every event must have reached the terms, or the checks saw nothing
+    if (changes_pclk < 2 * EVENTS || changes_clk < 2 * EVENTS) begin
+      fail($sformatf("the reset terms changed %0d times in pclk and %0d times in clk for %0d events of each reset",
+                     changes_pclk, changes_clk, EVENTS));
+    end
+    if (errors == 0) begin
+      $display("RESET EDGES PASS: %0d changes of core_active and %0d of usable, each at an edge", changes_pclk,
+               changes_clk);
+    end else begin
+      $display("RESET EDGES FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
--- a/tb/wadmal_pse_tb.sv	2026-12-25 07:58:06.000000000 +0000
+++ b/tb/wadmal_pse_tb.sv	2026-12-25 18:27:17.611094945 +0000
@@ -80,6 +80,9 @@
   longint last_progress = 0;
   logic   clk_judged = 1'b0;
   logic   clk_stopped = 1'b0;
+  realtime clk_rise_ns = -1.0;
+  realtime pclk_rise_ns = -1.0;
+  logic   shift_window = 1'b0;
 
   wadmal_pse dut (
     .clk(clk),
@@ -135,6 +138,7 @@
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
     .scan_out(scan_out),
+    .shift(shift_window),
     .errors(monitor_errors)
   );
 
@@ -214,12 +218,14 @@
       forever begin
         #(clk_ns / 2.0);
         if (clk || !clk_stopped) begin
+          if (!clk) clk_rise_ns = $realtime;
           clk = ~clk;
         end
       end
       begin
         #(pclk_offset_ns);
         forever begin
+          if (!pclk) pclk_rise_ns = $realtime;
           pclk = ~pclk;
           #(PCLK_NS / 2.0);
         end
@@ -3132,6 +3138,321 @@
     clk_wait(500);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // One reset alone between edges of the other domain's clock
+
+  localparam int PRESETN_OPEN_EDGES = 3;
+
+  logic    edge_watch = 1'b0;
+  int      presetn_edges = -1;
+  realtime presetn_window_end = 0.0;
+
+  // Each domain's outputs change only at a rising edge of its clock, apart from the fall that
+  // the domain's own reset forces
+  always @(s_axis_tready) begin
+    if (edge_watch && rst_n === 1'b1 && $realtime != clk_rise_ns) begin
+      fail($sformatf("s_axis_tready became %b %0.3f ns after a clk edge", s_axis_tready, $realtime - clk_rise_ns));
+    end
+  end
+
+  always @(apb_pready or apb_pslverr) begin
+    if (edge_watch && presetn === 1'b1 && $realtime != pclk_rise_ns) begin
+      fail($sformatf("apb_pready %b apb_pslverr %b changed %0.3f ns after a pclk edge", apb_pready, apb_pslverr,
+                     $realtime - pclk_rise_ns));
+    end
+  end
+
+  // Count clk edges from presetn's assertion. From the fourth edge on, no first beat may be
+  // taken while presetn is asserted or within one pclk period of its release, since the reset
+  // values cannot have been copied by then.
+  always @(posedge clk) begin
+    if (presetn_edges >= 0) begin
+      presetn_edges++;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (presetn_edges >= PRESETN_OPEN_EDGES && (presetn === 1'b0 || $realtime < presetn_window_end)
+        && rst_n && loader_beat == 0 && !loader_discard && s_axis_tready === 1'b1) begin
+      fail($sformatf("s_axis_tready is 1 for a first beat at clk edge %0d after presetn", presetn_edges + 1));
+    end
+  end
+
+  // presetn alone, `before_ns` ahead of the next clk edge; s_axis_tready must hold until that edge
+  task automatic presetn_between_edges(input real before_ns, input string where);
+    #((clk_rise_ns + clk_ns - before_ns) - $realtime);
+    assert_resets(1'b0, 1'b1);
+    presetn_edges = 0;
+    presetn_window_end = 1.0e12;
+    note($sformatf("%s: presetn asserted %0.3f ns before a clk edge, s_axis_tready %b", where, before_ns,
+                   s_axis_tready));
+    #(before_ns / 2.0);
+    if (s_axis_tready !== 1'b1) begin
+      fail($sformatf("%s: s_axis_tready fell with presetn, before the next clk edge", where));
+    end
+  endtask
+
+  // Hold presetn for length_ns from its assertion, then watch one pclk period more
+  task automatic presetn_release(input real length_ns);
+    #((presetn_asserted_at + length_ns) - $realtime);
+    release_resets(1'b0, 1'b1);
+    presetn_window_end = $realtime + PCLK_NS - 0.5;
+    #(PCLK_NS - 0.5);
+    presetn_edges = -1;
+  endtask
+
+  task automatic test_presetn_edge();
+    real before_ns;
+    logic [31:0] data;
+    edge_watch = 1'b1;
+
+    // Input open for a first beat and none offered, presetn 100 ps and a random time before an edge
+    for (int i = 0; i < 4; i++) begin
+      before_ns = i == 0 ? 0.1 : real'($urandom_range(50, 700)) / 1000.0;
+      wait_input_ready("presetn alone, nothing offered");
+      clk_wait($urandom_range(20, 60));
+      presetn_between_edges(before_ns, "nothing offered");
+      presetn_release(RESET_MIN_NS);
+      read_at_once(ADDR_CTRL, CTRL_RESET, "presetn alone with nothing offered");
+    end
+    status_settle("presetn alone with nothing offered");
+
+    // A first beat offered at the edge that presetn precedes by 100 ps: that edge takes it, and
+    // the brick completes with the configuration it latched
+    stream_clear("");
+    stream_append("cfg_p1");
+    configure(case_ctrl[0], case_view[0]);
+    wait_input_ready("cfg_p1 offered as presetn asserts");
+    clk_align();
+    source_start(0, stream_beat_count);
+    presetn_between_edges(0.1, "cfg_p1 offered");
+    @(posedge clk);
+    #(clk_drive_ns);
+    if (beats_accepted == 0) begin
+      fail("cfg_p1: the first beat offered at the edge after presetn was not taken");
+    end
+    presetn_release(RESET_MIN_NS);
+    source_finish(20000, "cfg_p1 offered as presetn asserts");
+    finish_stream("cfg_p1 taken at the edge after presetn");
+    expect_configuration("after presetn with a first beat taken");
+
+    // The next brick is loaded, processed and sent in full
+    run_case("cfg_p1");
+
+    // A first beat offered from the fourth edge after presetn waits for the reset values
+    stream_clear("framing probe");
+    push_framing_probe();
+    wait_input_ready("probe from the fourth edge after presetn");
+    clk_wait($urandom_range(20, 60));
+    presetn_between_edges(real'($urandom_range(50, 700)) / 1000.0, "probe from the fourth edge");
+    repeat (PRESETN_OPEN_EDGES) @(posedge clk);
+    #(clk_drive_ns);
+    source_start(0, 1);
+    presetn_release(RESET_MIN_NS);
+    if (beats_accepted != 0) begin
+      fail("probe offered from the fourth edge after presetn taken before the reset values were copied");
+    end
+    source_finish(2000, "probe from the fourth edge after presetn");
+    settle_and_clear("probe from the fourth edge after presetn");
+    register_read(ADDR_BRICKS, data);
+    note($sformatf("presetn edge: %0d bricks since rst_n, BRICKS %0d", bricks_done, data));
+    edge_watch = 1'b0;
+  endtask
+
+  // A write of CTRL or VIEW whose setup phase ends `before_ns` after rst_n alone asserts; it must
+  // complete, and pready and pslverr change only at pclk edges meanwhile
+  task automatic write_across_rst_n(input logic [11:0] address, input logic [31:0] value, input real before_ns);
+    fork
+      register_write(address, value);
+      begin
+        @(posedge apb_psel);
+        #((pclk_rise_ns + PCLK_NS - before_ns) - $realtime);
+        reset_pulse(1'b1, 1'b0, RESET_MIN_NS + real'($urandom_range(0, 20)));
+      end
+    join
+    note($sformatf("%s %08h: rst_n asserted %0.1f ns before the setup phase ended, write completed %0.1f ns after it",
+                   register_name(address), value, before_ns, u_apb.completed_at - rst_n_asserted_at));
+  endtask
+
+  task automatic test_rst_n_write();
+    logic [31:0] values [5];
+    real         ahead_ns [5];
+    string       where;
+    values = '{32'h0002_6005, 32'h0001_3F0C, 32'h0003_A107, 32'h0000_600A, 32'h0002_0F03};
+    ahead_ns = '{0.1, 0.6, 2.5, 5.0, 8.5};
+    edge_watch = 1'b1;
+
+    // CTRL: every field is written, the copy after the reset carries ORDER and HOLD
+    for (int i = 0; i < 5; i++) begin
+      where = $sformatf("CTRL %08h written across rst_n", values[i]);
+      wait_input_ready(where);
+      clk_wait($urandom_range(20, 200));
+      write_across_rst_n(ADDR_CTRL, values[i], ahead_ns[i]);
+      register_expect(ADDR_CTRL, values[i] & CTRL_MASK, where);
+      if (values[i][17]) begin
+        wait_held(4000, where);
+        stream_clear("framing probe");
+        push_framing_probe();
+        source_start(0, 1);
+        held_steady(2, 300, {where, ", probe offered"});
+        register_write(ADDR_CTRL, values[i] & ~CTRL_HOLD);
+        source_finish(50, {where, ", probe after the release"});
+        settle_and_clear(where);
+      end else begin
+        order_probe(1'b1, values[i][16], where);
+      end
+    end
+
+    // VIEW
+    for (int i = 0; i < 2; i++) begin
+      where = "VIEW written across rst_n";
+      wait_input_ready(where);
+      clk_wait($urandom_range(20, 200));
+      write_across_rst_n(ADDR_VIEW, i ? VIEW_RESET : 32'h1234_5678, i ? 0.1 : 4.0);
+      register_expect(ADDR_VIEW, (i ? VIEW_RESET : 32'h1234_5678) & VIEW_MASK, where);
+    end
+    expect_configuration("end of the rst_n write run");
+    edge_watch = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Shift mode during a brick's search
+
+  localparam real SHIFT_PERIOD_NS = 10.0;
+
+  // Shift with random scan_in from `search_cycles` into the search of the workload's first brick
+  // for `shift_cycles` pclk cycles, then leave shift mode under both resets. In a netlist the chains
+  // fill every flop at random, so nothing is judged until both resets act again in func.
+  task automatic shift_episode(input int search_cycles, input int shift_cycles);
+    real func_ns;
+    func_ns = clk_ns;
+    stream_clear("");
+    stream_append("workload");
+    source_send(0, BRICK_BEATS);
+    clk_wait(search_cycles);
+    note($sformatf("shift: %0d cycles into the search, shifting for %0d pclk cycles", search_cycles, shift_cycles));
+    shift_window = 1'b1;
+    sink_enabled = 1'b0;
+    m_axis_tready = 1'b0;
+    scan_en = 1'b1;
+    test_mode = 1'b1;
+    clk_ns = SHIFT_PERIOD_NS;
+    fork
+      begin
+        repeat (shift_cycles) @(posedge pclk);
+      end
+      begin
+        while (scan_en) begin
+          @(negedge clk);
+          if (scan_en) scan_in = 17'($urandom);
+        end
+      end
+    join_any
+
+    // Both resets act at once through the synchronizers' bypass, and stay asserted into func
+    assert_resets(1'b1, 1'b1);
+    repeat (2) @(posedge clk);
+    #(SHIFT_PERIOD_NS / 4.0);
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    scan_in = '0;
+    clk_ns = func_ns;
+    repeat (4) @(posedge pclk);
+    shift_window = 1'b0;
+    #(RESET_MIN_NS);
+    release_resets(1'b1, 1'b1);
+    source_abort = 1'b0;
+    sink_enabled = 1'b1;
+    wait_input_ready("after shift mode and both resets");
+  endtask
+
+  // Two fixed points of the search and one drawn. At the fixed points the search, running on
+  // stale read data in shift, hands the normal pipeline offsets outside -3..3.
+  task automatic test_shift_search();
+    shift_episode(4100, $urandom_range(200, 2000));
+    shift_episode(9700, $urandom_range(200, 2000));
+    shift_episode($urandom_range(100, 12000), $urandom_range(200, 2000));
+
+    // The block works again
+    expect_configuration("after shift mode and both resets");
+    run_case("cfg_p1");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Floor bricks back to back
+
+  localparam longint SURFACE_INTERVAL = 72000;
+  localparam int LATTICE_DISPLACEMENT = 3;
+
+  // Bound of one brick of the stream as D = LATTICE_DISPLACEMENT would give it; the point counts
+  // of the bench's own accounting are rebuilt from its beats
+  function automatic longint lattice_bound(input int first_beat, input int passes);
+    logic [63:0] data;
+    logic [26:0] key;
+    cell_points.delete();
+    for (int i = first_beat; i < first_beat + BRICK_BEATS; i++) begin
+      data = stream_beats[i][63:0];
+      for (int half = 0; half < 2; half++) begin
+        key = half ? {data[61:53], data[51:43], data[41:33]} : {data[29:21], data[19:11], data[9:1]};
+        cell_points[key] = cell_points.exists(key) ? cell_points[key] + 1 : 1;
+      end
+    end
+    return brick_bound(cell_points.num(), LATTICE_DISPLACEMENT, brick_words(), passes);
+  endfunction
+
+  task automatic test_floor();
+    longint interval;
+    longint worst;
+    longint bound;
+    int     count;
+    progress_limit = 3000000;
+    report_every = 500000;
+
+    // Floors sloping 0.2 and 0.1, the same surface facing x and z, and random floors
+    stream_clear("");
+    stream_append("floors");
+    configure(case_ctrl[0], case_view[0]);
+    clk_wait(200);
+    source_send(0, stream_beat_count);
+    finish_stream("floors");
+    count = completed_first_cycles.size();
+    worst = 0;
+    for (int i = 0; i < count; i++) begin
+      if (i + 1 < count) begin
+        interval = completed_first_cycles[i + 1] - completed_first_cycles[i];
+        worst = interval > worst ? interval : worst;
+        $display("FIGURE floor_interval_cycles %0d", interval);
+        if (interval > SURFACE_INTERVAL) begin
+          fail($sformatf("floors: first beats of bricks %0d and %0d are %0d cycles apart, at most %0d allowed", i,
+                         i + 1, interval, SURFACE_INTERVAL));
+        end
+      end
+      $display("FIGURE floor_brick_cycles %0d", completed_brick_cycles[i]);
+      if (completed_brick_cycles[i] > SURFACE_INTERVAL) begin
+        fail($sformatf("floors: brick %0d took %0d cycles to its last result, at most %0d allowed", i,
+                       completed_brick_cycles[i], SURFACE_INTERVAL));
+      end
+    end
+    note($sformatf("floors: %0d bricks, longest interval between first beats %0d cycles, BRICK_CYCLES %0d",
+                   count, worst, last_brick_cycles));
+
+    // Lattices of one point per cell on a floor, against the bound that D = 3 gives
+    stream_clear("");
+    stream_append("floor_lattices");
+    source_send(0, stream_beat_count);
+    finish_stream("floor_lattices");
+    for (int i = 0; i < completed_brick_cycles.size(); i++) begin
+      bound = lattice_bound(i * BRICK_BEATS, ctrl_expected[3:0]);
+      $display("FIGURE lattice_brick_cycles %0d", completed_brick_cycles[i]);
+      note($sformatf("floor lattice %0d: %0d cycles, bound %0d at D = %0d", i, completed_brick_cycles[i], bound,
+                     LATTICE_DISPLACEMENT));
+      if (completed_brick_cycles[i] > bound) begin
+        fail($sformatf("floor lattice %0d took %0d cycles, beyond the bound of %0d that D = %0d gives", i,
+                       completed_brick_cycles[i], bound, LATTICE_DISPLACEMENT));
+      end
+    end
+  endtask
+
   // Split a plusarg value at its commas
   function automatic void split_list(input string text, ref string items [$]);
     int start;
@@ -3160,6 +3481,10 @@
       "hold": return 400000;
       "hold_resets": return 400000;
       "dropped_bricks": return 1200000;
+      "presetn_edge": return 150000;
+      "rst_n_write": return 100000;
+      "shift_search": return 100000;
+      "floor": return 12000000;
       default: return 100000;
     endcase
   endfunction
@@ -3204,6 +3529,10 @@
       "hold_resets": test_hold_resets();
       "one_beat_brick": test_one_beat_brick();
       "dropped_bricks": test_dropped_bricks();
+      "presetn_edge": test_presetn_edge();
+      "rst_n_write": test_rst_n_write();
+      "shift_search": test_shift_search();
+      "floor": test_floor();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff --git a/tb/unit/loader_search_tb.sv b/tb/unit/loader_search_tb.sv
index 10b9bff..b9e6d08 100644
--- a/tb/unit/loader_search_tb.sv
+++ b/tb/unit/loader_search_tb.sv
@@ -110,6 +110,7 @@ module loader_search_tb;
     .in_ready            (in_ready),
     .in_data             (in_data),
     .in_last             (in_last),
+    .point_order         (1'b0),
     .clear_start         (clear_start),
     .clear_busy          (clear_busy),
     .expect_first        (expect_first),
