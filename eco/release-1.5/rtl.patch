Release 1.5's RTL against release 1.4's: the clock gates of the gated clock distribution.
make r14-src takes it back from rtl/ to build release 1.4's sources.

diff -ruN a/rtl/engine_control.sv b/rtl/engine_control.sv
--- a/rtl/engine_control.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/engine_control.sv	2026-12-25 04:29:40.410367275 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        clk_root,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Wake sources
   input  logic        input_active,
@@ -84,14 +85,43 @@
   logic [31:0] cycle_count;
   logic        engine_active;
   logic        wake;
+  logic        phase_event;
+  logic        sequence_event;
+  logic        clk_sequence;
+  logic        clk_config;
+  logic        clk_brick_cycles;
 
   // Follow a hash grid clear of the loader until clear_busy has risen and fallen
   assign clear_done = clear_wait & clear_seen & ~clear_busy;
   assign error_event = framing_error_event | order_error_event;
   assign brick_complete = (phase == PHASE_WALK) & walk_finished & results_finished;
 
+  // Find the edges on which a register of the sequencer changes: a pulse that ends, a step of
+  // clear_seen (which also covers clear_done), or an event of the current phase
+  always_comb begin
+    case (phase)
+      PHASE_IDLE: phase_event = first_beat_accepted;
+      PHASE_LOAD: phase_event = error_event | brick_loaded;
+      PHASE_SEARCH: phase_event = search_done | (search_finished & normal_idle);
+      PHASE_REFINE: phase_event = refine_done | (refine_finished & ~clear_wait);
+      PHASE_WALK: phase_event = walk_done | last_result_accepted | brick_complete;
+      PHASE_CLEAR, PHASE_DROP: phase_event = 1'b0;
+      default: phase_event = 1'b1;
+    endcase
+    sequence_event = ~rst_n | phase_event | (clear_busy ^ clear_seen) | clear_start | search_start | refine_start
+                     | walk_start | status_event;
+  end
+
+  // Clock the sequencer only on those edges, so that the root clock drives no register directly
+  clock_gate u_sequence_gate (
+    .clk     (clk_root),
+    .enable  (sequence_event),
+    .scan_en (scan_en),
+    .gclk    (clk_sequence)
+  );
+
   // Step through the phases of a brick
-  always_ff @(posedge clk_root) begin
+  always_ff @(posedge clk_sequence) begin
     if (!rst_n) begin
       phase <= PHASE_CLEAR;
       clear_start <= 1'b1;
@@ -204,7 +234,14 @@
   end
 
   // Latch the working configuration with the first beat
-  always_ff @(posedge clk_root) begin
+  clock_gate u_config_gate (
+    .clk     (clk_root),
+    .enable  (~rst_n | brick_start),
+    .scan_en (scan_en),
+    .gclk    (clk_config)
+  );
+
+  always_ff @(posedge clk_config) begin
     if (!rst_n) begin
       passes <= 4'd10;
       weight <= 8'h60;
@@ -228,6 +265,7 @@
   split_counter u_cycle_counter (
     .clk       (clk_root),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .restart   (brick_start),
     .increment (count_enable),
     .count     (cycle_count)
@@ -236,12 +274,21 @@
   split_counter u_brick_counter (
     .clk       (clk_root),
     .rst_n     (rst_n),
+    .scan_en   (scan_en),
     .restart   (1'b0),
     .increment (brick_complete),
     .count     (bricks)
   );
 
-  always_ff @(posedge clk_root) begin
+  // Take the cycle count of each finished brick
+  clock_gate u_brick_cycles_gate (
+    .clk     (clk_root),
+    .enable  (~rst_n | brick_complete),
+    .scan_en (scan_en),
+    .gclk    (clk_brick_cycles)
+  );
+
+  always_ff @(posedge clk_brick_cycles) begin
     if (!rst_n) begin
       brick_cycles <= 32'd0;
     end else if (brick_complete) begin
diff -ruN a/rtl/result_output_port.sv b/rtl/result_output_port.sv
--- a/rtl/result_output_port.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/result_output_port.sv	2026-12-25 04:29:40.414139918 +0000
@@ -3,6 +3,7 @@
 module result_output_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // Result stream from the walk
   input  logic        res_valid,
@@ -36,6 +37,8 @@
   logic        output_valid_next;
   logic        skid_valid_next;
   logic        last_flag_next;
+  logic        clk_data;
+  logic        clk_skid;
 
   // Hold tvalid low from the assertion of reset
   assign m_axis_tvalid = output_valid & rst_n;
@@ -69,8 +72,24 @@
     end
   end
 
+  // Gate the data registers beside the port on their own enables. m_axis_tready reaches these
+  // enables in the same cycle, so they must not be registered.
+  clock_gate u_data_gate (
+    .clk     (clk),
+    .enable  (~rst_n | load_from_skid | load_from_walk),
+    .scan_en (scan_en),
+    .gclk    (clk_data)
+  );
+
+  clock_gate u_skid_gate (
+    .clk     (clk),
+    .enable  (load_skid),
+    .scan_en (scan_en),
+    .gclk    (clk_skid)
+  );
+
   // Clear the outputs at reset so they are never unknown
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_data) begin
     if (!rst_n) begin
       m_axis_tdata <= 32'd0;
       m_axis_tlast <= 1'b0;
@@ -83,7 +102,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_skid) begin
     if (load_skid) begin
       skid_data <= res_data;
       skid_last <= res_last;
diff -ruN a/rtl/split_counter.sv b/rtl/split_counter.sv
--- a/rtl/split_counter.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/split_counter.sv	2026-12-25 04:29:40.414656076 +0000
@@ -3,6 +3,7 @@
 module split_counter (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        restart,
   input  logic        increment,
   output logic [31:0] count
@@ -11,25 +12,49 @@
   logic [15:0] low;
   logic [15:0] high;
   logic        low_full;
+  logic        clk_low;
+  logic        clk_high;
+
+  // Clock each half only on an edge that loads it
+  clock_gate u_low_gate (
+    .clk     (clk),
+    .enable  (~rst_n | restart | increment),
+    .scan_en (scan_en),
+    .gclk    (clk_low)
+  );
+
+  clock_gate u_high_gate (
+    .clk     (clk),
+    .enable  (~rst_n | restart | (increment & low_full)),
+    .scan_en (scan_en),
+    .gclk    (clk_high)
+  );
 
   // Register the carry out of the low half one increment ahead, so that no
   // carry chain runs through all 32 bits in one cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_low) begin
     if (!rst_n) begin
       low <= 16'd0;
-      high <= 16'd0;
       low_full <= 1'b0;
     end else if (restart) begin
       low <= 16'd1;
-      high <= 16'd0;
       low_full <= 1'b0;
     end else if (increment) begin
       low <= low + 16'd1;
-      high <= high + {15'd0, low_full};
       low_full <= low == 16'hFFFE;
     end
   end
 
+  always_ff @(posedge clk_high) begin
+    if (!rst_n) begin
+      high <= 16'd0;
+    end else if (restart) begin
+      high <= 16'd0;
+    end else if (increment && low_full) begin
+      high <= high + 16'd1;
+    end
+  end
+
   assign count = {high, low};
 
 endmodule
diff -ruN a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/sram_256x128.sv	2026-12-25 04:29:40.414996454 +0000
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -17,10 +18,20 @@
   logic [127:0] request_wdata;
   logic macro_ce;
   logic macro_read;
+  logic clk_access;
   logic [127:0] macro_rdata;
 
+  // Clock the wrapper and its macro only in the request, access and read-data cycles. request_we
+  // adds no cycle, since it is set only with request_ce, but lets each register's hold be proved alone.
+  clock_gate u_gate (
+    .clk     (clk),
+    .enable  (~rst_n | ce | request_ce | request_we | macro_read),
+    .scan_en (scan_en),
+    .gclk    (clk_access)
+  );
+
   // Register the request
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
       request_ce <= 1'b0;
       request_we <= 1'b0;
@@ -30,13 +41,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (ce) begin
       request_addr <= addr;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (ce && we) begin
       request_wdata <= wdata;
     end
@@ -50,12 +61,12 @@
     .addr_in (request_addr),
     .we_in   (request_we),
     .wd_in   (request_wdata),
-    .clk     (clk),
+    .clk     (clk_access),
     .ce_in   (macro_ce)
   );
 
   // Mark the cycle in which the macro drives read data
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
       macro_read <= 1'b0;
     end else begin
@@ -64,7 +75,7 @@
   end
 
   // Capture read data, which is unknown in every other cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (macro_read) begin
       rdata <= macro_rdata;
     end
diff -ruN a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- a/rtl/sram_256x256.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/sram_256x256.sv	2026-12-25 04:29:40.415213912 +0000
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -17,10 +18,20 @@
   logic [255:0] request_wdata;
   logic macro_ce;
   logic macro_read;
+  logic clk_access;
   logic [255:0] macro_rdata;
 
+  // Clock the wrapper and its macro only in the request, access and read-data cycles. request_we
+  // adds no cycle, since it is set only with request_ce, but lets each register's hold be proved alone.
+  clock_gate u_gate (
+    .clk     (clk),
+    .enable  (~rst_n | ce | request_ce | request_we | macro_read),
+    .scan_en (scan_en),
+    .gclk    (clk_access)
+  );
+
   // Register the request
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
       request_ce <= 1'b0;
       request_we <= 1'b0;
@@ -30,13 +41,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (ce) begin
       request_addr <= addr;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (ce && we) begin
       request_wdata <= wdata;
     end
@@ -50,12 +61,12 @@
     .addr_in (request_addr),
     .we_in   (request_we),
     .wd_in   (request_wdata),
-    .clk     (clk),
+    .clk     (clk_access),
     .ce_in   (macro_ce)
   );
 
   // Mark the cycle in which the macro drives read data
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
       macro_read <= 1'b0;
     end else begin
@@ -64,7 +75,7 @@
   end
 
   // Capture read data, which is unknown in every other cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (macro_read) begin
       rdata <= macro_rdata;
     end
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/sram_256x32.sv	2026-12-25 04:29:40.415359525 +0000
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -17,10 +18,20 @@
   logic [31:0] request_wdata;
   logic macro_ce;
   logic macro_read;
+  logic clk_access;
   logic [31:0] macro_rdata;
 
+  // Clock the wrapper and its macro only in the request, access and read-data cycles. request_we
+  // adds no cycle, since it is set only with request_ce, but lets each register's hold be proved alone.
+  clock_gate u_gate (
+    .clk     (clk),
+    .enable  (~rst_n | ce | request_ce | request_we | macro_read),
+    .scan_en (scan_en),
+    .gclk    (clk_access)
+  );
+
   // Register the request
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
       request_ce <= 1'b0;
       request_we <= 1'b0;
@@ -30,13 +41,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (ce) begin
       request_addr <= addr;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (ce && we) begin
       request_wdata <= wdata;
     end
@@ -50,12 +61,12 @@
     .addr_in (request_addr),
     .we_in   (request_we),
     .wd_in   (request_wdata),
-    .clk     (clk),
+    .clk     (clk_access),
     .ce_in   (macro_ce)
   );
 
   // Mark the cycle in which the macro drives read data
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (!rst_n) begin
       macro_read <= 1'b0;
     end else begin
@@ -64,7 +75,7 @@
   end
 
   // Capture read data, which is unknown in every other cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge clk_access) begin
     if (macro_read) begin
       rdata <= macro_rdata;
     end
diff -ruN a/rtl/wadmal_pse.sv b/rtl/wadmal_pse.sv
--- a/rtl/wadmal_pse.sv	2026-12-25 02:41:36.000000000 +0000
+++ b/rtl/wadmal_pse.sv	2026-12-25 04:29:40.416041474 +0000
@@ -403,6 +403,7 @@
     .clk                  (clk),
     .clk_root             (clk_root),
     .rst_n                (core_reset_n),
+    .scan_en              (scan_en),
     .input_active         (input_active),
     .result_waiting       (result_waiting),
     .config_busy          (config_busy),
@@ -472,6 +473,7 @@
   result_output_port u_result_output_port (
     .clk                  (clk),
     .rst_n                (core_reset_n),
+    .scan_en              (scan_en),
     .res_valid            (res_valid),
     .res_ready            (res_ready),
     .res_data             (res_data),
@@ -672,6 +674,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (ps_ce),
     .we        (ps_we),
     .addr      (ps_addr),
@@ -683,6 +686,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (hg_ce),
     .we        (hg_we),
     .addr      (hg_addr),
@@ -694,6 +698,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (nb0_ce),
     .we        (nb0_we),
     .addr      (nb0_addr),
@@ -705,6 +710,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (nb1_ce),
     .we        (nb1_we),
     .addr      (nb1_addr),
@@ -716,6 +722,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (nm_ce),
     .we        (nm_we),
     .addr      (nm_addr),
@@ -727,6 +734,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (labels_ce[0]),
     .we        (labels_we[0]),
     .addr      (labels_addr[7:0]),
@@ -738,6 +746,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (labels_ce[1]),
     .we        (labels_we[1]),
     .addr      (labels_addr[15:8]),
@@ -749,6 +758,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (labels_ce[2]),
     .we        (labels_we[2]),
     .addr      (labels_addr[23:16]),
@@ -760,6 +770,7 @@
     .clk       (clk_root),
     .rst_n     (core_reset_n),
     .test_mode (test_mode),
+    .scan_en   (scan_en),
     .ce        (labels_ce[3]),
     .we        (labels_we[3]),
     .addr      (labels_addr[31:24]),
