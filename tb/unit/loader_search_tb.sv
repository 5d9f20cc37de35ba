// Loader and search unit bench

module loader_search_tb;

  parameter int LANES = 4;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_LISTS = 16384;
  localparam int MAX_GRIDS = 16 * 257;
  localparam longint TIMEOUT = 10000000;

  logic         clk;
  logic         rst_n;

  // Loader
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic         in_last;
  logic         clear_start;
  logic         clear_busy;
  logic         expect_first;
  logic         brick_loaded;
  logic [7:0]   max_displacement;
  logic         framing_error_event;
  logic         order_error_event;
  logic         loader_ps_ce;
  logic         loader_ps_we;
  logic [7:0]   loader_ps_addr;
  logic [127:0] loader_ps_wdata;
  logic         loader_hg_ce;
  logic         loader_hg_we;
  logic [7:0]   loader_hg_addr;
  logic [127:0] loader_hg_wdata;

  // Search
  logic         search_start;
  logic         search_done;
  logic         search_ps_ce;
  logic         search_ps_we;
  logic [7:0]   search_ps_addr;
  logic [127:0] search_ps_wdata;
  logic         search_hg_ce;
  logic         search_hg_we;
  logic [7:0]   search_hg_addr;
  logic [127:0] search_hg_wdata;
  logic         nb0_ce;
  logic         nb0_we;
  logic [7:0]   nb0_addr;
  logic [255:0] nb0_wdata;
  logic [255:0] nb0_rdata;
  logic         nb1_ce;
  logic         nb1_we;
  logic [7:0]   nb1_addr;
  logic [255:0] nb1_wdata;
  logic [255:0] nb1_rdata;
  logic         list_valid;
  logic         list_ready;
  logic         list_last;
  logic         list_empty;
  logic [8:0]   list_offset;
  logic [9:0]   list_point;
  logic [29:0]  list_coord;

  // Shared macros
  logic [127:0] ps_rdata;
  logic [127:0] hg_rdata;

  // Stimulus and expectations
  logic [67:0]  beats [MAX_BEATS];
  logic [263:0] lists [MAX_LISTS];
  logic [127:0] grids [MAX_GRIDS];
  logic [31:0]  check [4];
  string        beats_file;
  string        lists_file;
  string        grids_file;
  string        check_file;
  int           beat_count;
  int           beat_next;
  int           seed;
  int           errors;
  int           stream_errors = 0;
  int           bricks;
  int           framing_events;
  int           order_events;
  longint       cycle;
  longint       load_begin;
  longint       search_begin;
  longint       phase_begin;
  longint       load_cycles [$];
  longint       search_cycles [$];

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  brick_loader u_loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_last             (in_last),
    .point_order         (1'b0),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .expect_first        (expect_first),
    .brick_loaded        (brick_loaded),
    .max_displacement    (max_displacement),
    .framing_error_event (framing_error_event),
    .order_error_event   (order_error_event),
    .ps_ce               (loader_ps_ce),
    .ps_we               (loader_ps_we),
    .ps_addr             (loader_ps_addr),
    .ps_wdata            (loader_ps_wdata),
    .ps_rdata            (ps_rdata),
    .hg_ce               (loader_hg_ce),
    .hg_we               (loader_hg_we),
    .hg_addr             (loader_hg_addr),
    .hg_wdata            (loader_hg_wdata),
    .hg_rdata            (hg_rdata)
  );

  neighbor_search #(
    .LANES (LANES)
  ) u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (search_start),
    .max_displacement (max_displacement),
    .ps_ce            (search_ps_ce),
    .ps_we            (search_ps_we),
    .ps_addr          (search_ps_addr),
    .ps_wdata         (search_ps_wdata),
    .ps_rdata         (ps_rdata),
    .hg_ce            (search_hg_ce),
    .hg_we            (search_hg_we),
    .hg_addr          (search_hg_addr),
    .hg_wdata         (search_hg_wdata),
    .hg_rdata         (hg_rdata),
    .nb0_ce           (nb0_ce),
    .nb0_we           (nb0_we),
    .nb0_addr         (nb0_addr),
    .nb0_wdata        (nb0_wdata),
    .nb0_rdata        (nb0_rdata),
    .nb1_ce           (nb1_ce),
    .nb1_we           (nb1_we),
    .nb1_addr         (nb1_addr),
    .nb1_wdata        (nb1_wdata),
    .nb1_rdata        (nb1_rdata),
    .list_valid       (list_valid),
    .list_ready       (list_ready),
    .list_last        (list_last),
    .list_empty       (list_empty),
    .list_offset      (list_offset),
    .list_point       (list_point),
    .list_coord       (list_coord),
    .done             (search_done)
  );

  // Macros see the OR of the requests, as in the top
  loader_search_sram #(.WIDTH(128)) u_point_store (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (loader_ps_ce | search_ps_ce),
    .we    (loader_ps_we | search_ps_we),
    .addr  (loader_ps_addr | search_ps_addr),
    .wdata (loader_ps_wdata | search_ps_wdata),
    .rdata (ps_rdata)
  );

  loader_search_sram #(.WIDTH(128)) u_hash_grid (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (loader_hg_ce | search_hg_ce),
    .we    (loader_hg_we | search_hg_we),
    .addr  (loader_hg_addr | search_hg_addr),
    .wdata (loader_hg_wdata | search_hg_wdata),
    .rdata (hg_rdata)
  );

  loader_search_sram #(.WIDTH(256)) u_neighbors0 (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (nb0_ce),
    .we    (nb0_we),
    .addr  (nb0_addr),
    .wdata (nb0_wdata),
    .rdata (nb0_rdata)
  );

  loader_search_sram #(.WIDTH(256)) u_neighbors1 (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (nb1_ce),
    .we    (nb1_we),
    .addr  (nb1_addr),
    .wdata (nb1_wdata),
    .rdata (nb1_rdata)
  );

  // Units never drive a macro at the same time, and idle units drive zeros
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(loader_ps_ce && search_ps_ce)) else $error("point store driven by both units");
      assert (!(loader_hg_ce && search_hg_ce)) else $error("hash grid driven by both units");
      assert (loader_ps_ce || ({loader_ps_we, loader_ps_addr, loader_ps_wdata} == '0)) else $error("loader point store request not zero");
      assert (loader_hg_ce || ({loader_hg_we, loader_hg_addr, loader_hg_wdata} == '0)) else $error("loader hash request not zero");
      assert (search_ps_ce || ({search_ps_we, search_ps_addr, search_ps_wdata} == '0)) else $error("search point store request not zero");
      assert (search_hg_ce || ({search_hg_we, search_hg_addr, search_hg_wdata} == '0)) else $error("search hash request not zero");
      assert (nb0_ce || ({nb0_we, nb0_addr, nb0_wdata} == '0)) else $error("neighbor 0 request not zero");
      assert (nb1_ce || ({nb1_we, nb1_addr, nb1_wdata} == '0)) else $error("neighbor 1 request not zero");
      assert (!$isunknown({in_ready, clear_busy, expect_first, brick_loaded, framing_error_event, order_error_event})) else $error("unknown loader control");
      assert (!$isunknown({list_valid, search_done, loader_ps_ce, loader_hg_ce, search_ps_ce, search_hg_ce, nb0_ce, nb1_ce})) else $error("unknown control output");
    end
  end

  // Input port: random gaps between beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_next <= 0;
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        beat_next <= beat_next + 1;
      end
      in_valid <= (beat_next + ((in_valid && in_ready) ? 1 : 0) < beat_count) && ($urandom % 8 != 0);
    end
  end

  assign in_data = beats[beat_next][63:0];
  assign in_last = beats[beat_next][64];

  // Normal pipeline stand-in: two loop slots, each busy 35 cycles after a last beat,
  // and random stalls; +loop=0 takes away the slots and +stall=N sets the stall percent
  int slot_busy [2];
  int stall;
  int stall_percent;
  int loop_model;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy[0] <= 0;
      slot_busy[1] <= 0;
      stall <= 0;
    end else begin
      stall <= (($urandom % 100) < stall_percent) ? 0 : 1;
      for (int s = 0; s < 2; s++) begin
        if (slot_busy[s] > 0) begin
          slot_busy[s] <= slot_busy[s] - 1;
        end
      end
      if (list_valid && list_ready && list_last) begin
        if (slot_busy[0] == 0) begin
          slot_busy[0] <= 35;
        end else begin
          slot_busy[1] <= 35;
        end
      end
    end
  end

  assign list_ready = (stall != 0) && (!list_last || (loop_model == 0) || (slot_busy[0] == 0) || (slot_busy[1] == 0));

  // Error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_events <= 0;
      order_events <= 0;
    end else begin
      if (framing_error_event) begin
        framing_events <= framing_events + 1;
      end
      if (order_error_event) begin
        order_events <= order_events + 1;
      end
      assert (!(framing_error_event && order_error_event)) else $error("two error events at once");
    end
  end

  // Cycles in which the search left the normal pipeline without a list
  longint starved;

  always_ff @(posedge clk) begin
    if (search_start) begin
      starved <= 0;
    end else if (!list_valid) begin
      starved <= starved + 1;
    end
  end

  // Where the scan spends its cycles
  longint scan_state [8];
  longint room_stalls;
  longint fetches;

  always_ff @(posedge clk) begin
    if (search_start) begin
      for (int i = 0; i < 8; i++) begin
        scan_state[i] <= 0;
      end
      room_stalls <= 0;
      fetches <= 0;
    end else begin
      scan_state[int'(u_search.u_fetch.state)] <= scan_state[int'(u_search.u_fetch.state)] + 1;
      if ((u_search.u_fetch.state == 3) && u_search.u_fetch.last_unit && !u_search.u_fetch.list_room) begin
        room_stalls <= room_stalls + 1;
      end
      if (u_search.u_fetch.grant_fetch) begin
        fetches <= fetches + 1;
      end
    end
  end

  // List stream of the current brick
  int stream_point;
  int stream_beat;

  always_ff @(posedge clk) begin
    if (search_start) begin
      stream_point <= 0;
      stream_beat <= 0;
    end else if (list_valid && list_ready) begin
      check_beat(stream_point, stream_beat);
      if (list_last) begin
        stream_point <= stream_point + 1;
        stream_beat <= 0;
      end else begin
        stream_beat <= stream_beat + 1;
      end
    end
  end

  function automatic void stream_error(input string message);
    stream_errors++;
    if (stream_errors <= 20) begin
      $display("MISMATCH brick %0d: %s", bricks, message);
    end
  endfunction

  function automatic void check_beat(input int point, input int index);
    logic [263:0] expected;
    int count;
    logic [8:0] offset;
    expected = lists[bricks * 1024 + point];
    count = int'(expected[231:228]);
    offset = expected[9*(11-index) +: 9];
    if ((list_point != 10'(point)) || (list_coord != expected[261:232])) begin
      stream_error($sformatf("stream point %0d at %08x, expected %0d at %08x", list_point, list_coord, point, expected[261:232]));
    end
    if (count == 0) begin
      if (!list_empty || !list_last) begin
        stream_error($sformatf("point %0d: empty list not flagged", point));
      end
    end else begin
      if (list_empty || (list_last != (index == count - 1)) || (list_offset != offset)) begin
        stream_error($sformatf("point %0d beat %0d: offset %03x last %0d empty %0d, expected %03x of %0d", point, index, list_offset, list_last, list_empty, offset, count));
      end
    end
  endfunction

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH brick %0d: %s", bricks, message);
    end
  endfunction

  // Compare the written neighbor lists with the expected ones
  task automatic compare_lists();
    logic [255:0] word;
    logic [127:0] half;
    logic [263:0] expected;
    int count;
    for (int p = 0; p < 1024; p++) begin
      word = p[9] ? u_neighbors1.memory[p[8:1]] : u_neighbors0.memory[p[8:1]];
      half = p[0] ? word[255:128] : word[127:0];
      expected = lists[bricks * 1024 + p];
      count = int'(expected[231:228]);
      if (half[123:120] != 4'(count)) begin
        report_error($sformatf("point %0d: count %0d, expected %0d", p, half[123:120], count));
      end
      for (int j = 0; j < 12; j++) begin
        if (half[10*j +: 10] != expected[108 + 10*(11-j) +: 10]) begin
          report_error($sformatf("point %0d neighbor %0d: %0d, expected %0d", p, j, half[10*j +: 10], expected[108 + 10*(11-j) +: 10]));
        end
      end
      if (half[127:124] != 4'd0) begin
        report_error($sformatf("point %0d: bits 127:124 set", p));
      end
    end
  endtask

  // Compare the loaded hash grid and D with the model's
  task automatic compare_grid();
    for (int b = 0; b < 256; b++) begin
      if (u_hash_grid.memory[b] !== grids[bricks * 257 + b]) begin
        report_error($sformatf("bucket %0d: %032x, expected %032x", b, u_hash_grid.memory[b], grids[bricks * 257 + b]));
      end
    end
    if (max_displacement !== 8'(grids[bricks * 257 + 256])) begin
      report_error($sformatf("D %0d, expected %0d", max_displacement, grids[bricks * 257 + 256]));
    end
  endtask

  // Engine stand-in: clear, load, search, clear again
  initial begin
    if (!$value$plusargs("beats=%s", beats_file)) begin
      $fatal(1, "no +beats file");
    end
    if (!$value$plusargs("lists=%s", lists_file)) begin
      $fatal(1, "no +lists file");
    end
    if (!$value$plusargs("grids=%s", grids_file)) begin
      $fatal(1, "no +grids file");
    end
    if (!$value$plusargs("check=%s", check_file)) begin
      $fatal(1, "no +check file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 6;
    end
    if (!$value$plusargs("loop=%d", loop_model)) begin
      loop_model = 1;
    end
    void'($urandom(seed));
    $readmemh(beats_file, beats);
    $readmemh(lists_file, lists);
    $readmemh(grids_file, grids);
    $readmemh(check_file, check);
    beat_count = int'(check[0]);
    if ((beat_count <= 0) || (beat_count > MAX_BEATS) || $isunknown(check[1])) begin
      $fatal(1, "bad check file %s", check_file);
    end
    $display("case %s: %0d beats, %0d bricks, LANES %0d", beats_file, beat_count, check[1], LANES);
    errors = 0;
    bricks = 0;
    rst_n = 1'b0;
    clear_start = 1'b0;
    search_start = 1'b0;

    // Drive and sample at the falling edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    while (1) begin
      // Load; a dropped brick restarts the count at the next first beat
      load_begin = cycle;
      phase_begin = cycle;
      while (!brick_loaded) begin
        if (in_valid && in_ready && expect_first) begin
          load_begin = cycle;
        end
        @(negedge clk);
        if ((bricks == int'(check[1])) && (beat_next >= beat_count) && !clear_busy) begin
          break;
        end
        if (cycle - phase_begin > TIMEOUT) begin
          $fatal(1, "time-out loading brick %0d", bricks);
        end
      end
      if (!brick_loaded) begin
        break;
      end
      load_cycles.push_back(cycle - load_begin);
      compare_grid();

      // Search
      @(negedge clk);
      search_start = 1'b1;
      search_begin = cycle;
      @(negedge clk);
      search_start = 1'b0;
      while (!search_done) begin
        @(negedge clk);
        if (cycle - search_begin > TIMEOUT) begin
          $fatal(1, "time-out searching brick %0d", bricks);
        end
      end
      search_cycles.push_back(cycle - search_begin);
      @(negedge clk);
      if (stream_point != 1024) begin
        report_error($sformatf("%0d lists streamed", stream_point));
      end
      compare_lists();
      $display("brick %0d: load %0d cycles, search %0d cycles (%0d without a list), D %0d", bricks, load_cycles[$], search_cycles[$], starved, max_displacement);
      $display("  scan: cell wait %0d, prepare %0d, issue %0d (room stalls %0d, fetches %0d)", scan_state[1], scan_state[2], scan_state[3], room_stalls, fetches);
      bricks++;

      // Clear for the next brick, as during refinement
      clear_start = 1'b1;
      @(negedge clk);
      clear_start = 1'b0;
      @(negedge clk);
      while (clear_busy) begin
        @(negedge clk);
      end
    end

    // Let the last events land
    repeat (300) @(negedge clk);
    if (bricks != int'(check[1])) begin
      report_error($sformatf("%0d bricks completed, expected %0d", bricks, check[1]));
    end
    if (framing_events != int'(check[2])) begin
      report_error($sformatf("%0d framing events, expected %0d", framing_events, check[2]));
    end
    if (order_events != int'(check[3])) begin
      report_error($sformatf("%0d order events, expected %0d", order_events, check[3]));
    end
    for (int b = 0; b < bricks; b++) begin
      $display("CYCLES LANES %0d brick %0d load %0d search %0d", LANES, b, load_cycles[b], search_cycles[b]);
    end
    errors = errors + stream_errors;
    if (errors != 0) begin
      $error("%s: %0d mismatches", beats_file, errors);
      $display("BENCH FAIL");
    end else begin
      $display("%s: %0d bricks, %0d framing and %0d order events", beats_file, bricks, framing_events, order_events);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
