Release 1.4 testbench: ID 0x5053_0104, several tests in one run, per-brick accounting in every run and the dropped_bricks run
diff -ruN a/tb/wadmal_pse_tb.sv b/tb/wadmal_pse_tb.sv
--- a/tb/wadmal_pse_tb.sv	2026-12-24 19:24:42.156198127 +0000
+++ b/tb/wadmal_pse_tb.sv	2026-12-24 21:02:26.152836531 +0000
@@ -21,7 +21,6 @@
   localparam logic [11:0] ADDR_BRICK_CYCLES = 12'h010;
   localparam logic [11:0] ADDR_VIEW = 12'h014;
 
-  localparam logic [31:0] ID_VALUE = 32'h5053_0103;
   localparam logic [31:0] CTRL_RESET = 32'h0000_600A;
   localparam logic [31:0] CTRL_ORDER = 32'h0001_0000;
   localparam logic [31:0] CTRL_HOLD = 32'h0002_0000;
@@ -32,6 +31,9 @@
 
   // Run settings
   string   test_name = "";
+  logic [31:0] id_expected = 32'h5053_0104;
+  logic    hold_absent = 1'b0;
+  logic    survey = 1'b0;
   int      seed = 1;
   real     clk_ns = 0.938;
   real     clk_drive_ns = 0.188;
@@ -175,6 +177,7 @@
 
   task automatic finish_run();
     int total;
+    ledger_close_check();
     total = errors + apb_errors + monitor_errors;
     $display("run %s: %0d clk cycles, %0d pclk cycles, %0.1f ns simulated",
              test_name, cycle, pcycle, $realtime);
@@ -420,6 +423,7 @@
     if (loader_discard) begin
       if (last) begin
         loader_discard = 1'b0;
+        brick_drop_ended();
       end
       return;
     end
@@ -427,6 +431,7 @@
       loader_first_cycle = cycle;
       loader_first_ns = $realtime;
       loader_order = order_setting;
+      brick_open();
 
       // Under HOLD only the copy of a release can admit a first beat, and it arrives before the
       // release completes, so the brick takes the values of that write
@@ -441,7 +446,13 @@
     order_error = (loader_beat > 0 && code_a < loader_previous) || code_b < code_a;
     framing_error = !order_error && ((last && loader_beat < BRICK_BEATS - 1)
                                      || (!last && loader_beat == BRICK_BEATS - 1));
+    brick_point(data[29:0]);
+    brick_point(data[61:32]);
     if (order_error || framing_error) begin
+      brick_dropped(order_error);
+      if (last) begin
+        brick_drop_ended();
+      end
       if (order_error) begin
         stream_order_seen++;
         sticky_order = 1'b1;
@@ -468,6 +479,7 @@
         end
       end
       start_cycles.push_back(loader_first_cycle);
+      brick_loaded();
       completed_first_cycles.push_back(loader_first_cycle);
       completed_first_ns.push_back(loader_first_ns);
       note($sformatf("%s: brick %0d loaded, first beat at clk %0d", stream_name, stream_completed,
@@ -493,6 +505,7 @@
       return;
     end
     expected = expect_queue.pop_front();
+    brick_result(expected[32]);
     stream_results_seen++;
     if (got[32:0] !== expected[32:0]) begin
       result_mismatches++;
@@ -704,6 +717,8 @@
     endcase
   endfunction
 
+  semaphore register_lock = new(1);
+
   // One access with the completion rules of the register map. A single process serves every
   // access, which keeps the compiled bench small.
   logic        register_request = 1'b0;
@@ -731,6 +746,9 @@
       wait (!u_apb.request);
       register_read_data = u_apb.response_data;
       register_aborted = u_apb.response_aborted;
+      if (!register_aborted && !register_is_write && register_address == ADDR_STATUS) begin
+        status_bits_accounted(register_read_data);
+      end
       waits = u_apb.response_waits;
       if (register_aborted && register_abort_fails) begin
         fail($sformatf("%s: %s of %s was cut by presetn", register_where, access_name(register_is_write),
@@ -761,6 +779,7 @@
             ADDR_STATUS: begin
               if (register_write_data[8]) sticky_framing = 1'b0;
               if (register_write_data[9]) sticky_order = 1'b0;
+              status_bits_accounted(register_write_data);
             end
             default: ;
           endcase
@@ -773,6 +792,7 @@
   task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                  input int max_waits, input logic start_now, output logic [31:0] read_data,
                                  output logic aborted);
+    register_lock.get(1);
     register_is_write = write;
     register_address = address;
     register_write_data = write_data;
@@ -784,12 +804,14 @@
     wait (!register_request);
     read_data = register_read_data;
     aborted = register_aborted;
+    register_lock.put(1);
   endtask
 
   // An access that fails the run if presetn cuts it, and optionally checks the data read
   task automatic register_checked(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                   input int max_waits, input logic start_now, input logic check,
                                   input logic [31:0] expected, input string where);
+    register_lock.get(1);
     register_is_write = write;
     register_address = address;
     register_write_data = write_data;
@@ -801,6 +823,7 @@
     register_abort_fails = 1'b1;
     register_request = 1'b1;
     wait (!register_request);
+    register_lock.put(1);
   endtask
 
   task automatic register_read(input logic [11:0] address, output logic [31:0] data);
@@ -866,6 +889,315 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Brick accounting
+
+  // Every accepted first beat ends in its own error bit, in 1,024 results within the brick's cycle
+  // bound, or in an rst_n assertion. The bound takes the budget of a surface brick in the
+  // specification (load 900, search 20,000, 3,212 cycles a pass, walk 5,000, margin 14,100) and
+  // gives the search 20,000 cycles for every 11,340 bucket reads and point-store words, the
+  // probes of a 420-cell surface brick. A brick reads 27 x (D + 1) buckets a cell and, for each
+  // point, the words of the occupied cells around it. The first result must arrive within the
+  // bound less the walk. Cycles in which the source offers no beat of a brick still loading, or
+  // the sink holds back a result beat, do not count.
+  localparam longint LOAD_BUDGET = 900;
+  localparam longint SEARCH_BUDGET = 20000;
+  localparam longint WALK_BUDGET = 5000;
+  localparam longint MARGIN_BUDGET = 14100;
+  localparam longint SURFACE_READS = 11340;
+
+  typedef struct {
+    longint first_cycle;
+    longint counted;
+    longint bound;
+    int     results;
+  } brick_record_t;
+
+  logic          brick_loading = 1'b0;
+  brick_record_t loading_record;
+  brick_record_t waiting_records [$];
+  int            loading_passes = 1;
+  int            bucket_fill [256];
+  logic [26:0]   previous_key = '0;
+  logic          key_seen = 1'b0;
+  int            brick_cells = 0;
+  int            brick_displacement = 0;
+  logic          brick_lost = 1'b0;
+  logic          brick_lost_request = 1'b0;
+  longint        drop_ended_cycle = 0;
+  logic          drop_unread [2] = '{1'b0, 1'b0};
+  logic          drop_excused [2] = '{1'b0, 1'b0};
+  int            account_kinds [$];
+
+  function automatic longint brick_bound(input int cells, input int displacement, input longint words,
+                                         input int passes);
+    longint reads;
+    longint blocks;
+    reads = 27 * longint'(cells) * longint'(displacement + 1) + words;
+    blocks = (reads + SURFACE_READS - 1) / SURFACE_READS;
+    if (blocks < 1) begin
+      blocks = 1;
+    end
+    return LOAD_BUDGET + SEARCH_BUDGET * blocks + longint'(passes) * PASS_CYCLES + WALK_BUDGET + MARGIN_BUDGET;
+  endfunction
+
+  // Point-store words that the queries of the brick read: for each point, the words of every
+  // occupied cell around its own
+  int cell_points [logic [26:0]];
+
+  function automatic longint brick_words();
+    longint words;
+    longint around;
+    int     x;
+    int     y;
+    int     z;
+    logic [26:0] neighbor;
+    words = 0;
+    foreach (cell_points[key]) begin
+      around = 0;
+      for (int dz = -1; dz <= 1; dz++) begin
+        for (int dy = -1; dy <= 1; dy++) begin
+          for (int dx = -1; dx <= 1; dx++) begin
+            x = int'(key[8:0]) + dx;
+            y = int'(key[17:9]) + dy;
+            z = int'(key[26:18]) + dz;
+            if (x >= 0 && x < 512 && y >= 0 && y < 512 && z >= 0 && z < 512) begin
+              neighbor = {z[8:0], y[8:0], x[8:0]};
+              if (cell_points.exists(neighbor)) begin
+                around += (cell_points[neighbor] + 3) / 4 + 1;
+              end
+            end
+          end
+        end
+      end
+      words += around * cell_points[key];
+    end
+    return words;
+  endfunction
+
+  // Passes of a brick: the larger of CTRL and a CTRL write in progress, since the copy of the
+  // write may arrive before the first beat. Zero passes run as one.
+  function automatic int brick_passes();
+    int passes;
+    passes = ctrl_expected[3:0];
+    if (apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL && int'(apb_pwdata[3:0]) > passes) begin
+      passes = apb_pwdata[3:0];
+    end
+    return passes == 0 ? 1 : passes;
+  endfunction
+
+  // Hash bucket of a cell key, as the specification's hash grid gives it
+  function automatic logic [7:0] cell_bucket(input logic [26:0] key);
+    logic [8:0] kx;
+    logic [8:0] ky;
+    logic [8:0] kz;
+    kx = key[8:0];
+    ky = key[17:9];
+    kz = key[26:18];
+    return kx[7:0] ^ {ky[4:0], ky[7:5]} ^ {kz[1:0], kz[7:2]} ^ {kx[8], ky[8], kz[8], 5'b0};
+  endfunction
+
+  function automatic void brick_open();
+    loading_record.first_cycle = cycle;
+    loading_record.counted = 0;
+    loading_record.results = 0;
+    loading_passes = brick_passes();
+    loading_record.bound = brick_bound(0, 0, 0, loading_passes);
+    cell_points.delete();
+    brick_loading = 1'b1;
+    foreach (bucket_fill[i]) begin
+      bucket_fill[i] = 0;
+    end
+    key_seen = 1'b0;
+    brick_cells = 0;
+    brick_displacement = 0;
+  endfunction
+
+  // Insert each run of points of one cell as the loader does, for the cell count and D
+  function automatic void brick_point(input logic [29:0] point);
+    logic [26:0] key;
+    int          home;
+    key = {point[29:21], point[19:11], point[9:1]};
+    if (cell_points.exists(key)) begin
+      cell_points[key]++;
+    end else begin
+      cell_points[key] = 1;
+    end
+    if (key_seen && key == previous_key) begin
+      return;
+    end
+    key_seen = 1'b1;
+    previous_key = key;
+    brick_cells++;
+    home = cell_bucket(key);
+    for (int step = 0; step < 256; step++) begin
+      if (bucket_fill[(home + step) % 256] < 4) begin
+        bucket_fill[(home + step) % 256]++;
+        if (step > brick_displacement) begin
+          brick_displacement = step;
+        end
+        break;
+      end
+    end
+    loading_record.bound = brick_bound(brick_cells, brick_displacement, 0, loading_passes);
+  endfunction
+
+  // A dropped brick must find its error bit clear, or the bit could not show this drop. Results
+  // alone or error bits alone would not account for every brick: rst_n loses a brick without an
+  // error bit, presetn clears the bits, and the sticky bit of a one-beat brick would cover a
+  // brick lost behind it.
+  function automatic void brick_dropped(input logic order_error);
+    int kind;
+    kind = order_error ? 1 : 0;
+    brick_loading = 1'b0;
+    if ((order_error ? sticky_order : sticky_framing) && !drop_excused[kind]) begin
+      fail($sformatf("%s: brick dropped by %s error while STATUS still holds an earlier drop's bit, so its own bit cannot be seen",
+                     stream_name, order_error ? "an order" : "a framing"));
+    end
+    drop_unread[kind] = 1'b1;
+    drop_excused[kind] = 1'b0;
+    if (stream_counts_known && stream_framing_expected + stream_order_expected > 1) begin
+      account_kinds.push_back(kind);
+    end
+  endfunction
+
+  function automatic void brick_drop_ended();
+    drop_ended_cycle = cycle;
+  endfunction
+
+  function automatic void brick_loaded();
+    longint words;
+    if (brick_loading) begin
+      words = brick_words();
+      loading_record.bound = brick_bound(brick_cells, brick_displacement, words, loading_passes);
+      note($sformatf("%s: brick of %0d cells, D %0d, %0d point-store words, %0d passes, bound %0d cycles", stream_name,
+                     brick_cells, brick_displacement, words, loading_passes, loading_record.bound));
+      waiting_records.push_back(loading_record);
+    end
+    brick_loading = 1'b0;
+  endfunction
+
+  function automatic void brick_result(input logic last);
+    if (waiting_records.size() == 0) begin
+      return;
+    end
+    waiting_records[0].results++;
+    if (last) begin
+      void'(waiting_records.pop_front());
+    end
+  endfunction
+
+  function automatic void status_bits_accounted(input logic [31:0] status);
+    if (status[8]) begin
+      drop_unread[0] = 1'b0;
+    end
+    if (status[9]) begin
+      drop_unread[1] = 1'b0;
+    end
+  endfunction
+
+  // Fail at once when a brick overruns its bound; a survey run asserts rst_n and goes on
+  task automatic brick_overdue(input string message);
+    fail(message);
+    if (survey) begin
+      brick_lost_request = 1'b1;
+    end else begin
+      finish_run();
+    end
+  endtask
+
+  always @(posedge clk) begin
+    if (clk_judged && rst_n && !brick_lost_request) begin
+      if (brick_loading && s_axis_tvalid) begin
+        loading_record.counted++;
+        if (loading_record.counted > loading_record.bound) begin
+          brick_overdue($sformatf("%s: brick whose first beat was taken at clk %0d still loading after %0d counted cycles, bound %0d",
+                                  stream_name, loading_record.first_cycle, loading_record.counted, loading_record.bound));
+        end
+      end
+      if (waiting_records.size() > 0 && !(m_axis_tvalid && !m_axis_tready)) begin
+        waiting_records[0].counted++;
+        if (waiting_records[0].results == 0 && waiting_records[0].counted > waiting_records[0].bound - WALK_BUDGET) begin
+          brick_overdue($sformatf("%s: no first result of the brick whose first beat was taken at clk %0d within %0d counted cycles (bound %0d less the walk's %0d)",
+                                  stream_name, waiting_records[0].first_cycle, waiting_records[0].counted,
+                                  waiting_records[0].bound, WALK_BUDGET));
+        end else if (waiting_records[0].counted > waiting_records[0].bound) begin
+          brick_overdue($sformatf("%s: %0d of %0d results of the brick whose first beat was taken at clk %0d within its bound of %0d cycles",
+                                  stream_name, waiting_records[0].results, BRICK_RESULTS,
+                                  waiting_records[0].first_cycle, waiting_records[0].bound));
+        end
+      end
+    end
+  end
+
+  // rst_n ends every brick and may lose an error event on its way; presetn clears STATUS
+  always @(negedge rst_n) begin
+    brick_loading = 1'b0;
+    waiting_records.delete();
+    drop_unread[0] = 1'b0;
+    drop_unread[1] = 1'b0;
+    drop_excused[0] = 1'b1;
+    drop_excused[1] = 1'b1;
+  end
+
+  always @(negedge presetn) begin
+    drop_unread[0] = 1'b0;
+    drop_unread[1] = 1'b0;
+  end
+
+  initial begin
+    forever begin
+      wait (brick_lost_request);
+      note("survey: rst_n asserted to recover from the lost brick");
+      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+      brick_lost = 1'b1;
+      brick_lost_request = 1'b0;
+    end
+  end
+
+  // A case stream with several drops: read STATUS until this drop's bit shows, then clear it,
+  // so that the next drop of the stream sets it again
+  initial begin
+    logic [31:0] status;
+    int          kind;
+    logic        seen;
+    forever begin
+      wait (account_kinds.size() > 0);
+      kind = account_kinds.pop_front();
+      seen = 1'b0;
+      for (int attempt = 0; attempt < 40 && !seen; attempt++) begin
+        register_read(ADDR_STATUS, status);
+        seen = status[8 + kind];
+      end
+      if (!seen) begin
+        fail($sformatf("%s: STATUS %08h, the %s bit of a dropped brick never set", stream_name, status,
+                       kind ? "order" : "framing"));
+      end else if (status[9 - kind] !== (kind ? sticky_framing : sticky_order)) begin
+        fail($sformatf("%s: STATUS %08h after a dropped brick, more than its own %s bit", stream_name, status,
+                       kind ? "order" : "framing"));
+      end
+      register_write(ADDR_STATUS, kind ? 32'h0000_0200 : 32'h0000_0100);
+      note($sformatf("%s: STATUS %08h read and the %s bit cleared after a dropped brick", stream_name, status,
+                     kind ? "order" : "framing"));
+    end
+  end
+
+  // At the end of a run no brick may be open and every drop's bit must have been read
+  function automatic void ledger_close_check();
+    if (brick_loading && loader_beat > 0) begin
+      fail($sformatf("brick whose first beat was taken at clk %0d neither loaded nor dropped", loading_record.first_cycle));
+    end
+    if (waiting_records.size() > 0) begin
+      fail($sformatf("brick whose first beat was taken at clk %0d has %0d of %0d results at the end of the run",
+                     waiting_records[0].first_cycle, waiting_records[0].results, BRICK_RESULTS));
+    end
+    for (int kind = 0; kind < 2; kind++) begin
+      if (drop_unread[kind]) begin
+        fail($sformatf("the %s bit of a dropped brick was never read in STATUS", kind ? "order" : "framing"));
+      end
+    end
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Resets
 
   task automatic assert_resets(input logic clk_reset, input logic apb_reset);
@@ -939,7 +1271,7 @@
   endtask
 
   task automatic wait_results();
-    while (stream_results_seen < stream_result_count || stream_completed < stream_bricks_expected) begin
+    while ((stream_results_seen < stream_result_count || stream_completed < stream_bricks_expected) && !brick_lost) begin
       @(posedge clk);
     end
     #(clk_drive_ns);
@@ -1581,7 +1913,7 @@
     logic [11:0] offsets [$];
 
     // Reset values, reads back to back
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_ID, id_expected, "reset value");
     register_expect(ADDR_CTRL, CTRL_RESET, "reset value");
     register_expect(ADDR_STATUS, 32'h0, "reset value");
     register_expect(ADDR_BRICKS, 32'h0, "reset value");
@@ -1593,7 +1925,7 @@
     register_write(ADDR_BRICKS, 32'hFFFF_FFFF);
     register_write(ADDR_BRICK_CYCLES, 32'hFFFF_FFFF);
     register_write(ADDR_STATUS, 32'hFFFF_FFFF);
-    register_expect(ADDR_ID, ID_VALUE, "after a write");
+    register_expect(ADDR_ID, id_expected, "after a write");
     register_expect(ADDR_BRICKS, 32'h0, "after a write");
     register_expect(ADDR_BRICK_CYCLES, 32'h0, "after a write");
     register_expect(ADDR_STATUS, 32'h0, "after a write of ones");
@@ -1666,7 +1998,7 @@
     clk_align();
     reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
     read_at_once(ADDR_CTRL, CTRL_RESET, "presetn while idle");
-    register_expect(ADDR_ID, ID_VALUE, "after presetn");
+    register_expect(ADDR_ID, id_expected, "after presetn");
     register_expect(ADDR_STATUS, 32'h0, "after presetn");
     expect_configuration("after presetn");
     status_settle("after presetn while idle");
@@ -1894,7 +2226,7 @@
   task automatic test_order();
 
     // Reset values and ORDER read back
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_ID, id_expected, "reset value");
     register_expect(ADDR_CTRL, CTRL_RESET, "reset value, ORDER 0");
     register_write(ADDR_CTRL, CTRL_ORDER);
     register_expect(ADDR_CTRL, CTRL_ORDER, "ORDER alone written");
@@ -2277,7 +2609,7 @@
     realtime released_at;
 
     // ID of release 1.3, and HOLD and HELD while idle
-    register_expect(ADDR_ID, ID_VALUE, "reset value");
+    register_expect(ADDR_ID, id_expected, "reset value");
     register_expect(ADDR_CTRL, CTRL_RESET, "reset value, HOLD 0");
     register_expect(ADDR_STATUS, 32'h0, "reset value, HELD 0");
     register_write(ADDR_CTRL, CTRL_HOLD);
@@ -2286,7 +2618,7 @@
     register_write(ADDR_STATUS, 32'hFFFF_FFFF);
     register_expect(ADDR_STATUS, STATUS_HELD, "ones written to STATUS while held");
     register_write(ADDR_ID, 32'h0);
-    register_expect(ADDR_ID, ID_VALUE, "written while held");
+    register_expect(ADDR_ID, id_expected, "written while held");
     register_write(ADDR_CTRL, CTRL_RESET);
     status_settle("HOLD written 0 while idle");
 
@@ -2534,6 +2866,7 @@
     stream_clear("");
     push_framing_probe();
     stream_append("cfg_p1");
+    stream_framing_expected++;
     configure(case_ctrl[0], case_view[0]);
     note("one-beat brick and cfg_p1 offered back to back");
     source_send(0, stream_beat_count);
@@ -2542,10 +2875,246 @@
     settle_and_clear("one-beat brick, then cfg_p1");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Dropped bricks, each followed by a good brick
+
+  logic [67:0] good_beats [BRICK_BEATS];
+  logic        open_watch = 1'b0;
+  int          open_after = 0;
+  int          open_edges [$];
+  string       drop_lines [$];
+  int          drop_lost = 0;
+
+  // Edges after the dropped brick's last beat at which the input would take a first beat
+  always @(negedge clk) begin
+    if (open_watch && rst_n && beats_accepted == open_after && cycle > drop_ended_cycle
+        && s_axis_tready === 1'b1 && open_edges.size() < 2000) begin
+      open_edges.push_back(int'(cycle - drop_ended_cycle));
+    end
+  end
+
+  // The open edges as ranges, for example "2, 301-"
+  function automatic string open_text();
+    string text;
+    int    first;
+    text = "";
+    if (open_edges.size() == 0) begin
+      return "never";
+    end
+    first = open_edges[0];
+    for (int i = 1; i <= open_edges.size(); i++) begin
+      if (i == open_edges.size() || open_edges[i] != open_edges[i - 1] + 1) begin
+        if (text != "") text = {text, ", "};
+        if (open_edges[i - 1] == first) text = {text, $sformatf("%0d", first)};
+        else text = {text, $sformatf("%0d-%0d", first, open_edges[i - 1])};
+        if (i < open_edges.size()) first = open_edges[i];
+      end
+    end
+    return text;
+  endfunction
+
+  // Edge at which the input opened for good: the start of its last open stretch
+  function automatic int reopen_edge();
+    int edge_number;
+    edge_number = open_edges.size() > 0 ? open_edges[open_edges.size() - 1] : 0;
+    for (int i = open_edges.size() - 1; i > 0 && open_edges[i - 1] == open_edges[i] - 1; i--) begin
+      edge_number = open_edges[i - 1];
+    end
+    return edge_number;
+  endfunction
+
+  function automatic string padded(input string text, input int width);
+    string result;
+    result = text;
+    while (result.len() < width) begin
+      result = {result, " "};
+    end
+    return result;
+  endfunction
+
+  function automatic logic [67:0] good_beat(input int index, input logic last);
+    logic [67:0] beat;
+    beat = good_beats[index];
+    beat[64] = last;
+    return beat;
+  endfunction
+
+  // Push one dropped brick, made from the good brick's beats where it can be; returns the error
+  // that drops it (0 framing, 1 order)
+  task automatic push_dropped(input string shape, output int kind);
+    kind = 0;
+    case (shape)
+      "one beat, framing": stream_push(good_beat(0, 1'b1));
+      "one beat, order": begin
+        push_order_probe_of(1'b1);
+        kind = 1;
+      end
+      "order at beat 0, 3 beats", "order at beat 0, 301 beats": begin
+        push_order_probe_of(1'b1);
+        stream_beats[stream_beat_count - 1][64] = 1'b0;
+        for (int i = 1; i < (shape == "order at beat 0, 3 beats" ? 3 : 301); i++) begin
+          stream_push(good_beat(i, shape == "order at beat 0, 3 beats" ? i == 2 : i == 300));
+        end
+        kind = 1;
+      end
+      "order at beat 1 with tlast": begin
+        push_order_probe();
+        kind = 1;
+      end
+      "short, 2 beats", "short, 200 beats": begin
+        for (int i = 0; i < (shape == "short, 2 beats" ? 2 : 200); i++) begin
+          stream_push(good_beat(i, shape == "short, 2 beats" ? i == 1 : i == 199));
+        end
+      end
+      "over-long, 513 beats", "over-long, 812 beats": begin
+        for (int i = 0; i < (shape == "over-long, 513 beats" ? 513 : 812); i++) begin
+          stream_push(good_beat(i < BRICK_BEATS ? i : BRICK_BEATS - 1,
+                                i == (shape == "over-long, 513 beats" ? 512 : 811)));
+        end
+      end
+      default: fail($sformatf("unknown dropped-brick shape %s", shape));
+    endcase
+  endtask
+
+  // A dropped brick, and then the good brick appended to the stream
+  task automatic dropped_stream(input string shape, output int drop_beats);
+    int kind;
+    stream_clear("");
+    push_dropped(shape, kind);
+    drop_beats = stream_beat_count;
+    stream_append("order_x");
+    if (kind == 1) begin
+      stream_order_expected++;
+    end else begin
+      stream_framing_expected++;
+    end
+    stream_name = {shape, ", then order_x"};
+    open_edges.delete();
+    open_after = drop_beats;
+  endtask
+
+  // Record one case: where the good brick's first beat was taken, and whether it was processed
+  task automatic dropped_record(input string shape, input string offer, input string where);
+    string line;
+    logic  lost;
+    open_watch = 1'b0;
+    lost = brick_lost;
+    brick_lost = 1'b0;
+    line = $sformatf("%s %s taken at edge %0d, input open at %s: %s", padded(shape, 27), padded(offer, 24),
+                     int'(loader_first_cycle - drop_ended_cycle), open_text(), lost ? "LOST" : "processed");
+    if (lost) begin
+      drop_lost++;
+    end
+    drop_lines.push_back(line);
+    note({"dropped bricks: ", line});
+    settle_and_clear(where);
+  endtask
+
+  // Edges after the dropped brick's last beat at which the input opens, with nothing offered
+  task automatic dropped_calibrate(input string shape, output int reopen);
+    int drop_beats;
+    int kind;
+    stream_clear(shape);
+    push_dropped(shape, kind);
+    drop_beats = stream_beat_count;
+    open_edges.delete();
+    open_after = drop_beats;
+    source_send(0, drop_beats);
+    open_watch = 1'b1;
+    clk_wait(700);
+    open_watch = 1'b0;
+    reopen = reopen_edge();
+    drop_lines.push_back($sformatf("%s %s input open at %s", padded(shape, 27), padded("nothing offered", 24),
+                                   open_text()));
+    note($sformatf("dropped bricks: %s, nothing offered: input open at edges %s after the last beat", shape,
+                   open_text()));
+    settle_and_clear({shape, ", nothing offered"});
+  endtask
+
+  // The good brick's first beat offered `offset` edges after the dropped brick's last beat
+  task automatic dropped_case(input string shape, input int offset, input string offer);
+    int drop_beats;
+    dropped_stream(shape, drop_beats);
+    source_send(0, drop_beats);
+    open_watch = 1'b1;
+    if (offset > 0) begin
+      repeat (offset) @(posedge clk);
+      #(clk_drive_ns);
+    end
+    source_send(drop_beats, stream_beat_count - drop_beats);
+    finish_stream(stream_name);
+    dropped_record(shape, offer, $sformatf("%s, %s", shape, offer));
+  endtask
+
+  // A one-beat brick and the good brick back to back, offered while held and taken at the release
+  task automatic dropped_at_release();
+    int drop_beats;
+    string shape;
+    shape = "one beat, framing";
+    dropped_stream(shape, drop_beats);
+    hold_and_wait("one-beat brick offered while held");
+    source_start(0, stream_beat_count);
+    open_watch = 1'b1;
+    clk_wait(200);
+    register_write(ADDR_CTRL, ctrl_expected & ~CTRL_HOLD);
+    source_finish(20000, "one-beat brick and order_x after the release");
+    finish_stream(stream_name);
+    dropped_record(shape, "0, at a release", "one-beat brick at a release");
+  endtask
+
+  task automatic test_dropped_bricks();
+    string shapes [$];
+    int    reopen [string];
+    int    edge_number;
+    register_expect(ADDR_ID, id_expected, "reset value");
+
+    // The good brick, one pass
+    stream_clear("");
+    stream_append("order_x");
+    for (int i = 0; i < BRICK_BEATS; i++) begin
+      good_beats[i] = stream_beats[i];
+    end
+    configure(case_ctrl[0], case_view[0]);
+
+    // Where the input opens after each shape
+    shapes = '{"one beat, framing", "one beat, order", "order at beat 0, 3 beats", "order at beat 0, 301 beats",
+               "order at beat 1 with tlast", "short, 2 beats", "short, 200 beats", "over-long, 513 beats",
+               "over-long, 812 beats"};
+    foreach (shapes[i]) begin
+      dropped_calibrate(shapes[i], edge_number);
+      reopen[shapes[i]] = edge_number;
+    end
+
+    // One-beat bricks at the offsets that the input's admit term decides, 0 to 2
+    dropped_case("one beat, framing", 0, "0");
+    dropped_case("one beat, framing", 1, "1");
+    dropped_case("one beat, framing", 2, "2");
+    dropped_case("one beat, order", 0, "0");
+
+    // Longer bricks, offered at once, in the last cycle of the clear and in the first after it
+    dropped_case("order at beat 0, 301 beats", 0, "0");
+    dropped_case("order at beat 1 with tlast", reopen["order at beat 1 with tlast"], "reopen + 1");
+    dropped_case("short, 2 beats", reopen["short, 2 beats"] - 2, "reopen - 1");
+    dropped_case("over-long, 812 beats", 0, "0");
+
+    // HOLD released as the one-beat brick is offered
+    if (hold_absent) begin
+      note("dropped bricks: the HOLD case is skipped, since this release has no HOLD");
+    end else begin
+      dropped_at_release();
+    end
+
+    note($sformatf("dropped bricks: %0d lines, %0d good bricks lost; edges count from the dropped brick's last beat",
+                   drop_lines.size(), drop_lost));
+    foreach (drop_lines[i]) begin
+      $display("DROPPED %s", drop_lines[i]);
+    end
+  endtask
+
   task automatic test_xcheck();
     logic [31:0] data;
     clk_wait(1000);
-    register_expect(ADDR_ID, ID_VALUE, "xcheck");
+    register_expect(ADDR_ID, id_expected, "xcheck");
     register_expect(ADDR_CTRL, CTRL_RESET, "xcheck");
     register_expect(ADDR_STATUS, 32'h0, "xcheck");
     register_expect(ADDR_BRICKS, 32'h0, "xcheck");
@@ -2563,36 +3132,62 @@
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
@@ -2608,8 +3203,57 @@
       "hold": test_hold();
       "hold_resets": test_hold_resets();
       "one_beat_brick": test_one_beat_brick();
-      default: fail($sformatf("unknown test %s", test_name));
+      "dropped_bricks": test_dropped_bricks();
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
+    hold_absent = $test$plusargs("hold_absent");
+    survey = $test$plusargs("survey");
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
 
