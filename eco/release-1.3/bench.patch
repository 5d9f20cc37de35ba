Release 1.3 testbench: ID 0x5053_0103, HOLD in CTRL bit 17, HELD in STATUS bit 1, and the hold and hold_resets runs
diff -ruN a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
--- a/tb/wadmal_pse_tb.sv	2026-12-24 03:58:51.909810184 +0000
+++ b/tb/wadmal_pse_tb.sv	2026-12-24 05:07:58.970282296 +0000
@@ -21,11 +21,13 @@
   localparam logic [11:0] ADDR_BRICK_CYCLES = 12'h010;
   localparam logic [11:0] ADDR_VIEW = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5053_0103;
   localparam logic [31:0] CTRL_RESET = 32'h0000_600A;
   localparam logic [31:0] CTRL_ORDER = 32'h0001_0000;
+  localparam logic [31:0] CTRL_HOLD = 32'h0002_0000;
+  localparam logic [31:0] STATUS_HELD = 32'h0000_0002;
   localparam logic [31:0] VIEW_RESET = 32'h2008_0200;
-  localparam logic [31:0] CTRL_MASK = 32'h0001_FF0F;
+  localparam logic [31:0] CTRL_MASK = 32'h0003_FF0F;
   localparam logic [31:0] VIEW_MASK = 32'h3FFF_FFFF;
 
   // Run settings
@@ -75,6 +77,7 @@
   longint pcycle = 0;
   longint last_progress = 0;
   logic   clk_judged = 1'b0;
+  logic   clk_stopped = 1'b0;
 
   wadmal_pse dut (
     .clk(clk),
@@ -207,7 +210,9 @@
     fork
       forever begin
         #(clk_ns / 2.0);
-        clk = ~clk;
+        if (clk || !clk_stopped) begin
+          clk = ~clk;
+        end
       end
       begin
         #(pclk_offset_ns);
@@ -260,6 +265,7 @@
   logic [29:0] loader_previous = '0;
   logic        loader_order = 1'b0;
   logic        order_setting = 1'b0;
+  logic        hold_setting = 1'b0;
   longint      loader_first_cycle = 0;
   realtime     loader_first_ns = 0.0;
   longint      start_cycles [$];
@@ -399,6 +405,11 @@
     stream_counts_known = 1'b0;
   endtask
 
+  // A CTRL write of HOLD at 0 in progress
+  function automatic logic release_pending();
+    return apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL && !apb_pwdata[17];
+  endfunction
+
   // Follow the loader's rules for one accepted beat
   task automatic loader_accept(input logic [63:0] data, input logic last);
     logic [29:0] code_a;
@@ -416,6 +427,14 @@
       loader_first_cycle = cycle;
       loader_first_ns = $realtime;
       loader_order = order_setting;
+
+      // Under HOLD only the copy of a release can admit a first beat, and it arrives before the
+      // release completes, so the brick takes the values of that write
+      if (hold_setting && release_pending()) begin
+        loader_order = apb_pwdata[16];
+      end else if (hold_setting) begin
+        fail($sformatf("%s: first beat of a brick accepted while HOLD is 1", stream_name));
+      end
     end
     code_a = morton(data[29:0], loader_order);
     code_b = morton(data[61:32], loader_order);
@@ -661,10 +680,11 @@
   logic [31:0] view_expected = VIEW_RESET;
 
   // ORDER for a first beat: a CTRL write's copy has been taken when its access completes, so the
-  // value changes at that pclk edge, before ctrl_expected follows
+  // value changes at that pclk edge, before ctrl_expected follows. HOLD follows the same way.
   always @(posedge pclk) begin
     if (presetn && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == ADDR_CTRL) begin
       order_setting <= apb_pwdata[16];
+      hold_setting <= apb_pwdata[17];
     end
   end
 
@@ -820,12 +840,12 @@
       for (int attempt = 0; attempt < 40 && !matched; attempt++) begin
         register_read(ADDR_STATUS, status);
         register_read(ADDR_BRICKS, bricks);
-        matched = bricks == bricks_done && status == {22'd0, sticky_order, sticky_framing, 8'd0};
+        matched = bricks == bricks_done && status == {22'd0, sticky_order, sticky_framing, 6'd0, hold_setting, 1'b0};
       end
       register_read(ADDR_BRICK_CYCLES, brick_cycles);
       if (!matched) begin
         fail($sformatf("%s: STATUS %08h BRICKS %0d, expected STATUS %08h BRICKS %0d", settle_where, status, bricks,
-                       {22'd0, sticky_order, sticky_framing, 8'd0}, bricks_done));
+                       {22'd0, sticky_order, sticky_framing, 6'd0, hold_setting, 1'b0}, bricks_done));
       end
       if (brick_cycles != last_brick_cycles) begin
         fail($sformatf("%s: BRICK_CYCLES %0d, the bench measured %0d", settle_where, brick_cycles,
@@ -859,6 +879,7 @@
       presetn_asserted_at = $realtime;
       ctrl_expected = CTRL_RESET;
       order_setting = 1'b0;
+      hold_setting = 1'b0;
       view_expected = VIEW_RESET;
       sticky_framing = 1'b0;
       sticky_order = 1'b0;
@@ -2025,6 +2046,488 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // HOLD and HELD
+
+  localparam real HELD_SETTLE_NS = 200.0;
+  longint offered_cycle = 0;
+
+  // No first beat may be admitted while HOLD is 1, except once the copy of a release has arrived
+  always @(negedge clk) begin
+    if (clk_judged && rst_n && hold_setting && loader_beat == 0 && !loader_discard && s_axis_tready === 1'b1
+        && !release_pending()) begin
+      fail("s_axis_tready is 1 for a first beat while HOLD is 1");
+    end
+  end
+
+  // HELD must not be read while a brick is in the engine. A read soon after a first beat may still
+  // return the status copied before the release.
+  always @(posedge pclk) begin
+    if (presetn && apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == ADDR_STATUS
+        && apb_prdata[1] === 1'b1 && (loader_beat > 0 || loader_discard || expect_queue.size() > 0)
+        && $realtime - loader_first_ns > HELD_SETTLE_NS) begin
+      fail($sformatf("%s: STATUS %08h shows HELD with a brick in the engine (%0d beats loaded, %0d results to come)",
+                     stream_name, apb_prdata, loader_beat, expect_queue.size()));
+    end
+  end
+
+  // Offer beats and return at once
+  task automatic source_start(input int first, input int count);
+    source_first = first;
+    source_count = count;
+    source_request = 1'b1;
+  endtask
+
+  // Wait for the offer to be taken, for at most `limit` cycles
+  task automatic source_finish(input longint limit, input string where);
+    longint start;
+    start = cycle;
+    while (source_request) begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: %0d of %0d beats not taken after %0d cycles", where, source_count - source_accepted,
+                       source_count, limit));
+        finish_run();
+      end
+    end
+    #(clk_drive_ns);
+  endtask
+
+  // Start an offer just after the pclk edge at which a write to `address` completes
+  task automatic start_after_write(input logic [11:0] address, input int first, input int count);
+    do begin
+      @(posedge pclk);
+    end while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == address));
+    #0.05;
+    offered_cycle = cycle;
+    source_start(first, count);
+  endtask
+
+  // Stop clk low, and start it again on its own phase
+  task automatic clk_stop();
+    clk_stopped = 1'b1;
+    wait (clk == 1'b0);
+    note("clk stopped");
+  endtask
+
+  task automatic clk_start();
+    clk_stopped = 1'b0;
+    note("clk started again");
+  endtask
+
+  // Poll STATUS until HELD reads 1. By then every result must have been sent and no beat of a
+  // brick may be left.
+  task automatic wait_held(input longint limit, input string where);
+    logic [31:0] status;
+    longint      start;
+    int          reads;
+    start = cycle;
+    status = '0;
+    reads = 0;
+    while (status[1] !== 1'b1 && cycle - start <= limit) begin
+      register_read(ADDR_STATUS, status);
+      reads++;
+    end
+    if (status[1] !== 1'b1) begin
+      fail($sformatf("%s: HELD still 0 after %0d reads of STATUS in %0d cycles", where, reads, cycle - start));
+    end else begin
+      note($sformatf("%s: HELD read 1 after %0d reads, %0d cycles", where, reads, cycle - start));
+      if (status[0] !== 1'b0 || expect_queue.size() != 0 || loader_beat != 0 || loader_discard) begin
+        fail($sformatf("%s: STATUS %08h with %0d results to come, %0d beats loaded, discard %b", where, status,
+                       expect_queue.size(), loader_beat, loader_discard));
+      end
+    end
+  endtask
+
+  // HOLD written with the values in ctrl_expected, then HELD polled
+  task automatic hold_and_wait(input string where);
+    register_write(ADDR_CTRL, ctrl_expected | CTRL_HOLD);
+    wait_held(4000, where);
+  endtask
+
+  // HELD stays 1 and busy 0 while a brick is offered
+  task automatic held_steady(input int reads, input longint spacing, input string where);
+    logic [31:0] status;
+    for (int i = 0; i < reads; i++) begin
+      clk_wait(spacing);
+      register_read(ADDR_STATUS, status);
+      if (status[1:0] !== 2'b10) begin
+        fail($sformatf("%s: STATUS %08h, expected HELD and not busy", where, status));
+      end
+    end
+    if (source_request && source_accepted != 0) begin
+      fail($sformatf("%s: %0d beats of the offered brick taken while held", where, source_accepted));
+    end
+  endtask
+
+  // Back-to-back STATUS reads, none of which may show HELD
+  task automatic never_held(input int reads, input string where);
+    logic [31:0] status;
+    for (int i = 0; i < reads; i++) begin
+      register_read(ADDR_STATUS, status);
+      if (status[1] !== 1'b0) begin
+        fail($sformatf("%s: STATUS %08h shows HELD at read %0d", where, status, i));
+      end
+    end
+  endtask
+
+  // STATUS with a brick in the engine: busy and not HELD, whatever HOLD holds
+  task automatic expect_working(input string where);
+    logic [31:0] status;
+    register_read(ADDR_STATUS, status);
+    if (status[1:0] !== 2'b01) begin
+      fail($sformatf("%s: STATUS %08h with a brick in the engine, expected busy and not HELD", where, status));
+    end
+  endtask
+
+  // HOLD written with the first beat of a two-beat brick offered at every clk cycle from the
+  // setup phase to past the completion. A brick whose first beat was taken before the write
+  // completed goes on, and HELD stays 0 until it has been dropped by its second beat. A first beat
+  // not taken by then waits for the release.
+  task automatic hold_offer_sweep();
+    realtime setup_at;
+    int      last_step;
+    int      taken_early;
+    logic    early;
+    string   where;
+    clk_wait(100);
+    fork
+      register_write(ADDR_CTRL, ctrl_expected);
+      begin
+        @(posedge apb_psel);
+        setup_at = $realtime;
+      end
+    join
+    last_step = int'((u_apb.completed_at - setup_at) / clk_ns) + 4;
+    note($sformatf("hold sweep: a CTRL write completes %0.1f ns after its setup phase, offers at 0 to %0d cycles",
+                   u_apb.completed_at - setup_at, last_step));
+    taken_early = 0;
+    for (int step = 0; step <= last_step; step++) begin
+      where = $sformatf("hold sweep, first beat %0d cycles after the setup phase", step);
+      wait_input_ready(where);
+      stream_clear("order probe");
+      push_order_probe();
+      clk_align();
+      fork
+        register_write(ADDR_CTRL, ctrl_expected | CTRL_HOLD);
+        begin
+          @(posedge apb_psel);
+          #(clk_drive_ns);
+          repeat (step) @(posedge clk);
+          #(clk_drive_ns);
+          source_start(0, 1);
+        end
+      join
+      early = beats_accepted > 0;
+      if (early) begin
+        taken_early++;
+        never_held(6, where);
+        source_finish(50, where);
+        source_start(1, 1);
+        source_finish(50, where);
+      end
+      clk_wait(300);
+      wait_held(4000, where);
+      register_write(ADDR_CTRL, ctrl_expected & ~CTRL_HOLD);
+      if (!early) begin
+        source_finish(50, where);
+        source_start(1, 1);
+        source_finish(50, where);
+      end
+      settle_and_clear(where);
+    end
+    note($sformatf("hold sweep: %0d of %0d first beats taken before the write completed", taken_early,
+                   last_step + 1));
+  endtask
+
+  // A brick dropped by an order error at its second beat and discarded up to its tlast 300 beats
+  // later. HOLD written during the discard lets the discard finish and keeps the next brick out.
+  // The source pauses in the discard, past the grid clear, and HELD must stay 0 meanwhile.
+  task automatic hold_during_discard();
+    stream_clear("discarded brick");
+    stream_push(make_beat(make_point(1023, 1023, 1023), make_point(1023, 1023, 1023), 1'b0));
+    for (int k = 0; k < 300; k++) begin
+      stream_push(make_beat(make_point(k, 0, 0), make_point(k, 1, 0), k == 299));
+    end
+    push_framing_probe();
+    gap_mode = 1;
+    source_start(0, 101);
+    wait (loader_discard && beats_accepted >= 10);
+    register_write(ADDR_CTRL, ctrl_expected | CTRL_HOLD);
+    note($sformatf("discarded brick: HOLD written after %0d beats", beats_accepted));
+    if (!loader_discard) begin
+      fail("discarded brick: the HOLD write completed after the discard");
+    end
+    source_finish(5000, "discarded brick under HOLD");
+    clk_wait(600);
+    never_held(4, "source paused in a discard under HOLD");
+    source_start(101, 200);
+    source_finish(5000, "discarded brick under HOLD, after the pause");
+    gap_mode = 0;
+    source_start(301, 1);
+    clk_wait(600);
+    wait_held(4000, "after the discard under HOLD");
+    held_steady(2, 300, "probe offered after the discard");
+    register_write(ADDR_CTRL, ctrl_expected & ~CTRL_HOLD);
+    source_finish(50, "probe after the release");
+    settle_and_clear("discard under HOLD");
+  endtask
+
+  task automatic test_hold();
+    realtime released_at;
+
+    // ID of release 1.3, and HOLD and HELD while idle
+    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_CTRL, CTRL_RESET, "reset value, HOLD 0");
+    register_expect(ADDR_STATUS, 32'h0, "reset value, HELD 0");
+    register_write(ADDR_CTRL, CTRL_HOLD);
+    register_expect(ADDR_CTRL, CTRL_HOLD, "HOLD alone written");
+    wait_held(4000, "HOLD alone written while idle");
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    register_expect(ADDR_STATUS, STATUS_HELD, "ones written to STATUS while held");
+    register_write(ADDR_ID, 32'h0);
+    register_expect(ADDR_ID, ID_VALUE, "written while held");
+    register_write(ADDR_CTRL, CTRL_RESET);
+    status_settle("HOLD written 0 while idle");
+
+    // HOLD and a stale ORDER and VIEW written while idle, the brick offered as the write
+    // completes: it waits while CTRL, with HOLD kept at 1, and VIEW are written again, and HELD
+    // stays 1. The brick then runs with the values written while held.
+    stream_clear("");
+    stream_append("cfg_p1");
+    configure(case_ctrl[0], mirrored_view(0));
+    clk_wait(2000);
+    fork
+      register_write(ADDR_CTRL, case_ctrl[0] | CTRL_ORDER | CTRL_HOLD);
+      start_after_write(ADDR_CTRL, 0, stream_beat_count);
+    join
+    wait_held(4000, "cfg_p1 offered as HOLD was written");
+    held_steady(3, 400, "cfg_p1 offered while held");
+    register_write(ADDR_CTRL, case_ctrl[0] | CTRL_HOLD);
+    held_steady(2, 400, "cfg_p1 offered while held, after a CTRL write with HOLD kept");
+    register_write(ADDR_VIEW, case_view[0]);
+    held_steady(2, 400, "cfg_p1 offered while held, after a VIEW write");
+    status_settle("cfg_p1 offered while held");
+
+    // The release with the brick waiting takes it by the first clk edge after the write completes
+    register_write(ADDR_CTRL, case_ctrl[0]);
+    released_at = u_apb.completed_at;
+    source_finish(20000, "cfg_p1 after the release");
+    note($sformatf("cfg_p1: first beat taken %0.1f ns after the release completed", loader_first_ns - released_at));
+    if (loader_first_ns > released_at + clk_ns) begin
+      fail($sformatf("cfg_p1: first beat taken %0.1f ns after the release completed", loader_first_ns - released_at));
+    end
+    finish_stream("cfg_p1 held back by HOLD, then released");
+
+    // HOLD and a stale ORDER written while a brick loads: that brick is loaded, processed and sent
+    // with its own values, and the next brick waits. HELD stays 0 while the sink holds the last
+    // result beat back.
+    stream_clear("");
+    stream_append("cfg_p0");
+    stream_append("order_x");
+    configure(case_ctrl[0], case_view[0]);
+    stall_before_last = 3000;
+    fork
+      source_send(case_first[0], case_beats[0]);
+      begin
+        wait (beats_accepted >= 200);
+        register_write(ADDR_CTRL, case_ctrl[0] | CTRL_ORDER | CTRL_HOLD);
+        if (stream_completed != 0 || loader_beat == 0) begin
+          fail($sformatf("cfg_p0: HOLD write completed outside its loading (beat %0d)", loader_beat));
+        end
+        note($sformatf("cfg_p0: HOLD written at beat %0d", loader_beat));
+      end
+    join
+    source_start(case_first[1], case_beats[1]);
+    clk_wait(2000);
+    expect_working("cfg_p0 in the engine under HOLD");
+    wait (result_in_brick == BRICK_RESULTS - 1 && stall_left > 1500);
+    expect_working("cfg_p0 under HOLD, last result beat held by the sink");
+    wait_held(20000, "cfg_p0 finished under HOLD");
+    stall_before_last = 0;
+    held_steady(3, 500, "order_x offered while held");
+    status_settle("cfg_p0 sent, order_x waiting under HOLD");
+    register_write(ADDR_CTRL, case_ctrl[1]);
+    source_finish(20000, "order_x after the release");
+    finish_stream("cfg_p0 with HOLD written during loading, then order_x");
+    expect_completed(2, "HOLD written during loading");
+
+    // The release with a brick offered in the first clk edge after the write completes
+    stream_clear("");
+    stream_append("cfg_p1");
+    register_write(ADDR_CTRL, case_ctrl[0] | CTRL_ORDER);
+    hold_and_wait("before the release with a brick offered at once");
+    fork
+      register_write(ADDR_CTRL, case_ctrl[0]);
+      start_after_write(ADDR_CTRL, 0, stream_beat_count);
+    join
+    source_finish(20000, "cfg_p1 offered as the release completed");
+    note($sformatf("cfg_p1: first beat offered after the release taken at clk %0d, offered at %0d",
+                   loader_first_cycle, offered_cycle));
+    if (loader_first_cycle != offered_cycle) begin
+      fail($sformatf("cfg_p1: first beat offered after the release taken %0d cycles late",
+                     loader_first_cycle - offered_cycle));
+    end
+    finish_stream("cfg_p1 offered as the release completed");
+
+    // HOLD written while a first beat is offered, and during a dropped brick's discard
+    hold_offer_sweep();
+    hold_during_discard();
+    expect_configuration("end of the hold run");
+  endtask
+
+  task automatic test_hold_resets();
+    logic [31:0] data;
+    logic        aborted;
+    realtime     started_at;
+
+    // presetn alone while held, HOLD written again in the first cycle after it: HELD reads 1 again
+    // and the brick offered after that write waits
+    stream_clear("");
+    stream_append("cfg_p1");
+    configure(case_ctrl[0], case_view[0]);
+    hold_and_wait("before presetn");
+    clk_align();
+    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
+    register_checked(1'b1, ADDR_CTRL, case_ctrl[0] | CTRL_HOLD, 99, 1'b1, 1'b0, '0,
+                     "presetn while held, first access after it");
+    source_start(0, stream_beat_count);
+    wait_held(4000, "presetn while held, HOLD written in the first cycle after it");
+    held_steady(2, 400, "cfg_p1 offered after presetn while held");
+    expect_configuration("presetn while held, HOLD written again");
+    status_settle("presetn while held, HOLD written again");
+    register_write(ADDR_CTRL, case_ctrl[0]);
+    source_finish(20000, "cfg_p1 after the release");
+    clk_wait(2000);
+    expect_working("cfg_p1 after presetn while held");
+    finish_stream("cfg_p1 released after presetn while held");
+
+    // presetn alone while held and nothing written: HOLD is 0 again, so a brick offered in the
+    // first cycle after it is taken once the reset values have been copied
+    hold_and_wait("before presetn, nothing written after it");
+    stream_clear("framing probe");
+    push_framing_probe();
+    clk_align();
+    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
+    fork
+      source_start(0, 1);
+      read_at_once(ADDR_STATUS, 32'h0, "presetn while held");
+    join
+    never_held(6, "presetn while held, nothing written");
+    source_finish(2000, "probe after presetn while held");
+    settle_and_clear("probe after presetn while held");
+    expect_configuration("presetn while held, nothing written");
+
+    // rst_n alone while held and nothing written: HOLD is kept and copied again, so a brick
+    // offered in the first cycle after it waits, and HELD returns once the grid is clear
+    hold_and_wait("before rst_n, nothing written after it");
+    stream_clear("framing probe");
+    push_framing_probe();
+    clk_align();
+    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+    fork
+      source_start(0, 1);
+      read_at_once(ADDR_CTRL, CTRL_RESET | CTRL_HOLD, "rst_n while held");
+    join
+    clk_wait(1000);
+    wait_held(4000, "rst_n while held, nothing written");
+    held_steady(2, 300, "probe offered after rst_n while held");
+    status_settle("rst_n while held, nothing written");
+    register_write(ADDR_CTRL, CTRL_RESET);
+    source_finish(50, "probe after the release");
+    settle_and_clear("probe after rst_n while held");
+
+    // rst_n alone while held, CTRL written in the first cycle after it with HOLD and new values:
+    // the brick waits, and runs with those values after the release
+    stream_clear("");
+    stream_append("order_z");
+    hold_and_wait("before rst_n, CTRL written after it");
+    clk_align();
+    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+    register_checked(1'b1, ADDR_CTRL, case_ctrl[0] | CTRL_HOLD, 99, 1'b1, 1'b0, '0,
+                     "rst_n while held, first access after it");
+    source_start(0, stream_beat_count);
+    clk_wait(1000);
+    wait_held(4000, "rst_n while held, HOLD and ORDER written in the first cycle after it");
+    held_steady(2, 400, "order_z offered after rst_n while held");
+    status_settle("rst_n while held, HOLD and ORDER written");
+    register_write(ADDR_CTRL, case_ctrl[0]);
+    source_finish(20000, "order_z after the release");
+    clk_wait(2000);
+    expect_working("order_z after rst_n while held");
+    finish_stream("order_z released after rst_n while held");
+    expect_completed(1, "order_z after rst_n while held");
+
+    // rst_n alone while held, HOLD written 0 in the first cycle after it and a brick offered as
+    // that write completes: HELD must not stay 1 while the brick is in the engine
+    stream_clear("");
+    stream_append("cfg_p1");
+    register_write(ADDR_CTRL, case_ctrl[0]);
+    hold_and_wait("before rst_n, HOLD written 0 after it");
+    clk_align();
+    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+    fork
+      register_checked(1'b1, ADDR_CTRL, case_ctrl[0], 99, 1'b1, 1'b0, '0, "rst_n while held, HOLD written 0 at once");
+      start_after_write(ADDR_CTRL, 0, stream_beat_count);
+    join
+    source_finish(20000, "cfg_p1 after rst_n and a release at once");
+    clk_wait(1500);
+    expect_working("cfg_p1 after rst_n while held and a release at once");
+    finish_stream("cfg_p1 after rst_n while held and a release at once");
+
+    // CTRL written while held with clk stopped: the write completes only after clk starts again,
+    // and the brick offered as it completes runs with the values written
+    stream_clear("");
+    stream_append("order_z");
+    register_write(ADDR_CTRL, case_ctrl[0] & ~CTRL_ORDER);
+    hold_and_wait("before clk stops");
+    clk_stop();
+    register_expect(ADDR_STATUS, STATUS_HELD, "clk stopped while held");
+    fork
+      register_write(ADDR_CTRL, case_ctrl[0]);
+      start_after_write(ADDR_CTRL, 0, stream_beat_count);
+      begin
+        repeat (40) @(posedge pclk);
+        #(PCLK_NS / 3.0);
+        started_at = $realtime;
+        clk_start();
+      end
+    join
+    note($sformatf("order_z: CTRL write with clk stopped completed %0.1f ns after clk started",
+                   u_apb.completed_at - started_at));
+    if (u_apb.completed_at < started_at) begin
+      fail($sformatf("CTRL write completed at %0.1f ns with clk stopped until %0.1f ns", u_apb.completed_at,
+                     started_at));
+    end
+    source_finish(20000, "order_z after the write with clk stopped");
+    finish_stream("order_z with CTRL written while clk was stopped");
+    expect_completed(1, "order_z with CTRL written while clk was stopped");
+
+    // rst_n asserted while held with clk stopped: CTRL and VIEW writes complete at once, and the
+    // values are copied once clk runs and rst_n ends
+    stream_clear("");
+    stream_append("cfg_p1");
+    configure(case_ctrl[0] | CTRL_ORDER, mirrored_view(0));
+    hold_and_wait("before clk stops and rst_n");
+    clk_stop();
+    assert_resets(1'b1, 1'b0);
+    note("rst_n asserted with clk stopped");
+    repeat (3) @(posedge pclk);
+    register_expect(ADDR_STATUS, STATUS_HELD, "rst_n asserted while held with clk stopped");
+    register_access(1'b1, ADDR_CTRL, case_ctrl[0], 0, 1'b0, data, aborted);
+    register_access(1'b1, ADDR_VIEW, case_view[0], 0, 1'b0, data, aborted);
+    repeat (2) @(posedge pclk);
+    clk_start();
+    #(RESET_MIN_NS);
+    release_resets(1'b1, 1'b0);
+    source_abort = 1'b0;
+    source_start(0, stream_beat_count);
+    source_finish(20000, "cfg_p1 after rst_n with clk stopped");
+    finish_stream("cfg_p1 with CTRL and VIEW written during rst_n with clk stopped");
+    expect_completed(1, "cfg_p1 with CTRL and VIEW written during rst_n with clk stopped");
+    expect_configuration("end of the hold_resets run");
+  endtask
+
   task automatic test_xcheck();
     logic [31:0] data;
     clk_wait(1000);
@@ -2070,6 +2573,8 @@
       "sweep": cycle_limit = 250000;
       "order": cycle_limit = 200000;
       "order_resets": cycle_limit = 100000;
+      "hold": cycle_limit = 400000;
+      "hold_resets": cycle_limit = 400000;
       default: cycle_limit = 100000;
     endcase
     power_on_reset((test_name == "sweep" || test_name == "xcheck") ? RESET_MIN_NS : 100.0);
@@ -2086,6 +2591,8 @@
       "order": test_order();
       "order_resets": test_order_resets();
       "scatter": test_scatter();
+      "hold": test_hold();
+      "hold_resets": test_hold_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
