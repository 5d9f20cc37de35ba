// Wadmal-PSE top-level testbench
`timescale 1ns/1ps

module wadmal_pse_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_RESULTS = 32768;
  localparam int BRICK_BEATS = 512;
  localparam int BRICK_RESULTS = 1024;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam longint SCATTER_BRICK_LIMIT = 9000000;
  localparam longint SCATTER_REPORT_CYCLES = 1000000;
  localparam int PRINT_LIMIT = 40;
  localparam longint PASS_CYCLES = 3212;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BRICKS = 12'h00C;
  localparam logic [11:0] ADDR_BRICK_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_VIEW = 12'h014;

  localparam logic [31:0] CTRL_RESET = 32'h0000_600A;
  localparam logic [31:0] CTRL_ORDER = 32'h0001_0000;
  localparam logic [31:0] CTRL_HOLD = 32'h0002_0000;
  localparam logic [31:0] STATUS_HELD = 32'h0000_0002;
  localparam logic [31:0] VIEW_RESET = 32'h2008_0200;
  localparam logic [31:0] CTRL_MASK = 32'h0003_FF0F;
  localparam logic [31:0] VIEW_MASK = 32'h3FFF_FFFF;

  // Run settings
  string   test_name = "";
  logic [31:0] id_expected = 32'h5053_0104;
  logic    hold_absent = 1'b0;
  logic    survey = 1'b0;
  int      seed = 1;
  real     clk_ns = 0.938;
  real     clk_drive_ns = 0.188;
  real     pclk_offset_ns = 0.0;
  longint  cycle_limit = 100000;
  longint  progress_limit = 600000;
  longint  report_every = 0;
  int      errors = 0;
  int      printed = 0;
  realtime run_started_ns = 0.0;
  realtime rst_n_asserted_at = 0.0;
  realtime presetn_asserted_at = 0.0;

  // Clocks, resets and ports
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  wire  [11:0] apb_paddr;
  wire         apb_psel;
  wire         apb_penable;
  wire         apb_pwrite;
  wire  [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;
  int          apb_errors;
  int          monitor_errors;

  longint cycle = 0;
  longint pcycle = 0;
  longint last_progress = 0;
  logic   clk_judged = 1'b0;
  logic   clk_stopped = 1'b0;
  realtime clk_rise_ns = -1.0;
  realtime pclk_rise_ns = -1.0;
  logic   shift_window = 1'b0;

  wadmal_pse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pse_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .errors(apb_errors)
  );

  pse_port_monitor u_monitor (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_out(scan_out),
    .shift(shift_window),
    .errors(monitor_errors)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic string now_text();
    return $sformatf("%0.1f ns clk %0d", $realtime, cycle);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("BENCH FAIL [%s] %s: %s", now_text(), test_name, message);
      printed++;
    end
  endfunction

  function automatic string reset_name(input logic clk_reset, input logic apb_reset);
    string name;
    if (clk_reset && apb_reset) begin
      name = "rst_n and presetn";
    end else if (clk_reset) begin
      name = "rst_n";
    end else begin
      name = "presetn";
    end
    return name;
  endfunction

  function automatic string access_name(input logic write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s", now_text(), message);
  endfunction

  task automatic finish_run();
    int total;
    ledger_close_check();
    total = errors + apb_errors + monitor_errors;
    $display("run %s: %0d clk cycles, %0d pclk cycles, %0.1f ns simulated",
             test_name, cycle, pcycle, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (%0d bench, %0d apb, %0d port rules)",
               total, errors, apb_errors, monitor_errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and watchdog

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d clk cycles; %s", cycle_limit, stream_progress()));
      finish_run();
    end
    if (cycle - last_progress > progress_limit) begin
      fail($sformatf("watchdog: no transfer for %0d clk cycles", progress_limit));
      finish_run();
    end
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  task automatic start_clocks();
    fork
      forever begin
        #(clk_ns / 2.0);
        if (clk || !clk_stopped) begin
          if (!clk) clk_rise_ns = $realtime;
          clk = ~clk;
        end
      end
      begin
        #(pclk_offset_ns);
        forever begin
          if (!pclk) pclk_rise_ns = $realtime;
          pclk = ~pclk;
          #(PCLK_NS / 2.0);
        end
      end
    join_none
  endtask

  // Drive time in the clk domain: just after a rising edge
  task automatic clk_align();
    @(posedge clk);
    #(clk_drive_ns);
  endtask

  task automatic clk_wait(input longint count);
    repeat (count) @(posedge clk);
    #(clk_drive_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Stream under test: cases and made-up beats back to back

  logic [67:0] stream_beats [MAX_BEATS];
  logic [35:0] stream_results [MAX_RESULTS];
  logic [31:0] meta [8];
  int    stream_beat_count = 0;
  int    stream_result_count = 0;
  int    stream_bricks_expected = 0;
  int    stream_framing_expected = 0;
  int    stream_order_expected = 0;
  logic  stream_counts_known = 1'b0;
  string stream_name = "";
  int    case_count = 0;
  int    case_first [8];
  int    case_beats [8];
  logic [31:0] case_ctrl [8];
  logic [31:0] case_view [8];

  // Loader model and scoreboard
  int          stream_completed = 0;
  int          stream_results_seen = 0;
  int          stream_framing_seen = 0;
  int          stream_order_seen = 0;
  int          beats_accepted = 0;
  int          loader_beat = 0;
  logic        loader_discard = 1'b0;
  logic [29:0] loader_previous = '0;
  logic        loader_order = 1'b0;
  logic        order_setting = 1'b0;
  logic        hold_setting = 1'b0;
  longint      loader_first_cycle = 0;
  realtime     loader_first_ns = 0.0;
  longint      start_cycles [$];
  logic [35:0] expect_queue [$];
  int          result_in_brick = 0;
  int          bricks_done = 0;
  longint      last_brick_cycles = 0;
  logic        sticky_framing = 1'b0;
  logic        sticky_order = 1'b0;
  longint      completed_first_cycles [$];
  realtime     completed_first_ns [$];
  longint      completed_brick_cycles [$];
  int          result_mismatches = 0;

  // Morton code, x lowest (order 0) or z lowest (order 1)
  function automatic logic [29:0] morton(input logic [29:0] point, input logic order);
    logic [29:0] code;
    for (int i = 0; i < 10; i++) begin
      code[3 * i] = order ? point[20 + i] : point[i];
      code[3 * i + 1] = point[10 + i];
      code[3 * i + 2] = order ? point[i] : point[20 + i];
    end
    return code;
  endfunction

  function automatic logic [29:0] make_point(input int x, input int y, input int z);
    logic [9:0] x_bits;
    logic [9:0] y_bits;
    logic [9:0] z_bits;
    x_bits = x[9:0];
    y_bits = y[9:0];
    z_bits = z[9:0];
    return {z_bits, y_bits, x_bits};
  endfunction

  function automatic logic [67:0] make_beat(input logic [29:0] a, input logic [29:0] b, input logic last);
    return {3'b000, last, 2'b00, b, 2'b00, a};
  endfunction

  // Scoreboard counters of the stream, for a new stream or an offer from its start again
  task automatic stream_restart();
    stream_completed = 0;
    stream_results_seen = 0;
    stream_framing_seen = 0;
    stream_order_seen = 0;
    beats_accepted = 0;
    completed_first_cycles.delete();
    completed_first_ns.delete();
    completed_brick_cycles.delete();
  endtask

  function automatic string stream_progress();
    return $sformatf("%s: %0d of %0d bricks loaded, %0d of %0d results", stream_name, stream_completed,
                     stream_bricks_expected, stream_results_seen, stream_result_count);
  endfunction

  task automatic stream_clear(input string name);
    stream_name = name;
    stream_beat_count = 0;
    stream_result_count = 0;
    stream_bricks_expected = 0;
    stream_framing_expected = 0;
    stream_order_expected = 0;
    stream_counts_known = name == "";
    case_count = 0;
    stream_restart();
  endtask

  // Append one case of tests/cases to the stream; one process serves every request
  logic  append_request = 1'b0;
  string append_name = "";

  initial begin
    string name;
    string folder;
    int    handle;
    forever begin
      wait (append_request);
      name = append_name;
      folder = {"tests/cases/", name, "/"};
      foreach (meta[i]) begin
        meta[i] = '0;
      end
      handle = $fopen({folder, "meta.hex"}, "r");
      if (handle == 0) begin
        fail($sformatf("case %s is missing (%smeta.hex)", name, folder));
        finish_run();
      end
      $fclose(handle);
      $readmemh({folder, "meta.hex"}, meta);
      if (meta[0] == 0 || stream_beat_count + int'(meta[0]) > MAX_BEATS
          || stream_result_count + int'(meta[1]) > MAX_RESULTS || case_count == 8) begin
        fail($sformatf("case %s: meta.hex gives %0d beats and %0d results, beyond the bench's arrays",
                       name, meta[0], meta[1]));
        finish_run();
      end
      if (meta[1] != meta[6] * BRICK_RESULTS) begin
        fail($sformatf("case %s: meta.hex gives %0d results for %0d bricks", name, meta[1], meta[6]));
      end
      case_first[case_count] = stream_beat_count;
      case_beats[case_count] = meta[0];
      case_ctrl[case_count] = meta[2] & CTRL_MASK;
      case_view[case_count] = meta[3] & VIEW_MASK;
      case_count++;
      $readmemh({folder, "beats.hex"}, stream_beats, stream_beat_count, stream_beat_count + meta[0] - 1);
      if (meta[1] > 0) begin
        $readmemh({folder, "expect.hex"}, stream_results, stream_result_count,
                  stream_result_count + meta[1] - 1);
      end
      stream_beat_count += meta[0];
      stream_result_count += meta[1];
      stream_framing_expected += meta[4];
      stream_order_expected += meta[5];
      stream_bricks_expected += meta[6];
      stream_counts_known = 1'b1;
      if (stream_name == "") begin
        stream_name = name;
      end else begin
        stream_name = {stream_name, "+", name};
      end
      note($sformatf("case %s: %0d beats, %0d bricks to complete, %0d framing and %0d order errors, CTRL %08h VIEW %08h",
                     name, meta[0], meta[6], meta[4], meta[5], meta[2], meta[3]));
      append_request = 1'b0;
    end
  end

  task automatic stream_append(input string name);
    append_name = name;
    append_request = 1'b1;
    wait (!append_request);
  endtask

  // Made-up beats, with no result expected of them
  task automatic stream_push(input logic [67:0] beat);
    stream_beats[stream_beat_count] = beat;
    stream_beat_count++;
    stream_counts_known = 1'b0;
  endtask

  // A CTRL write of HOLD at 0 in progress
  function automatic logic release_pending();
    return apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL && !apb_pwdata[17];
  endfunction

  // Follow the loader's rules for one accepted beat
  task automatic loader_accept(input logic [63:0] data, input logic last);
    logic [29:0] code_a;
    logic [29:0] code_b;
    logic        order_error;
    logic        framing_error;
    beats_accepted++;
    if (loader_discard) begin
      if (last) begin
        loader_discard = 1'b0;
        brick_drop_ended();
      end
      return;
    end
    if (loader_beat == 0) begin
      loader_first_cycle = cycle;
      loader_first_ns = $realtime;
      loader_order = order_setting;
      brick_open();

      // Under HOLD only the copy of a release can admit a first beat, and it arrives before the
      // release completes, so the brick takes the values of that write
      if (hold_setting && release_pending()) begin
        loader_order = apb_pwdata[16];
      end else if (hold_setting) begin
        fail($sformatf("%s: first beat of a brick accepted while HOLD is 1", stream_name));
      end
    end
    code_a = morton(data[29:0], loader_order);
    code_b = morton(data[61:32], loader_order);
    order_error = (loader_beat > 0 && code_a < loader_previous) || code_b < code_a;
    framing_error = !order_error && ((last && loader_beat < BRICK_BEATS - 1)
                                     || (!last && loader_beat == BRICK_BEATS - 1));
    brick_point(data[29:0]);
    brick_point(data[61:32]);
    if (order_error || framing_error) begin
      brick_dropped(order_error);
      if (last) begin
        brick_drop_ended();
      end
      if (order_error) begin
        stream_order_seen++;
        sticky_order = 1'b1;
      end else begin
        stream_framing_seen++;
        sticky_framing = 1'b1;
      end
      if (stream_counts_known) begin
        if (order_error) begin
          note($sformatf("%s: brick dropped at beat %0d by an order error", stream_name, loader_beat));
        end else begin
          note($sformatf("%s: brick dropped at beat %0d by a framing error", stream_name, loader_beat));
        end
      end
      loader_beat = 0;
      loader_discard = !last;
    end else if (loader_beat == BRICK_BEATS - 1) begin
      loader_beat = 0;
      if (stream_completed * BRICK_RESULTS + BRICK_RESULTS > stream_result_count) begin
        fail($sformatf("%s: a brick completed that the case does not expect", stream_name));
      end else begin
        for (int i = 0; i < BRICK_RESULTS; i++) begin
          expect_queue.push_back(stream_results[stream_completed * BRICK_RESULTS + i]);
        end
      end
      start_cycles.push_back(loader_first_cycle);
      brick_loaded();
      completed_first_cycles.push_back(loader_first_cycle);
      completed_first_ns.push_back(loader_first_ns);
      note($sformatf("%s: brick %0d loaded, first beat at clk %0d", stream_name, stream_completed,
                     loader_first_cycle));
      stream_completed++;
    end else begin
      loader_previous = code_b;
      loader_beat++;
    end
  endtask

  function automatic string result_text(input logic [35:0] beat);
    return $sformatf("{last %0d, point %0d, plane %0d, component %0d, first %0d, bits 31:24 %02h}",
                     beat[32], beat[9:0], beat[12:10], beat[22:13], beat[23], beat[31:24]);
  endfunction

  task automatic result_accept(input logic [31:0] data, input logic last);
    logic [35:0] expected;
    logic [35:0] got;
    got = {3'b000, last, data};
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat %s", result_text(got)));
      return;
    end
    expected = expect_queue.pop_front();
    brick_result(expected[32]);
    stream_results_seen++;
    if (got[32:0] !== expected[32:0]) begin
      result_mismatches++;
      if (result_mismatches <= 10) begin
        fail($sformatf("%s brick %0d result %0d: got %s, expected %s", stream_name,
                       stream_results_seen / BRICK_RESULTS, result_in_brick, result_text(got),
                       result_text(expected)));
      end
    end
    result_in_brick++;
    if (expected[32]) begin
      bricks_done++;
      result_in_brick = 0;
      if (start_cycles.size() > 0) begin
        last_brick_cycles = cycle - start_cycles.pop_front();
        completed_brick_cycles.push_back(last_brick_cycles);
      end
      note($sformatf("%s: last result of a brick, %0d cycles after its first beat, %0d bricks since rst_n",
                     stream_name, last_brick_cycles, bricks_done));
    end
  endtask

  // Loss of everything in the clk domain
  always @(negedge rst_n) begin
    expect_queue.delete();
    start_cycles.delete();
    result_in_brick = 0;
    bricks_done = 0;
    last_brick_cycles = 0;
    loader_beat = 0;
    loader_discard = 1'b0;
    clk_judged = 1'b1;
  end

  // Transfers at the ports
  always @(posedge clk) begin
    if (clk_judged && rst_n) begin
      if (s_axis_tvalid && s_axis_tready) begin
        last_progress = cycle;
        loader_accept(s_axis_tdata, s_axis_tlast);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        last_progress = cycle;
        result_accept(m_axis_tdata, m_axis_tlast);
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready) begin
      last_progress = cycle;
    end
  end

  // Report progress of long runs; flush so that a piped log shows it at once
  always @(posedge clk) begin
    if (report_every > 0 && cycle > 0 && cycle % report_every == 0) begin
      note($sformatf("progress: %0d beats accepted, %0d bricks loaded, %0d results checked", beats_accepted,
                     stream_completed, stream_results_seen));
      $fflush();
    end
  end

  // ---------------------------------------------------------------------------
  // Point source

  int   gap_mode = 0;
  logic scramble_ignored = 1'b0;
  logic source_abort = 1'b0;
  int   source_accepted = 0;

  function automatic int gap_length();
    case (gap_mode)
      1: return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
      2: return ($urandom_range(0, 15) == 0) ? $urandom_range(1, 40) : 0;
      default: return 0;
    endcase
  endfunction

  task automatic source_present(input logic [67:0] beat);
    logic [63:0] data;
    data = beat[63:0];
    if (scramble_ignored) begin
      data[31:30] = $urandom;
      data[63:62] = $urandom;
    end
    s_axis_tdata = data;
    s_axis_tlast = beat[64];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic source_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tlast = $urandom;
  endtask

  // Offer beats from the stream; the first one at once, the next after each acceptance.
  // One process serves every request, so the loop exists once in the compiled bench.
  logic source_request = 1'b0;
  int   source_first = 0;
  int   source_count = 0;

  initial begin
    int gap;
    forever begin
      wait (source_request);
      source_accepted = 0;
      for (int i = source_first; i < source_first + source_count && !source_abort; i++) begin
        gap = (i == source_first) ? 0 : gap_length();
        if (gap > 0) begin
          source_idle();
          repeat (gap) @(posedge clk);
          #(clk_drive_ns);
        end
        source_present(stream_beats[i]);
        do begin
          @(posedge clk);
        end while (!(s_axis_tvalid && s_axis_tready && rst_n) && !source_abort);
        if (!source_abort) begin
          source_accepted++;
          #(clk_drive_ns);
          source_idle();
        end
      end
      source_request = 1'b0;
    end
  end

  task automatic source_send(input int first, input int count);
    source_first = first;
    source_count = count;
    source_request = 1'b1;
    wait (!source_request);
  endtask

  // ---------------------------------------------------------------------------
  // Result sink

  int  sink_mode = 0;
  int  stall_before = -1;
  int  stall_length = 0;
  int  stall_before_last = 0;
  int  stall_left = 0;
  int  stall_brick = -1;
  int  stall_last_brick = -1;
  logic sink_enabled = 1'b0;

  task automatic run_sink();
    fork
      forever begin
        @(posedge clk);
        #(clk_drive_ns);
        if (!sink_enabled) begin
          m_axis_tready = 1'b0;
        end else if (stall_left > 0) begin
          stall_left--;
          m_axis_tready = 1'b0;
        end else if (stall_before >= 0 && result_in_brick == stall_before && stall_brick != bricks_done) begin
          stall_brick = bricks_done;
          stall_left = stall_length - 1;
          m_axis_tready = 1'b0;
          note($sformatf("sink: holding m_axis_tready low for %0d cycles before result %0d", stall_length,
                         stall_before));
        end else if (stall_before_last > 0 && result_in_brick == BRICK_RESULTS - 1
                     && stall_last_brick != bricks_done) begin
          stall_last_brick = bricks_done;
          stall_left = stall_before_last - 1;
          m_axis_tready = 1'b0;
          note($sformatf("sink: holding m_axis_tready low for %0d cycles before the last result",
                         stall_before_last));
        end else if (sink_mode == 1) begin
          m_axis_tready = $urandom_range(0, 2) != 0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  logic [31:0] ctrl_expected = CTRL_RESET;
  logic [31:0] view_expected = VIEW_RESET;

  // ORDER for a first beat: a CTRL write's copy has been taken when its access completes, so the
  // value changes at that pclk edge, before ctrl_expected follows. HOLD follows the same way.
  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == ADDR_CTRL) begin
      order_setting <= apb_pwdata[16];
      hold_setting <= apb_pwdata[17];
    end
  end

  function automatic logic mapped(input logic [11:0] address);
    return address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_BRICKS, ADDR_BRICK_CYCLES, ADDR_VIEW};
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_BRICKS: return "BRICKS";
      ADDR_BRICK_CYCLES: return "BRICK_CYCLES";
      ADDR_VIEW: return "VIEW";
      default: return $sformatf("offset 0x%03h", address);
    endcase
  endfunction

  semaphore register_lock = new(1);

  // One access with the completion rules of the register map. A single process serves every
  // access, which keeps the compiled bench small.
  logic        register_request = 1'b0;
  logic        register_is_write = 1'b0;
  logic [11:0] register_address = '0;
  logic [31:0] register_write_data = '0;
  int          register_max_waits = 0;
  logic        register_now = 1'b0;
  logic [31:0] register_read_data = '0;
  logic        register_aborted = 1'b0;
  logic        register_check = 1'b0;
  logic [31:0] register_expected = '0;
  logic        register_abort_fails = 1'b0;
  string       register_where = "";

  initial begin
    int waits;
    forever begin
      wait (register_request);
      u_apb.request_write = register_is_write;
      u_apb.request_address = register_address;
      u_apb.request_data = register_write_data;
      u_apb.request_now = register_now;
      u_apb.request = 1'b1;
      wait (!u_apb.request);
      register_read_data = u_apb.response_data;
      register_aborted = u_apb.response_aborted;
      if (!register_aborted && !register_is_write && register_address == ADDR_STATUS) begin
        status_bits_accounted(register_read_data);
      end
      waits = u_apb.response_waits;
      if (register_aborted && register_abort_fails) begin
        fail($sformatf("%s: %s of %s was cut by presetn", register_where, access_name(register_is_write),
                       register_name(register_address)));
      end
      if (!register_aborted && register_check && register_read_data !== register_expected) begin
        fail($sformatf("%s: %s reads %08h, expected %08h", register_where, register_name(register_address),
                       register_read_data, register_expected));
      end
      if (!register_aborted) begin
        if (waits > register_max_waits) begin
          fail($sformatf("%s of %s took %0d wait states, at most %0d allowed", access_name(register_is_write),
                         register_name(register_address), waits, register_max_waits));
        end
        if (u_apb.response_error !== !mapped(register_address)) begin
          fail($sformatf("%s of %s: apb_pslverr %b", access_name(register_is_write), register_name(register_address),
                         u_apb.response_error));
        end
        if (!register_is_write && !mapped(register_address) && register_read_data !== '0) begin
          fail($sformatf("read of unmapped %s returned %08h", register_name(register_address), register_read_data));
        end

        // A presetn asserted after the completing edge has reset the register again
        if (register_is_write && mapped(register_address) && !(presetn_asserted_at > u_apb.completed_at)) begin
          case (register_address)
            ADDR_CTRL: ctrl_expected = register_write_data & CTRL_MASK;
            ADDR_VIEW: view_expected = register_write_data & VIEW_MASK;
            ADDR_STATUS: begin
              if (register_write_data[8]) sticky_framing = 1'b0;
              if (register_write_data[9]) sticky_order = 1'b0;
              status_bits_accounted(register_write_data);
            end
            default: ;
          endcase
        end
      end
      register_request = 1'b0;
    end
  end

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                 input int max_waits, input logic start_now, output logic [31:0] read_data,
                                 output logic aborted);
    register_lock.get(1);
    register_is_write = write;
    register_address = address;
    register_write_data = write_data;
    register_max_waits = max_waits;
    register_now = start_now;
    register_check = 1'b0;
    register_abort_fails = 1'b0;
    register_request = 1'b1;
    wait (!register_request);
    read_data = register_read_data;
    aborted = register_aborted;
    register_lock.put(1);
  endtask

  // An access that fails the run if presetn cuts it, and optionally checks the data read
  task automatic register_checked(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                  input int max_waits, input logic start_now, input logic check,
                                  input logic [31:0] expected, input string where);
    register_lock.get(1);
    register_is_write = write;
    register_address = address;
    register_write_data = write_data;
    register_max_waits = max_waits;
    register_now = start_now;
    register_check = check;
    register_expected = expected;
    register_where = where;
    register_abort_fails = 1'b1;
    register_request = 1'b1;
    wait (!register_request);
    register_lock.put(1);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_checked(1'b0, address, '0, 0, 1'b0, 1'b0, '0, "read");
    data = register_read_data;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    register_checked(1'b1, address, data, (address == ADDR_CTRL || address == ADDR_VIEW) ? 99 : 0, 1'b0, 1'b0,
                     '0, "write");
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string where);
    register_checked(1'b0, address, '0, 0, 1'b0, 1'b1, expected, where);
  endtask

  task automatic expect_configuration(input string where);
    if (order_setting !== ctrl_expected[16]) begin
      fail($sformatf("%s: bench follows ORDER %b, CTRL %08h expected", where, order_setting, ctrl_expected));
    end
    register_expect(ADDR_CTRL, ctrl_expected, where);
    register_expect(ADDR_VIEW, view_expected, where);
  endtask

  // Wait for the status copy to show the clk domain's state, then check every status register
  logic  settle_request = 1'b0;
  string settle_where = "";

  initial begin
    logic [31:0] status;
    logic [31:0] bricks;
    logic [31:0] brick_cycles;
    logic        matched;
    forever begin
      wait (settle_request);
      matched = 1'b0;
      for (int attempt = 0; attempt < 40 && !matched; attempt++) begin
        register_read(ADDR_STATUS, status);
        register_read(ADDR_BRICKS, bricks);
        matched = bricks == bricks_done && status == {22'd0, sticky_order, sticky_framing, 6'd0, hold_setting, 1'b0};
      end
      register_read(ADDR_BRICK_CYCLES, brick_cycles);
      if (!matched) begin
        fail($sformatf("%s: STATUS %08h BRICKS %0d, expected STATUS %08h BRICKS %0d", settle_where, status, bricks,
                       {22'd0, sticky_order, sticky_framing, 6'd0, hold_setting, 1'b0}, bricks_done));
      end
      if (brick_cycles != last_brick_cycles) begin
        fail($sformatf("%s: BRICK_CYCLES %0d, the bench measured %0d", settle_where, brick_cycles,
                       last_brick_cycles));
      end
      settle_request = 1'b0;
    end
  end

  task automatic status_settle(input string where);
    settle_where = where;
    settle_request = 1'b1;
    wait (!settle_request);
  endtask

  task automatic clear_errors();
    register_write(ADDR_STATUS, 32'h0000_0300);
  endtask

  // ---------------------------------------------------------------------------
  // Brick accounting

  // Every accepted first beat ends in its own error bit, in 1,024 results within the brick's cycle
  // bound, or in an rst_n assertion. The bound takes the budget of a surface brick in the
  // specification (load 900, search 20,000, 3,212 cycles a pass, walk 5,000, margin 14,100) and
  // gives the search 20,000 cycles for every 11,340 bucket reads and point-store words, the
  // probes of a 420-cell surface brick. A brick reads 27 x (D + 1) buckets a cell and, for each
  // point, the words of the occupied cells around it. The first result must arrive within the
  // bound less the walk. Cycles in which the source offers no beat of a brick still loading, or
  // the sink holds back a result beat, do not count.
  localparam longint LOAD_BUDGET = 900;
  localparam longint SEARCH_BUDGET = 20000;
  localparam longint WALK_BUDGET = 5000;
  localparam longint MARGIN_BUDGET = 14100;
  localparam longint SURFACE_READS = 11340;

  typedef struct {
    longint first_cycle;
    longint counted;
    longint bound;
    int     results;
  } brick_record_t;

  logic          brick_loading = 1'b0;
  brick_record_t loading_record;
  brick_record_t waiting_records [$];
  int            loading_passes = 1;
  int            bucket_fill [256];
  logic [26:0]   previous_key = '0;
  logic          key_seen = 1'b0;
  int            brick_cells = 0;
  int            brick_displacement = 0;
  logic          brick_lost = 1'b0;
  logic          brick_lost_request = 1'b0;
  longint        drop_ended_cycle = 0;
  logic          drop_unread [2] = '{1'b0, 1'b0};
  logic          drop_excused [2] = '{1'b0, 1'b0};
  int            account_kinds [$];

  function automatic longint brick_bound(input int cells, input int displacement, input longint words,
                                         input int passes);
    longint reads;
    longint blocks;
    reads = 27 * longint'(cells) * longint'(displacement + 1) + words;
    blocks = (reads + SURFACE_READS - 1) / SURFACE_READS;
    if (blocks < 1) begin
      blocks = 1;
    end
    return LOAD_BUDGET + SEARCH_BUDGET * blocks + longint'(passes) * PASS_CYCLES + WALK_BUDGET + MARGIN_BUDGET;
  endfunction

  // Point-store words that the queries of the brick read: for each point, the words of every
  // occupied cell around its own
  int cell_points [logic [26:0]];

  function automatic longint brick_words();
    longint words;
    longint around;
    int     x;
    int     y;
    int     z;
    logic [26:0] neighbor;
    words = 0;
    foreach (cell_points[key]) begin
      around = 0;
      for (int dz = -1; dz <= 1; dz++) begin
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            x = int'(key[8:0]) + dx;
            y = int'(key[17:9]) + dy;
            z = int'(key[26:18]) + dz;
            if (x >= 0 && x < 512 && y >= 0 && y < 512 && z >= 0 && z < 512) begin
              neighbor = {z[8:0], y[8:0], x[8:0]};
              if (cell_points.exists(neighbor)) begin
                around += (cell_points[neighbor] + 3) / 4 + 1;
              end
            end
          end
        end
      end
      words += around * cell_points[key];
    end
    return words;
  endfunction

  // Passes of a brick: the larger of CTRL and a CTRL write in progress, since the copy of the
  // write may arrive before the first beat. Zero passes run as one.
  function automatic int brick_passes();
    int passes;
    passes = ctrl_expected[3:0];
    if (apb_psel && apb_pwrite && apb_paddr == ADDR_CTRL && int'(apb_pwdata[3:0]) > passes) begin
      passes = apb_pwdata[3:0];
    end
    return passes == 0 ? 1 : passes;
  endfunction

  // Hash bucket of a cell key, as the specification's hash grid gives it
  function automatic logic [7:0] cell_bucket(input logic [26:0] key);
    logic [8:0] kx;
    logic [8:0] ky;
    logic [8:0] kz;
    kx = key[8:0];
    ky = key[17:9];
    kz = key[26:18];
    return {kx[0] ^ kx[2] ^ ky[5] ^ kz[2] ^ kz[7],
            kx[0] ^ kx[1] ^ ky[2] ^ ky[7] ^ kz[5],
            kx[1] ^ kx[4] ^ kx[7] ^ ky[0] ^ kz[0],
            kx[4] ^ kx[5] ^ ky[0] ^ ky[6] ^ kz[3],
            kx[4] ^ ky[1] ^ kz[2] ^ kz[6] ^ kz[8],
            kx[6] ^ ky[0] ^ ky[2] ^ ky[8] ^ kz[1],
            kx[3] ^ kx[8] ^ ky[4] ^ kz[0] ^ kz[2],
            kx[0] ^ ky[3] ^ kz[4]};
  endfunction

  function automatic void brick_open();
    loading_record.first_cycle = cycle;
    loading_record.counted = 0;
    loading_record.results = 0;
    loading_passes = brick_passes();
    loading_record.bound = brick_bound(0, 0, 0, loading_passes);
    cell_points.delete();
    brick_loading = 1'b1;
    foreach (bucket_fill[i]) begin
      bucket_fill[i] = 0;
    end
    key_seen = 1'b0;
    brick_cells = 0;
    brick_displacement = 0;
  endfunction

  // Insert each run of points of one cell as the loader does, for the cell count and D
  function automatic void brick_point(input logic [29:0] point);
    logic [26:0] key;
    int          home;
    key = {point[29:21], point[19:11], point[9:1]};
    if (cell_points.exists(key)) begin
      cell_points[key]++;
    end else begin
      cell_points[key] = 1;
    end
    if (key_seen && key == previous_key) begin
      return;
    end
    key_seen = 1'b1;
    previous_key = key;
    brick_cells++;
    home = cell_bucket(key);
    for (int step = 0; step < 256; step++) begin
      if (bucket_fill[(home + step) % 256] < 4) begin
        bucket_fill[(home + step) % 256]++;
        if (step > brick_displacement) begin
          brick_displacement = step;
        end
        break;
      end
    end
    loading_record.bound = brick_bound(brick_cells, brick_displacement, 0, loading_passes);
  endfunction

  // A dropped brick must find its error bit clear, or the bit could not show this drop. Results
  // alone or error bits alone would not account for every brick: rst_n loses a brick without an
  // error bit, presetn clears the bits, and the sticky bit of a one-beat brick would cover a
  // brick lost behind it.
  function automatic void brick_dropped(input logic order_error);
    int kind;
    kind = order_error ? 1 : 0;
    brick_loading = 1'b0;
    if ((order_error ? sticky_order : sticky_framing) && !drop_excused[kind]) begin
      fail($sformatf("%s: brick dropped by %s error while STATUS still holds an earlier drop's bit, so its own bit cannot be seen",
                     stream_name, order_error ? "an order" : "a framing"));
    end
    drop_unread[kind] = 1'b1;
    drop_excused[kind] = 1'b0;
    if (stream_counts_known && stream_framing_expected + stream_order_expected > 1) begin
      account_kinds.push_back(kind);
    end
  endfunction

  function automatic void brick_drop_ended();
    drop_ended_cycle = cycle;
  endfunction

  function automatic void brick_loaded();
    longint words;
    if (brick_loading) begin
      words = brick_words();
      loading_record.bound = brick_bound(brick_cells, brick_displacement, words, loading_passes);
      note($sformatf("%s: brick of %0d cells, D %0d, %0d point-store words, %0d passes, bound %0d cycles", stream_name,
                     brick_cells, brick_displacement, words, loading_passes, loading_record.bound));
      waiting_records.push_back(loading_record);
    end
    brick_loading = 1'b0;
  endfunction

  function automatic void brick_result(input logic last);
    if (waiting_records.size() == 0) begin
      return;
    end
    waiting_records[0].results++;
    if (last) begin
      void'(waiting_records.pop_front());
    end
  endfunction

  function automatic void status_bits_accounted(input logic [31:0] status);
    if (status[8]) begin
      drop_unread[0] = 1'b0;
    end
    if (status[9]) begin
      drop_unread[1] = 1'b0;
    end
  endfunction

  // Fail at once when a brick overruns its bound; a survey run asserts rst_n and goes on
  task automatic brick_overdue(input string message);
    fail(message);
    if (survey) begin
      brick_lost_request = 1'b1;
    end else begin
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    if (clk_judged && rst_n && !brick_lost_request) begin
      if (brick_loading && s_axis_tvalid) begin
        loading_record.counted++;
        if (loading_record.counted > loading_record.bound) begin
          brick_overdue($sformatf("%s: brick whose first beat was taken at clk %0d still loading after %0d counted cycles, bound %0d",
                                  stream_name, loading_record.first_cycle, loading_record.counted, loading_record.bound));
        end
      end
      if (waiting_records.size() > 0 && !(m_axis_tvalid && !m_axis_tready)) begin
        waiting_records[0].counted++;
        if (waiting_records[0].results == 0 && waiting_records[0].counted > waiting_records[0].bound - WALK_BUDGET) begin
          brick_overdue($sformatf("%s: no first result of the brick whose first beat was taken at clk %0d within %0d counted cycles (bound %0d less the walk's %0d)",
                                  stream_name, waiting_records[0].first_cycle, waiting_records[0].counted,
                                  waiting_records[0].bound, WALK_BUDGET));
        end else if (waiting_records[0].counted > waiting_records[0].bound) begin
          brick_overdue($sformatf("%s: %0d of %0d results of the brick whose first beat was taken at clk %0d within its bound of %0d cycles",
                                  stream_name, waiting_records[0].results, BRICK_RESULTS,
                                  waiting_records[0].first_cycle, waiting_records[0].bound));
        end
      end
    end
  end

  // rst_n ends every brick and may lose an error event on its way; presetn clears STATUS
  always @(negedge rst_n) begin
    brick_loading = 1'b0;
    waiting_records.delete();
    drop_unread[0] = 1'b0;
    drop_unread[1] = 1'b0;
    drop_excused[0] = 1'b1;
    drop_excused[1] = 1'b1;
  end

  always @(negedge presetn) begin
    drop_unread[0] = 1'b0;
    drop_unread[1] = 1'b0;
  end

  initial begin
    forever begin
      wait (brick_lost_request);
      note("survey: rst_n asserted to recover from the lost brick");
      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      brick_lost = 1'b1;
      brick_lost_request = 1'b0;
    end
  end

  // A case stream with several drops: read STATUS until this drop's bit shows, then clear it,
  // so that the next drop of the stream sets it again
  initial begin
    logic [31:0] status;
    int          kind;
    logic        seen;
    forever begin
      wait (account_kinds.size() > 0);
      kind = account_kinds.pop_front();
      seen = 1'b0;
      for (int attempt = 0; attempt < 40 && !seen; attempt++) begin
        register_read(ADDR_STATUS, status);
        seen = status[8 + kind];
      end
      if (!seen) begin
        fail($sformatf("%s: STATUS %08h, the %s bit of a dropped brick never set", stream_name, status,
                       kind ? "order" : "framing"));
      end else if (status[9 - kind] !== (kind ? sticky_framing : sticky_order)) begin
        fail($sformatf("%s: STATUS %08h after a dropped brick, more than its own %s bit", stream_name, status,
                       kind ? "order" : "framing"));
      end
      register_write(ADDR_STATUS, kind ? 32'h0000_0200 : 32'h0000_0100);
      note($sformatf("%s: STATUS %08h read and the %s bit cleared after a dropped brick", stream_name, status,
                     kind ? "order" : "framing"));
    end
  end

  // At the end of a run no brick may be open and every drop's bit must have been read
  function automatic void ledger_close_check();
    if (brick_loading && loader_beat > 0) begin
      fail($sformatf("brick whose first beat was taken at clk %0d neither loaded nor dropped", loading_record.first_cycle));
    end
    if (waiting_records.size() > 0) begin
      fail($sformatf("brick whose first beat was taken at clk %0d has %0d of %0d results at the end of the run",
                     waiting_records[0].first_cycle, waiting_records[0].results, BRICK_RESULTS));
    end
    for (int kind = 0; kind < 2; kind++) begin
      if (drop_unread[kind]) begin
        fail($sformatf("the %s bit of a dropped brick was never read in STATUS", kind ? "order" : "framing"));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_resets(input logic clk_reset, input logic apb_reset);
    if (clk_reset) begin
      rst_n = 1'b0;
      rst_n_asserted_at = $realtime;
      source_abort = 1'b1;
    end
    if (apb_reset) begin
      presetn = 1'b0;
      presetn_asserted_at = $realtime;
      ctrl_expected = CTRL_RESET;
      order_setting = 1'b0;
      hold_setting = 1'b0;
      view_expected = VIEW_RESET;
      sticky_framing = 1'b0;
      sticky_order = 1'b0;
    end
  endtask

  task automatic release_resets(input logic clk_reset, input logic apb_reset);
    if (clk_reset) begin
      rst_n = 1'b1;
    end
    if (apb_reset) begin
      presetn = 1'b1;
    end
  endtask

  // Both resets from the first clk edge; later edges start from here
  task automatic power_on_reset(input real length_ns);
    pclk_offset_ns = real'(2 * $urandom_range(0, 4999)) / 1000.0;
    start_clocks();
    run_sink();
    clk_align();
    assert_resets(1'b1, 1'b1);
    note($sformatf("both resets asserted for %0.1f ns, pclk offset %0.3f ns", length_ns, pclk_offset_ns));
    #(length_ns);
    release_resets(1'b1, 1'b1);
    source_abort = 1'b0;
    sink_enabled = 1'b1;
    run_started_ns = $realtime;
    wait_input_ready("after the power-on reset");
    note("input ready after the power-on reset");
  endtask

  // Wait until the loader takes beats again
  task automatic wait_input_ready(input string where);
    longint start;
    start = cycle;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: s_axis_tready still 0 after %0d cycles", where, cycle - start));
        finish_run();
      end
    end
    #(clk_drive_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Case runs

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] view);
    if (ctrl_expected != ctrl) begin
      register_write(ADDR_CTRL, ctrl);
    end
    if (view_expected != view) begin
      register_write(ADDR_VIEW, view);
    end
  endtask

  task automatic wait_results();
    while ((stream_results_seen < stream_result_count || stream_completed < stream_bricks_expected) && !brick_lost) begin
      @(posedge clk);
    end
    #(clk_drive_ns);
  endtask

  // The loader rules agree with the case files
  task automatic check_stream_counts(input string where);
    if (!stream_counts_known) begin
      return;
    end
    if (stream_completed != stream_bricks_expected || stream_framing_seen != stream_framing_expected
        || stream_order_seen != stream_order_expected) begin
      fail($sformatf("%s: the loader rules give %0d bricks, %0d framing and %0d order errors, meta.hex %0d, %0d and %0d",
                     where, stream_completed, stream_framing_seen, stream_order_seen, stream_bricks_expected,
                     stream_framing_expected, stream_order_expected));
    end
  endtask

  logic  finish_request = 1'b0;
  string finish_where = "";

  initial begin
    forever begin
      wait (finish_request);
      wait_results();
      check_stream_counts(finish_where);
      status_settle(finish_where);
      note($sformatf("%s: %0d results checked, %0d bricks since rst_n", finish_where, stream_results_seen,
                     bricks_done));
      finish_request = 1'b0;
    end
  end

  task automatic finish_stream(input string where);
    finish_where = where;
    finish_request = 1'b1;
    wait (!finish_request);
  endtask

  // Load, configure, offer and check one case
  task automatic run_case(input string name);
    stream_clear("");
    stream_append(name);
    configure(case_ctrl[0], case_view[0]);
    source_send(0, stream_beat_count);
    finish_stream(name);
  endtask

  // A case whose last brick is good: its error bits are cleared before that brick, and stay clear
  task automatic run_case_clearing(input string name);
    int split;
    stream_clear("");
    stream_append(name);
    configure(case_ctrl[0], case_view[0]);
    split = stream_beat_count - BRICK_BEATS;
    source_send(0, split);
    if (loader_beat != 0 || loader_discard || stream_completed != stream_bricks_expected - 1) begin
      fail($sformatf("%s: the last %0d beats are not one brick", name, BRICK_BEATS));
    end
    status_settle({name, ", error bricks"});
    clear_errors();
    status_settle({name, ", error bits written with 1"});
    source_send(split, BRICK_BEATS);
    finish_stream({name, ", good brick after the write of 1"});
  endtask

  // Offer the stream in the first clk edge after a configuration write completes
  task automatic offer_after_write(input logic [11:0] address);
    do begin
      @(posedge pclk);
    end while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == address));
    #0.05;
    source_send(0, stream_beat_count);
  endtask

  // Read STATUS while a brick is in progress
  task automatic expect_busy(input string where);
    logic [31:0] status;
    logic [31:0] bricks;
    register_read(ADDR_STATUS, status);
    register_read(ADDR_BRICKS, bricks);
    if (status[0] !== 1'b1 || bricks != bricks_done) begin
      fail($sformatf("%s: STATUS %08h BRICKS %0d with a brick in progress, expected busy and %0d bricks",
                     where, status, bricks, bricks_done));
    end
  endtask

  task automatic expect_default_case(input string name);
    if (case_ctrl[case_count - 1] != CTRL_RESET || case_view[case_count - 1] != VIEW_RESET) begin
      fail($sformatf("case %s does not use the reset configuration", name));
    end
  endtask

  // A viewpoint mirrored through the centroid of the case's points, for a stale value
  function automatic logic [31:0] mirrored_view(input int which);
    longint sum [3];
    logic [29:0] point;
    int coordinate;
    logic [31:0] view;
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis] = 0;
    end
    for (int i = case_first[which]; i < case_first[which] + case_beats[which]; i++) begin
      for (int half = 0; half < 2; half++) begin
        point = half ? stream_beats[i][61:32] : stream_beats[i][29:0];
        for (int axis = 0; axis < 3; axis++) begin
          sum[axis] += point[10 * axis +: 10];
        end
      end
    end
    view = '0;
    for (int axis = 0; axis < 3; axis++) begin
      coordinate = 2 * int'(sum[axis] / (2 * case_beats[which])) - int'(case_view[which][10 * axis +: 10]);
      coordinate = coordinate < 0 ? 0 : (coordinate > 1023 ? 1023 : coordinate);
      view[10 * axis +: 10] = coordinate[9:0];
    end
    if (view == case_view[which]) begin
      view = view ^ 32'h2008_0200;
    end
    return view;
  endfunction

  // ---------------------------------------------------------------------------
  // Made-up bricks for the loader rules

  // Points with one coordinate bit each, in rising Morton order (x, y, z of bit 0, then bit 1;
  // z, y, x with z lowest)
  function automatic logic [29:0] single_bit_point(input int position, input logic order);
    int bit_index;
    bit_index = position / 3;
    case (position % 3)
      0: return order ? make_point(0, 0, 1 << bit_index) : make_point(1 << bit_index, 0, 0);
      1: return make_point(0, 1 << bit_index, 0);
      default: return order ? make_point(1 << bit_index, 0, 0) : make_point(0, 0, 1 << bit_index);
    endcase
  endfunction

  // Offer made-up beats, then wait for the loader to take new bricks again
  task automatic offer_made_up();
    source_send(0, stream_beat_count);
    clk_wait(4);
    wait_input_ready(stream_name);
  endtask

  // One beat with tlast: a brick dropped at once by an early tlast
  task automatic push_framing_probe();
    stream_push(make_beat(make_point(5, 6, 7), make_point(5, 6, 7), 1'b1));
  endtask

  // Two beats, the second lower in Morton order and with tlast: an order error, or a
  // framing error if the first beat were lost
  task automatic push_order_probe();
    stream_push(make_beat(make_point(1023, 1023, 1023), make_point(1023, 1023, 1023), 1'b0));
    stream_push(make_beat(make_point(0, 0, 0), make_point(0, 0, 0), 1'b1));
  endtask

  // Check the error bits left by made-up bricks, then clear them
  task automatic settle_and_clear(input string where);
    status_settle(where);
    clear_errors();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in the middle of work

  // Hold the chosen resets for length_ns; returns at the release
  task automatic reset_pulse(input logic clk_reset, input logic apb_reset, input real length_ns);
    assert_resets(clk_reset, apb_reset);
    note($sformatf("%s asserted for %0.1f ns", reset_name(clk_reset, apb_reset), length_ns));
    #(length_ns);
    release_resets(clk_reset, apb_reset);
    if (clk_reset) begin
      source_abort = 1'b0;
    end
  endtask

  // An APB read that starts in the first pclk cycle after a reset ends
  task automatic read_at_once(input logic [11:0] address, input logic [31:0] expected, input string where);
    register_checked(1'b0, address, '0, 4, 1'b1, 1'b1, expected, {where, ", first access after the reset"});
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int      repeats;
    longint  interval;
    longint  worst;
    int      count;
    realtime idle_start;
    stream_clear("");
    stream_append("workload");
    repeats = meta[6] < 2 ? 3 : 1;
    for (int i = 1; i < repeats; i++) begin
      stream_append("workload");
    end
    configure(case_ctrl[0], case_view[0]);
    clk_wait(200);
    source_send(0, stream_beat_count);
    finish_stream("workload");

    // Interval between the first beats of consecutive bricks
    count = completed_first_cycles.size();
    worst = 0;
    for (int i = 1; i < count; i++) begin
      interval = completed_first_cycles[i] - completed_first_cycles[i - 1];
      note($sformatf("workload: first beats of bricks %0d and %0d are %0d cycles apart", i - 1, i, interval));
      if (interval > worst) begin
        worst = interval;
      end
    end
    if (count < 2) begin
      fail("workload: fewer than two bricks completed");
    end else begin
      $display("FIGURE brick_cycles %0d", worst);
      $display("FIGURE load_start_ns %0.1f", completed_first_ns[count - 2]);
      $display("FIGURE load_end_ns %0.1f", completed_first_ns[count - 1]);
    end

    // Idle window with pclk running and nothing queued
    clk_wait(500);
    idle_start = $realtime;
    clk_wait(3000);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (s_axis_tready !== 1'b1 || m_axis_tvalid !== 1'b0) begin
      fail("workload: the ports are not idle in the idle window");
    end
  endtask

  task automatic test_table();
    run_case("full_table");

    // rst_n alone while beats are loaded; the brick starts again in the first cycle after it
    stream_clear("");
    stream_append("cfg_p1");
    configure(case_ctrl[0], case_view[0]);
    fork
      source_send(0, stream_beat_count);
      begin
        wait (beats_accepted >= 200);
        clk_wait($urandom_range(0, 3));
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      end
    join
    stream_restart();

    // presetn alone during the search of that brick; it completes with the values it latched
    fork
      source_send(0, stream_beat_count);
      read_at_once(ADDR_CTRL, case_ctrl[0], "rst_n during loading");
      begin
        wait (stream_completed == 1);
        clk_wait(2000);
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        read_at_once(ADDR_CTRL, CTRL_RESET, "presetn during a brick");
        expect_configuration("after presetn during a brick");
      end
    join
    finish_stream("cfg_p1 after rst_n during loading and presetn during its search");

    // The next brick uses the reset values; input gaps, and presetn again during its results
    gap_mode = 1;
    stream_clear("");
    stream_append("duplicates");
    expect_default_case("duplicates");
    fork
      source_send(0, stream_beat_count);
      begin
        wait (stream_results_seen >= 500);
        clk_align();
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        read_at_once(ADDR_VIEW, VIEW_RESET, "presetn during results");
      end
    join
    finish_stream("duplicates with presetn during its results");
    gap_mode = 0;

    // Extremes with random output backpressure, and STATUS read during the brick
    sink_mode = 1;
    stream_clear("");
    stream_append("extremes");
    configure(case_ctrl[0], case_view[0]);
    fork
      source_send(0, stream_beat_count);
      begin
        wait (beats_accepted > 0);
        clk_wait(2000);
        expect_busy("extremes");
      end
    join
    finish_stream("extremes");
    sink_mode = 0;
  endtask

  task automatic test_surface();

    // Noise in the ignored bits, long input gaps, and output stalls with one across an idle gap
    scramble_ignored = 1'b1;
    gap_mode = 2;
    stall_before = 500;
    stall_length = 2000;
    stall_before_last = 4000;
    stream_clear("");
    stream_append("sparse");
    configure(case_ctrl[0], case_view[0]);
    fork
      source_send(0, stream_beat_count);
      begin
        wait (result_in_brick == BRICK_RESULTS - 1 && stall_left > 1000);
        clk_wait(1000);
        if (m_axis_tvalid !== 1'b1) begin
          fail("sparse: the last result beat is not offered during the stall");
        end
        expect_busy("sparse, last result beat held");
      end
    join
    finish_stream("sparse");
    scramble_ignored = 1'b0;
    gap_mode = 0;
    stall_before = -1;
    stall_before_last = 0;

    // Viewpoint at a corner, offered after a long idle time, with random backpressure
    stream_clear("");
    stream_append("view_corner");
    configure(case_ctrl[0], case_view[0]);
    clk_wait(3000);
    sink_mode = 1;
    source_send(0, stream_beat_count);
    finish_stream("view_corner");
    sink_mode = 0;

    // Labels decided by ties: the 45-degree face and the clusters near a tie
    run_case("diagonal");

    // Isolated clusters over three passes: both loop slots in flight, kept ties and lone points
    run_case("clusters");
  endtask

  // Time the box brick at weight 0 with one pass and with three. Weight 0 keeps every initial
  // label, so the results and the walk are the same, and the bricks differ by two passes only.
  task automatic pass_length_check();
    longint single_pass;
    longint difference;
    stream_clear("");
    stream_append("cfg_p15_w0");
    configure(32'h0000_0001, case_view[0]);
    source_send(0, stream_beat_count);
    finish_stream("cfg_p15_w0 with one pass");
    single_pass = last_brick_cycles;

    stream_clear("");
    stream_append("cfg_p15_w0");
    configure(32'h0000_0003, case_view[0]);
    source_send(0, stream_beat_count);
    finish_stream("cfg_p15_w0 with three passes");
    difference = last_brick_cycles - single_pass;
    note($sformatf("pass length: %0d cycles with one pass, %0d with three, %0d per further pass",
                   single_pass, last_brick_cycles, difference / 2));
    if (difference != 2 * PASS_CYCLES) begin
      fail($sformatf("pass length: three passes take %0d cycles more than one, expected 2 x %0d",
                     difference, PASS_CYCLES));
    end
  endtask

  task automatic test_config();
    logic [31:0] stale_ctrl;
    logic [31:0] stale_view;

    // A CTRL write while idle, and the brick offered as it completes
    stream_clear("");
    stream_append("cfg_p1");
    configure(ctrl_expected, case_view[0]);
    clk_wait(2000);
    note("cfg_p1: CTRL written while idle, brick offered as the write completes");
    fork
      register_write(ADDR_CTRL, case_ctrl[0]);
      offer_after_write(ADDR_CTRL);
    join
    finish_stream("cfg_p1");

    // CTRL and VIEW back to back after stale values, and the brick offered at once
    stream_clear("");
    stream_append("cfg_p0");
    stale_ctrl = case_ctrl[0] ^ 32'h0000_5A03;
    stale_view = mirrored_view(0);
    configure(stale_ctrl, stale_view);
    clk_wait(2000);
    note($sformatf("cfg_p0: CTRL and VIEW written back to back after CTRL %08h VIEW %08h", stale_ctrl,
                   stale_view));
    fork
      begin
        register_write(ADDR_CTRL, case_ctrl[0]);
        register_write(ADDR_VIEW, case_view[0]);
      end
      offer_after_write(ADDR_VIEW);
    join
    finish_stream("cfg_p0");

    // rst_n alone after a CTRL write; the next brick is offered in the first cycle after it
    stream_clear("");
    stream_append("cfg_p15_w0");
    stream_append("cfg_w255");
    configure(case_ctrl[0], case_view[0]);
    clk_wait(100);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    note("cfg_p15_w0: brick offered in the first cycle after rst_n");

    // CTRL and VIEW written during the brick go to the next one
    fork
      source_send(case_first[0], case_beats[0]);
      begin
        wait (beats_accepted >= 1);
        register_write(ADDR_CTRL, case_ctrl[1]);
        register_write(ADDR_VIEW, case_view[1]);
      end
    join
    source_send(case_first[1], case_beats[1]);
    finish_stream("cfg_p15_w0 then cfg_w255");
    expect_configuration("after cfg_w255");

    // Check the length of a pass
    pass_length_check();

    // presetn alone after the bricks: the status is copied again
    clk_align();
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    read_at_once(ADDR_BRICKS, 32'h0, "presetn after the bricks");
    status_settle("status copied again after presetn");
    expect_configuration("after presetn");
  endtask

  // Adjacent points of a rising Morton sequence swapped, one brick each, in the convention that
  // CTRL.ORDER holds
  task automatic morton_checks();
    logic [29:0] points [32];
    logic [29:0] swap;
    int          count;
    for (int variant = -3; variant < 29; variant++) begin
      stream_clear("morton");
      count = 30;
      for (int i = 0; i < 30; i++) begin
        points[i] = single_bit_point(i, order_setting);
      end
      if (variant >= 0) begin
        swap = points[variant];
        points[variant] = points[variant + 1];
        points[variant + 1] = swap;
      end else if (variant == -2) begin
        // Equal codes are in order
        points[30] = points[29];
        points[31] = points[29];
        count = 32;
      end
      for (int k = 0; k < count / 2; k++) begin
        stream_push(make_beat(points[2 * k], points[2 * k + 1], k == count / 2 - 1));
      end
      if (variant == -3) begin
        // Order error and early tlast on the same beat: the order error is reported
        stream_beats[2][29:0] = make_point(0, 0, 0);
        stream_beats[2][64] = 1'b1;
        stream_beat_count = 3;
      end
      scramble_ignored = 1'b1;
      offer_made_up();
      scramble_ignored = 1'b0;
      if (variant >= 0 && !sticky_order || variant < -1 && variant != -3 && !sticky_framing
          || variant == -3 && (!sticky_order || sticky_framing)) begin
        fail($sformatf("bench: Morton variant %0d gives framing %b order %b", variant, sticky_framing,
                       sticky_order));
      end
      settle_and_clear($sformatf("Morton order, variant %0d", variant));
    end
    note($sformatf("Morton order checked on 32 made-up bricks, ORDER %b", order_setting));

    // No tlast on beat 511: the brick is dropped and beats are discarded up to the next tlast
    stream_clear("missing tlast");
    for (int k = 0; k < 514; k++) begin
      stream_push(make_beat(make_point(3, 3, 3), make_point(3, 3, 3), k == 513));
    end
    offer_made_up();
    if (!sticky_framing || sticky_order) begin
      fail("bench: the missing tlast brick is not a framing error");
    end
    settle_and_clear("missing tlast");
  endtask

  // Wait until pclk edge number `number` has passed
  task automatic pclk_edge_wait(input longint number);
    while (pcycle < number) begin
      @(posedge pclk);
      #0.5;
    end
  endtask

  // A framing probe offered at a fixed point after a pclk edge, and one STATUS access that
  // completes `offset` pclk edges later; returns the framing bit read or left after the access
  task automatic probe_with_access(input real delay_ns, input int offset, input logic write,
                                   output logic framing_bit);
    longint      base_edge;
    logic [31:0] data;
    logic        aborted;
    wait_input_ready("set and clear");
    clk_wait(100);
    @(posedge pclk);
    #0.5;
    base_edge = pcycle + 4;
    stream_clear("framing probe");
    push_framing_probe();
    fork
      begin
        pclk_edge_wait(base_edge);
        #(delay_ns);
        source_send(0, 1);
      end
      begin
        pclk_edge_wait(base_edge + offset - 3);
        register_access(write, ADDR_STATUS, 32'h0000_0100, 0, 1'b0, data, aborted);
      end
    join
    framing_bit = data[8];

    // Let the event arrive before clearing, so that no probe leaves the bit to the next
    clk_wait(300);
    register_read(ADDR_STATUS, data);
    if (write) begin
      framing_bit = data[8];
    end else if (data[8] !== 1'b1) begin
      fail($sformatf("set and clear: STATUS %08h after a framing probe", data));
    end
    clear_errors();
    register_expect(ADDR_STATUS, 32'h0, "set and clear, bits written with 1");
  endtask

  // Writes of 1 to STATUS[8] around the pclk edge at which a framing event sets it. A read that
  // completes at edge R first sees the bit; the bit was set at edge R-1 if prdata follows the
  // register at once, or at R-2 if prdata is registered at the setup edge, and the ports cannot
  // tell the two apart. A write at R-3 or R-2 is not after the set, so the bit must stay set; a
  // write at R is after it, so the bit must clear; a write at R-1 is reported.
  task automatic set_and_clear_check();
    int   first_seen [2];
    logic bit_value;
    logic bit_written [4];
    real  delay_ns;
    logic done;
    done = 1'b0;
    for (int attempt = 0; attempt < 4 && !done; attempt++) begin
      delay_ns = 1.5 + 2.5 * attempt;

      // The first read that sees the bit, twice, to be sure the edge is repeatable
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        first_seen[repeat_count] = -1;
        for (int offset = 1; offset < 12 && first_seen[repeat_count] < 0; offset++) begin
          probe_with_access(delay_ns, offset, 1'b0, bit_value);
          if (bit_value) begin
            first_seen[repeat_count] = offset;
          end
        end
      end
      if (first_seen[0] < 3 || first_seen[0] != first_seen[1]) begin
        note($sformatf("set and clear: reads first saw the bit at edges %0d and %0d with the probe %0.1f ns after an edge, trying another point",
                       first_seen[0], first_seen[1], delay_ns));
        continue;
      end

      // Writes of 1 completing at edges R-3 to R
      for (int k = 0; k < 4; k++) begin
        probe_with_access(delay_ns, first_seen[0] - 3 + k, 1'b1, bit_written[k]);
      end
      note($sformatf("set and clear: reads first see STATUS[8] at pclk edge %0d; after a write of 1 at edges %0d to %0d the bit reads %b %b %b %b",
                     first_seen[0], first_seen[0] - 3, first_seen[0], bit_written[0], bit_written[1],
                     bit_written[2], bit_written[3]));
      if (bit_written[3] !== 1'b0) begin
        continue;
      end
      done = 1'b1;
      if (bit_written[0] !== 1'b1 || bit_written[1] !== 1'b1) begin
        fail($sformatf("a write of 1 to STATUS[8] at or before the pclk edge of a framing event left the bit clear (edges %0d and %0d read %b %b)",
                       first_seen[0] - 3, first_seen[0] - 2, bit_written[0], bit_written[1]));
      end
    end
    if (!done) begin
      fail("set and clear: the framing event never set STATUS[8] at a repeatable pclk edge");
    end
  endtask

  // Order probes offered 0 to 47 cycles after the loader opens again, across the root gate closing
  task automatic gate_sweep();
    longint opened;
    stream_clear("gate sweep");
    push_order_probe();
    source_send(0, stream_beat_count);
    for (int delay = 0; delay < 48; delay++) begin
      fork
        settle_and_clear($sformatf("gate sweep, delay %0d", delay));
        begin
          while (s_axis_tready !== 1'b0) begin
            @(posedge clk);
          end
          while (s_axis_tready !== 1'b1) begin
            @(posedge clk);
          end
          opened = cycle;
        end
      join
      if (cycle - opened > delay) begin
        note($sformatf("gate sweep: status check ended %0d cycles after the loader opened", cycle - opened));
      end
      while (cycle - opened < delay) begin
        @(posedge clk);
      end
      #(clk_drive_ns);
      stream_clear("gate sweep");
      push_order_probe();
      source_send(0, stream_beat_count);
    end
    settle_and_clear("gate sweep end");
    note("gate sweep: 49 order probes");
  endtask

  task automatic test_errors();

    // Error bricks, a write of 1, then the good brick leaves the bits clear
    run_case_clearing("framing");
    run_case_clearing("order");

    // A dropped brick and the same brick again
    run_case("resend");
    clear_errors();

    morton_checks();
    set_and_clear_check();
    gate_sweep();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] offsets [$];

    // Reset values, reads back to back
    register_expect(ADDR_ID, id_expected, "reset value");
    register_expect(ADDR_CTRL, CTRL_RESET, "reset value");
    register_expect(ADDR_STATUS, 32'h0, "reset value");
    register_expect(ADDR_BRICKS, 32'h0, "reset value");
    register_expect(ADDR_BRICK_CYCLES, 32'h0, "reset value");
    register_expect(ADDR_VIEW, VIEW_RESET, "reset value");

    // Writes to read-only registers are ignored
    register_write(ADDR_ID, 32'hFFFF_FFFF);
    register_write(ADDR_BRICKS, 32'hFFFF_FFFF);
    register_write(ADDR_BRICK_CYCLES, 32'hFFFF_FFFF);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDR_ID, id_expected, "after a write");
    register_expect(ADDR_BRICKS, 32'h0, "after a write");
    register_expect(ADDR_BRICK_CYCLES, 32'h0, "after a write");
    register_expect(ADDR_STATUS, 32'h0, "after a write of ones");

    // Unused bits of CTRL and VIEW read 0
    register_write(ADDR_CTRL, 32'hFFFF_FFFF);
    register_expect(ADDR_CTRL, CTRL_MASK, "all ones written");
    register_write(ADDR_VIEW, 32'hFFFF_FFFF);
    register_expect(ADDR_VIEW, 32'h3FFF_FFFF, "all ones written");
    register_write(ADDR_CTRL, 32'h0);
    register_write(ADDR_VIEW, 32'h0);
    expect_configuration("zeros written");
    clk_wait(100);
    register_write(ADDR_CTRL, CTRL_RESET);
    clk_wait(30);
    register_write(ADDR_VIEW, VIEW_RESET);

    // Unmapped and misaligned offsets
    offsets = '{12'h018, 12'h01C, 12'h020, 12'h024, 12'h040, 12'h080, 12'h0FC, 12'h100, 12'h200, 12'h400,
                12'h800, 12'hFFC, 12'hFF4, 12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009,
                12'h00A, 12'h00B, 12'h00D, 12'h00E, 12'h00F, 12'h011, 12'h013, 12'h015, 12'h016, 12'h017,
                12'h804, 12'h814};
    for (int i = 0; i < 4; i++) begin
      offsets.push_back(12'h018 + 12'($urandom_range(0, 1017)) * 4);
    end
    foreach (offsets[i]) begin
      register_read(offsets[i], data);
      register_write(offsets[i], 32'hFFFF_FFFF);
    end
    expect_configuration("after writes to unmapped offsets");
    register_expect(ADDR_STATUS, 32'h0, "after writes to unmapped offsets");
    note($sformatf("%0d unmapped and misaligned offsets read and written", offsets.size()));

    // Error bits: set by drops, cleared one at a time by writes of 1
    stream_clear("framing probe");
    push_framing_probe();
    offer_made_up();
    stream_clear("order probe");
    push_order_probe();
    offer_made_up();
    status_settle("both error bits set");
    register_write(ADDR_STATUS, 32'h0000_0100);
    register_expect(ADDR_STATUS, 32'h0000_0200, "framing bit written with 1");
    register_write(ADDR_STATUS, 32'h0000_0000);
    register_expect(ADDR_STATUS, 32'h0000_0200, "zero written");
    register_write(ADDR_STATUS, 32'hFFFF_FCFF);
    register_expect(ADDR_STATUS, 32'h0000_0200, "ones written outside the error bits");
    register_write(ADDR_STATUS, 32'h0000_0200);
    register_expect(ADDR_STATUS, 32'h0000_0000, "order bit written with 1");

    // rst_n alone while idle; a CTRL write during it completes at once
    clk_wait(2000);
    clk_align();
    assert_resets(1'b1, 1'b0);
    note("rst_n asserted while idle");
    repeat (3) @(posedge pclk);
    begin
      logic aborted;
      register_access(1'b1, ADDR_CTRL, 32'h0000_4001, 0, 1'b0, data, aborted);
    end
    #(40.0);
    release_resets(1'b1, 1'b0);
    source_abort = 1'b0;
    wait_input_ready("after rst_n while idle");
    register_expect(ADDR_CTRL, 32'h0000_4001, "written during rst_n");
    status_settle("after rst_n while idle");

    // presetn alone while idle, with a read in the first cycle after it
    clk_wait(2000);
    clk_align();
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    read_at_once(ADDR_CTRL, CTRL_RESET, "presetn while idle");
    register_expect(ADDR_ID, id_expected, "after presetn");
    register_expect(ADDR_STATUS, 32'h0, "after presetn");
    expect_configuration("after presetn");
    status_settle("after presetn while idle");

    // The loader and the status copy work after both
    stream_clear("order probe");
    push_order_probe();
    offer_made_up();
    settle_and_clear("order probe after the idle resets");
  endtask

  task automatic test_resets();

    // rst_n alone during the results: no further result beat
    stream_clear("");
    stream_append("cfg_p0");
    configure(case_ctrl[0], case_view[0]);
    fork
      source_send(0, stream_beat_count);
      begin
        wait (stream_results_seen >= 300);
        clk_align();
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      end
    join
    note($sformatf("rst_n cut the results after %0d beats", stream_results_seen));

    // Both resets during loading; a probe and a read in the first cycle after them
    stream_restart();
    fork
      source_send(0, stream_beat_count);
      read_at_once(ADDR_CTRL, case_ctrl[0], "rst_n during results");
      begin
        wait (beats_accepted >= 100);
        clk_align();
        reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
      end
    join
    stream_clear("framing probe");
    push_framing_probe();
    fork
      offer_made_up();
      read_at_once(ADDR_CTRL, CTRL_RESET, "both resets during loading");
    join
    settle_and_clear("after both resets during loading");
    expect_configuration("after both resets during loading");

    // Overlapping resets in both orders, each at the minimum length
    for (int order = 0; order < 2; order++) begin
      clk_wait(500);
      clk_align();
      fork
        begin
          if (order == 1) #(15.0);
          reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        end
        begin
          if (order == 0) #(15.0);
          reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
      stream_clear("framing probe");
      push_framing_probe();
      fork
        offer_made_up();
        read_at_once(ADDR_CTRL, CTRL_RESET, "overlapping resets");
      join
      settle_and_clear($sformatf("overlapping resets, order %0d", order));
    end
  endtask

  // Resets at each clk cycle of a configuration copy and of a status copy
  task automatic test_sweep();
    logic [31:0] data;
    logic        aborted;
    logic [31:0] value;
    int          first_step;
    int          last_step;
    realtime     setup_at;
    logic        clk_reset;
    logic        apb_reset;
    string       where;

    // Steps from just before the access phase to just after the write completes
    clk_wait(200);
    fork
      register_write(ADDR_CTRL, 32'h0000_2003);
      begin
        @(posedge apb_psel);
        setup_at = $realtime;
      end
    join
    first_step = int'((PCLK_NS - 1.0) / clk_ns) - 3;
    last_step = int'((u_apb.completed_at - setup_at) / clk_ns) + 4;
    note($sformatf("sweep: a configuration write completes %0.1f ns after its setup phase, reset starts %0d to %0d cycles after it",
                   u_apb.completed_at - setup_at, first_step, last_step));

    for (int kind = 0; kind < 3; kind++) begin
      clk_reset = kind != 1;
      apb_reset = kind != 0;

      // Resets across a configuration copy; both resets together at every second step
      for (int step = first_step; step <= last_step; step += (kind == 2) ? 2 : 1) begin
        where = $sformatf("configuration sweep, %s at step %0d", reset_name(clk_reset, apb_reset), step);
        // ORDER changes at every probe step and alternates between them
        value = (step % 2) ? 32'h0000_2003 : 32'h0000_7F05;
        value[16] = step % 4 < 2;
        wait_input_ready(where);
        clk_align();
        fork
          begin
            register_access(1'b1, ADDR_CTRL, value, 99, 1'b0, data, aborted);
            // The pclk copy of rst_n reaches the write through two pclk flops, so the write
            // completes at the fifth pclk edge after the assertion at the latest
            if (kind == 0 && rst_n_asserted_at > setup_at
                && u_apb.completed_at > rst_n_asserted_at + 5.0 * PCLK_NS) begin
              fail($sformatf("%s: the CTRL write pending at rst_n completed %0.1f ns after it", where,
                             u_apb.completed_at - rst_n_asserted_at));
            end
          end
          begin
            @(posedge apb_psel);
            setup_at = $realtime;
            #(clk_drive_ns);
            repeat (step) @(posedge clk);
            #(clk_drive_ns);
            reset_pulse(clk_reset, apb_reset, RESET_MIN_NS);
          end
        join

        // Probe at every second step and read in the first cycle after the resets
        if (step % 2 == 0) begin
          stream_clear("order probe");
          push_order_probe_of(1'b0);
          fork
            source_send(0, stream_beat_count);
            read_at_once(ADDR_CTRL, ctrl_expected, where);
          join
          check_order_probe(1'b0, ctrl_expected[16], where);
          settle_and_clear(where);
        end else begin
          read_at_once(ADDR_CTRL, ctrl_expected, where);
        end
      end
      note($sformatf("sweep: %s across a configuration copy", reset_name(clk_reset, apb_reset)));

      // Resets across a status copy
      for (int step = 0; step <= last_step - first_step; step += (kind == 2) ? 2 : 1) begin
        where = $sformatf("status sweep, %s at step %0d", reset_name(clk_reset, apb_reset), step);
        wait_input_ready(where);
        stream_clear("framing probe");
        push_framing_probe();
        fork
          source_send(0, 1);
          begin
            wait (beats_accepted == 1);
            #(clk_drive_ns);
            repeat (step) @(posedge clk);
            #(clk_drive_ns);
            reset_pulse(clk_reset, apb_reset, RESET_MIN_NS);
          end
        join

        // The first event may be lost with the copy; the second probe's must arrive
        stream_clear("framing probe");
        push_framing_probe();
        fork
          source_send(0, stream_beat_count);
          read_at_once(ADDR_BRICKS, 32'h0, where);
        join
        sticky_framing = 1'b1;
        settle_and_clear(where);
      end
      note($sformatf("sweep: %s across a status copy", reset_name(clk_reset, apb_reset)));
    end

    // A brick with the last configuration written
    wait_input_ready("sweep end");
    run_case("cfg_p0");
  endtask

  // ---------------------------------------------------------------------------
  // Point order

  // One beat with tlast whose points rise in one convention only: a convention that accepts
  // the beat drops the brick by its early tlast, the other by an order error
  task automatic push_order_probe_of(input logic order);
    if (order) begin
      stream_push(make_beat(make_point(0, 0, 1), make_point(1, 0, 0), 1'b1));
    end else begin
      stream_push(make_beat(make_point(1, 0, 0), make_point(0, 0, 1), 1'b1));
    end
  endtask

  // The error that a probe of one convention raised in the bench's rules, against the expected ORDER
  task automatic check_order_probe(input logic order, input logic expected_order, input string where);
    if (sticky_framing !== (order == expected_order) || sticky_order !== (order != expected_order)) begin
      fail($sformatf("%s: probe of ORDER %b gives framing %b order %b, expected ORDER %b", where, order,
                     sticky_framing, sticky_order, expected_order));
    end
  endtask

  // Offer the probe of one convention, then check the error bits of the bench and of STATUS
  task automatic order_probe(input logic order, input logic expected_order, input string where);
    stream_clear("order probe");
    push_order_probe_of(order);
    offer_made_up();
    check_order_probe(order, expected_order, where);
    settle_and_clear(where);
  endtask

  // A case of one brick whose order error must drop it at its first beat
  task automatic expect_dropped(input string where);
    if (stream_completed != 0 || stream_order_seen != 1 || stream_framing_seen != 0 || !sticky_order) begin
      fail($sformatf("%s: %0d bricks, %0d order and %0d framing errors, expected one drop by an order error",
                     where, stream_completed, stream_order_seen, stream_framing_seen));
    end
  endtask

  task automatic expect_completed(input int count, input string where);
    if (stream_completed != count || stream_order_seen != 0 || stream_framing_seen != 0) begin
      fail($sformatf("%s: %0d bricks, %0d order and %0d framing errors, expected %0d bricks", where,
                     stream_completed, stream_order_seen, stream_framing_seen, count));
    end
  endtask

  task automatic test_order();

    // Reset values and ORDER read back
    register_expect(ADDR_ID, id_expected, "reset value");
    register_expect(ADDR_CTRL, CTRL_RESET, "reset value, ORDER 0");
    register_write(ADDR_CTRL, CTRL_ORDER);
    register_expect(ADDR_CTRL, CTRL_ORDER, "ORDER alone written");
    register_write(ADDR_CTRL, CTRL_RESET);
    register_expect(ADDR_CTRL, CTRL_RESET, "ORDER written back to 0");

    // A z-lowest brick under the reset value is dropped at its first beat
    stream_clear("");
    stream_append("order_z_dropped");
    expect_default_case("order_z_dropped");
    source_send(0, stream_beat_count);
    finish_stream("order_z_dropped");
    expect_dropped("z-lowest brick, ORDER 0");
    clear_errors();

    // ORDER written while the root clock is stopped; the z-lowest brick offered as the write completes
    stream_clear("");
    stream_append("order_z");
    configure(case_ctrl[0] & ~CTRL_ORDER, case_view[0]);
    clk_wait(2000);
    note("order_z: ORDER written while idle, brick offered as the write completes");
    fork
      register_write(ADDR_CTRL, case_ctrl[0]);
      offer_after_write(ADDR_CTRL);
    join
    finish_stream("order_z after a write of ORDER while idle");
    expect_completed(1, "z-lowest brick, ORDER 1 written while idle");

    // An x-lowest brick under ORDER 1 is dropped at its first beat
    stream_clear("");
    stream_append("order_x_dropped");
    configure(case_ctrl[0], case_view[0]);
    source_send(0, stream_beat_count);
    finish_stream("order_x_dropped");
    expect_dropped("x-lowest brick, ORDER 1");
    clear_errors();

    // ORDER written while a brick loads: that brick keeps its setting, the next one takes the new one
    stream_clear("");
    stream_append("order_z");
    stream_append("order_x");
    stream_append("order_z");
    configure(case_ctrl[0], case_view[0]);
    for (int i = 0; i < 2; i++) begin
      fork
        source_send(case_first[i], case_beats[i]);
        begin
          wait (beats_accepted >= case_first[i] + 200);
          register_write(ADDR_CTRL, case_ctrl[i + 1]);
          if (stream_completed != i || loader_beat == 0) begin
            fail($sformatf("ORDER write %0d completed outside the loading of brick %0d (beat %0d)", i, i,
                           loader_beat));
          end
          note($sformatf("ORDER %b written at beat %0d of brick %0d", case_ctrl[i + 1][16], loader_beat, i));
        end
      join
    end
    source_send(case_first[2], case_beats[2]);
    finish_stream("order_z, order_x and order_z with ORDER written during loading");
    expect_completed(3, "ORDER written during loading");
    expect_configuration("after the bricks");

    // Every adjacent pair of single-bit points with z lowest
    morton_checks();
  endtask

  task automatic test_order_resets();

    // rst_n alone keeps CTRL, so ORDER stays 1 and is copied again before the first beat
    stream_clear("");
    stream_append("order_z");
    configure(case_ctrl[0], case_view[0]);
    order_probe(1'b1, 1'b1, "ORDER 1 before rst_n");
    stream_clear("");
    stream_append("order_z");
    clk_align();
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    note("order_z: offered in the first cycle after rst_n alone, ORDER 1 expected");
    fork
      source_send(0, stream_beat_count);
      read_at_once(ADDR_CTRL, case_ctrl[0], "rst_n alone with ORDER 1");
    join
    finish_stream("order_z after rst_n alone");
    expect_completed(1, "z-lowest brick after rst_n alone");

    // presetn alone resets CTRL, so ORDER is 0 again and the z-lowest brick is dropped
    order_probe(1'b1, 1'b1, "ORDER 1 before presetn");
    stream_clear("");
    stream_append("order_z_dropped");
    clk_align();
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    note("order_z_dropped: offered in the first cycle after presetn alone, ORDER 0 expected");
    fork
      source_send(0, stream_beat_count);
      read_at_once(ADDR_CTRL, CTRL_RESET, "presetn alone with ORDER 1");
    join
    finish_stream("order_z_dropped after presetn alone");
    expect_dropped("z-lowest brick after presetn alone");
    clear_errors();
    order_probe(1'b0, 1'b0, "after presetn alone");

    // Both resets together: ORDER is 0 again
    register_write(ADDR_CTRL, CTRL_RESET | CTRL_ORDER);
    order_probe(1'b1, 1'b1, "ORDER 1 before both resets");
    stream_clear("");
    stream_append("order_z_dropped");
    clk_align();
    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
    note("order_z_dropped: offered in the first cycle after both resets, ORDER 0 expected");
    fork
      source_send(0, stream_beat_count);
      read_at_once(ADDR_CTRL, CTRL_RESET, "both resets with ORDER 1");
    join
    finish_stream("order_z_dropped after both resets");
    expect_dropped("z-lowest brick after both resets");
    clear_errors();
    order_probe(1'b0, 1'b0, "after both resets");
    expect_configuration("after both resets");
  endtask

  // Bricks of 1,024 scattered cells back to back. The watchdogs grow with the brick count, because
  // the search of such a brick moves nothing at the ports for millions of cycles.
  task automatic test_scatter();
    int count;
    stream_clear("");
    stream_append("scatter");
    cycle_limit = cycle + stream_bricks_expected * SCATTER_BRICK_LIMIT;
    progress_limit = SCATTER_BRICK_LIMIT;
    report_every = SCATTER_REPORT_CYCLES;
    note($sformatf("scatter: watchdog at clk %0d, %0d cycles without a transfer", cycle_limit, progress_limit));
    configure(case_ctrl[0], case_view[0]);
    clk_wait(200);
    source_send(0, stream_beat_count);
    finish_stream("scatter");

    // Brick time, first beat to last result, and the interval between first beats
    count = completed_brick_cycles.size();
    if (count != stream_bricks_expected || completed_first_cycles.size() != count) begin
      fail($sformatf("scatter: %0d brick times and %0d first beats for %0d bricks", count,
                     completed_first_cycles.size(), stream_bricks_expected));
    end
    for (int i = 0; i < count; i++) begin
      note($sformatf("scatter: brick %0d took %0d cycles (%0.1f us)", i, completed_brick_cycles[i],
                     completed_brick_cycles[i] * clk_ns / 1000.0));
      $display("FIGURE scatter_brick_cycles %0d", completed_brick_cycles[i]);
    end
    for (int i = 1; i < completed_first_cycles.size(); i++) begin
      $display("FIGURE scatter_interval_cycles %0d", completed_first_cycles[i] - completed_first_cycles[i - 1]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // HOLD and HELD

  localparam real HELD_SETTLE_NS = 200.0;
  longint offered_cycle = 0;

  // No first beat may be admitted while HOLD is 1, except once the copy of a release has arrived
  always @(negedge clk) begin
    if (clk_judged && rst_n && hold_setting && loader_beat == 0 && !loader_discard && s_axis_tready === 1'b1
        && !release_pending()) begin
      fail("s_axis_tready is 1 for a first beat while HOLD is 1");
    end
  end

  // HELD must not be read while a brick is in the engine. A read soon after a first beat may still
  // return the status copied before the release.
  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && apb_pready && !apb_pwrite && apb_paddr == ADDR_STATUS
        && apb_prdata[1] === 1'b1 && (loader_beat > 0 || loader_discard || expect_queue.size() > 0)
        && $realtime - loader_first_ns > HELD_SETTLE_NS) begin
      fail($sformatf("%s: STATUS %08h shows HELD with a brick in the engine (%0d beats loaded, %0d results to come)",
                     stream_name, apb_prdata, loader_beat, expect_queue.size()));
    end
  end

  // Offer beats and return at once
  task automatic source_start(input int first, input int count);
    source_first = first;
    source_count = count;
    source_request = 1'b1;
  endtask

  // Wait for the offer to be taken, for at most `limit` cycles
  task automatic source_finish(input longint limit, input string where);
    longint start;
    start = cycle;
    while (source_request) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d beats not taken after %0d cycles", where, source_count - source_accepted,
                       source_count, limit));
        finish_run();
      end
    end
    #(clk_drive_ns);
  endtask

  // Start an offer just after the pclk edge at which a write to `address` completes
  task automatic start_after_write(input logic [11:0] address, input int first, input int count);
    do begin
      @(posedge pclk);
    end while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == address));
    #0.05;
    offered_cycle = cycle;
    source_start(first, count);
  endtask

  // Stop clk low, and start it again on its own phase
  task automatic clk_stop();
    clk_stopped = 1'b1;
    wait (clk == 1'b0);
    note("clk stopped");
  endtask

  task automatic clk_start();
    clk_stopped = 1'b0;
    note("clk started again");
  endtask

  // Poll STATUS until HELD reads 1. By then every result must have been sent and no beat of a
  // brick may be left.
  task automatic wait_held(input longint limit, input string where);
    logic [31:0] status;
    longint      start;
    int          reads;
    start = cycle;
    status = '0;
    reads = 0;
    while (status[1] !== 1'b1 && cycle - start <= limit) begin
      register_read(ADDR_STATUS, status);
      reads++;
    end
    if (status[1] !== 1'b1) begin
      fail($sformatf("%s: HELD still 0 after %0d reads of STATUS in %0d cycles", where, reads, cycle - start));
    end else begin
      note($sformatf("%s: HELD read 1 after %0d reads, %0d cycles", where, reads, cycle - start));
      if (status[0] !== 1'b0 || expect_queue.size() != 0 || loader_beat != 0 || loader_discard) begin
        fail($sformatf("%s: STATUS %08h with %0d results to come, %0d beats loaded, discard %b", where, status,
                       expect_queue.size(), loader_beat, loader_discard));
      end
    end
  endtask

  // HOLD written with the values in ctrl_expected, then HELD polled
  task automatic hold_and_wait(input string where);
    register_write(ADDR_CTRL, ctrl_expected | CTRL_HOLD);
    wait_held(4000, where);
  endtask

  // HELD stays 1 and busy 0 while a brick is offered
  task automatic held_steady(input int reads, input longint spacing, input string where);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      clk_wait(spacing);
      register_read(ADDR_STATUS, status);
      if (status[1:0] !== 2'b10) begin
        fail($sformatf("%s: STATUS %08h, expected HELD and not busy", where, status));
      end
    end
    if (source_request && source_accepted != 0) begin
      fail($sformatf("%s: %0d beats of the offered brick taken while held", where, source_accepted));
    end
  endtask

  // Back-to-back STATUS reads, none of which may show HELD
  task automatic never_held(input int reads, input string where);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      register_read(ADDR_STATUS, status);
      if (status[1] !== 1'b0) begin
        fail($sformatf("%s: STATUS %08h shows HELD at read %0d", where, status, i));
      end
    end
  endtask

  // STATUS with a brick in the engine: busy and not HELD, whatever HOLD holds
  task automatic expect_working(input string where);
    logic [31:0] status;
    register_read(ADDR_STATUS, status);
    if (status[1:0] !== 2'b01) begin
      fail($sformatf("%s: STATUS %08h with a brick in the engine, expected busy and not HELD", where, status));
    end
  endtask

  // HOLD written with the first beat of a two-beat brick offered at every clk cycle from the
  // setup phase to past the completion. A brick whose first beat was taken before the write
  // completed goes on, and HELD stays 0 until it has been dropped by its second beat. A first beat
  // not taken by then waits for the release.
  task automatic hold_offer_sweep();
    realtime setup_at;
    int      last_step;
    int      taken_early;
    logic    early;
    string   where;
    clk_wait(100);
    fork
      register_write(ADDR_CTRL, ctrl_expected);
      begin
        @(posedge apb_psel);
        setup_at = $realtime;
      end
    join
    last_step = int'((u_apb.completed_at - setup_at) / clk_ns) + 4;
    note($sformatf("hold sweep: a CTRL write completes %0.1f ns after its setup phase, offers at 0 to %0d cycles",
                   u_apb.completed_at - setup_at, last_step));
    taken_early = 0;
    for (int step = 0; step <= last_step; step++) begin
      where = $sformatf("hold sweep, first beat %0d cycles after the setup phase", step);
      wait_input_ready(where);
      stream_clear("order probe");
      push_order_probe();
      clk_align();
      fork
        register_write(ADDR_CTRL, ctrl_expected | CTRL_HOLD);
        begin
          @(posedge apb_psel);
          #(clk_drive_ns);
          repeat (step) @(posedge clk);
          #(clk_drive_ns);
          source_start(0, 1);
        end
      join
      early = beats_accepted > 0;
      if (early) begin
        taken_early++;
        never_held(6, where);
        source_finish(50, where);
        source_start(1, 1);
        source_finish(50, where);
      end
      clk_wait(300);
      wait_held(4000, where);
      register_write(ADDR_CTRL, ctrl_expected & ~CTRL_HOLD);
      if (!early) begin
        source_finish(50, where);
        source_start(1, 1);
        source_finish(50, where);
      end
      settle_and_clear(where);
    end
    note($sformatf("hold sweep: %0d of %0d first beats taken before the write completed", taken_early,
                   last_step + 1));
  endtask

  // A brick dropped by an order error at its second beat and discarded up to its tlast 300 beats
  // later. HOLD written during the discard lets the discard finish and keeps the next brick out.
  // The source pauses in the discard, past the grid clear, and HELD must stay 0 meanwhile.
  task automatic hold_during_discard();
    stream_clear("discarded brick");
    stream_push(make_beat(make_point(1023, 1023, 1023), make_point(1023, 1023, 1023), 1'b0));
    for (int k = 0; k < 300; k++) begin
      stream_push(make_beat(make_point(k, 0, 0), make_point(k, 1, 0), k == 299));
    end
    push_framing_probe();
    gap_mode = 1;
    source_start(0, 101);
    wait (loader_discard && beats_accepted >= 10);
    register_write(ADDR_CTRL, ctrl_expected | CTRL_HOLD);
    note($sformatf("discarded brick: HOLD written after %0d beats", beats_accepted));
    if (!loader_discard) begin
      fail("discarded brick: the HOLD write completed after the discard");
    end
    source_finish(5000, "discarded brick under HOLD");
    clk_wait(600);
    never_held(4, "source paused in a discard under HOLD");
    source_start(101, 200);
    source_finish(5000, "discarded brick under HOLD, after the pause");
    gap_mode = 0;
    source_start(301, 1);
    clk_wait(600);
    wait_held(4000, "after the discard under HOLD");
    held_steady(2, 300, "probe offered after the discard");
    register_write(ADDR_CTRL, ctrl_expected & ~CTRL_HOLD);
    source_finish(50, "probe after the release");
    settle_and_clear("discard under HOLD");
  endtask

  task automatic test_hold();
    realtime released_at;

    // ID of release 1.3, and HOLD and HELD while idle
    register_expect(ADDR_ID, id_expected, "reset value");
    register_expect(ADDR_CTRL, CTRL_RESET, "reset value, HOLD 0");
    register_expect(ADDR_STATUS, 32'h0, "reset value, HELD 0");
    register_write(ADDR_CTRL, CTRL_HOLD);
    register_expect(ADDR_CTRL, CTRL_HOLD, "HOLD alone written");
    wait_held(4000, "HOLD alone written while idle");
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDR_STATUS, STATUS_HELD, "ones written to STATUS while held");
    register_write(ADDR_ID, 32'h0);
    register_expect(ADDR_ID, id_expected, "written while held");
    register_write(ADDR_CTRL, CTRL_RESET);
    status_settle("HOLD written 0 while idle");

    // HOLD and a stale ORDER and VIEW written while idle, the brick offered as the write
    // completes: it waits while CTRL, with HOLD kept at 1, and VIEW are written again, and HELD
    // stays 1. The brick then runs with the values written while held.
    stream_clear("");
    stream_append("cfg_p1");
    configure(case_ctrl[0], mirrored_view(0));
    clk_wait(2000);
    fork
      register_write(ADDR_CTRL, case_ctrl[0] | CTRL_ORDER | CTRL_HOLD);
      start_after_write(ADDR_CTRL, 0, stream_beat_count);
    join
    wait_held(4000, "cfg_p1 offered as HOLD was written");
    held_steady(3, 400, "cfg_p1 offered while held");
    register_write(ADDR_CTRL, case_ctrl[0] | CTRL_HOLD);
    held_steady(2, 400, "cfg_p1 offered while held, after a CTRL write with HOLD kept");
    register_write(ADDR_VIEW, case_view[0]);
    held_steady(2, 400, "cfg_p1 offered while held, after a VIEW write");
    status_settle("cfg_p1 offered while held");

    // The release with the brick waiting takes it by the first clk edge after the write completes
    register_write(ADDR_CTRL, case_ctrl[0]);
    released_at = u_apb.completed_at;
    source_finish(20000, "cfg_p1 after the release");
    note($sformatf("cfg_p1: first beat taken %0.1f ns after the release completed", loader_first_ns - released_at));
    if (loader_first_ns > released_at + clk_ns) begin
      fail($sformatf("cfg_p1: first beat taken %0.1f ns after the release completed", loader_first_ns - released_at));
    end
    finish_stream("cfg_p1 held back by HOLD, then released");

    // HOLD and a stale ORDER written while a brick loads: that brick is loaded, processed and sent
    // with its own values, and the next brick waits. HELD stays 0 while the sink holds the last
    // result beat back.
    stream_clear("");
    stream_append("cfg_p0");
    stream_append("order_x");
    configure(case_ctrl[0], case_view[0]);
    stall_before_last = 3000;
    fork
      source_send(case_first[0], case_beats[0]);
      begin
        wait (beats_accepted >= 200);
        register_write(ADDR_CTRL, case_ctrl[0] | CTRL_ORDER | CTRL_HOLD);
        if (stream_completed != 0 || loader_beat == 0) begin
          fail($sformatf("cfg_p0: HOLD write completed outside its loading (beat %0d)", loader_beat));
        end
        note($sformatf("cfg_p0: HOLD written at beat %0d", loader_beat));
      end
    join
    source_start(case_first[1], case_beats[1]);
    clk_wait(2000);
    expect_working("cfg_p0 in the engine under HOLD");
    wait (result_in_brick == BRICK_RESULTS - 1 && stall_left > 1500);
    expect_working("cfg_p0 under HOLD, last result beat held by the sink");
    wait_held(20000, "cfg_p0 finished under HOLD");
    stall_before_last = 0;
    held_steady(3, 500, "order_x offered while held");
    status_settle("cfg_p0 sent, order_x waiting under HOLD");
    register_write(ADDR_CTRL, case_ctrl[1]);
    source_finish(20000, "order_x after the release");
    finish_stream("cfg_p0 with HOLD written during loading, then order_x");
    expect_completed(2, "HOLD written during loading");

    // The release with a brick offered in the first clk edge after the write completes
    stream_clear("");
    stream_append("cfg_p1");
    register_write(ADDR_CTRL, case_ctrl[0] | CTRL_ORDER);
    hold_and_wait("before the release with a brick offered at once");
    fork
      register_write(ADDR_CTRL, case_ctrl[0]);
      start_after_write(ADDR_CTRL, 0, stream_beat_count);
    join
    source_finish(20000, "cfg_p1 offered as the release completed");
    note($sformatf("cfg_p1: first beat offered after the release taken at clk %0d, offered at %0d",
                   loader_first_cycle, offered_cycle));
    if (loader_first_cycle != offered_cycle) begin
      fail($sformatf("cfg_p1: first beat offered after the release taken %0d cycles late",
                     loader_first_cycle - offered_cycle));
    end
    finish_stream("cfg_p1 offered as the release completed");

    // HOLD written while a first beat is offered, and during a dropped brick's discard
    hold_offer_sweep();
    hold_during_discard();
    expect_configuration("end of the hold run");
  endtask

  task automatic test_hold_resets();
    logic [31:0] data;
    logic        aborted;
    realtime     started_at;

    // presetn alone while held, HOLD written again in the first cycle after it: HELD reads 1 again
    // and the brick offered after that write waits
    stream_clear("");
    stream_append("cfg_p1");
    configure(case_ctrl[0], case_view[0]);
    hold_and_wait("before presetn");
    clk_align();
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    register_checked(1'b1, ADDR_CTRL, case_ctrl[0] | CTRL_HOLD, 99, 1'b1, 1'b0, '0,
                     "presetn while held, first access after it");
    source_start(0, stream_beat_count);
    wait_held(4000, "presetn while held, HOLD written in the first cycle after it");
    held_steady(2, 400, "cfg_p1 offered after presetn while held");
    expect_configuration("presetn while held, HOLD written again");
    status_settle("presetn while held, HOLD written again");
    register_write(ADDR_CTRL, case_ctrl[0]);
    source_finish(20000, "cfg_p1 after the release");
    clk_wait(2000);
    expect_working("cfg_p1 after presetn while held");
    finish_stream("cfg_p1 released after presetn while held");

    // presetn alone while held and nothing written: HOLD is 0 again, so a brick offered in the
    // first cycle after it is taken once the reset values have been copied
    hold_and_wait("before presetn, nothing written after it");
    stream_clear("framing probe");
    push_framing_probe();
    clk_align();
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    fork
      source_start(0, 1);
      read_at_once(ADDR_STATUS, 32'h0, "presetn while held");
    join
    never_held(6, "presetn while held, nothing written");
    source_finish(2000, "probe after presetn while held");
    settle_and_clear("probe after presetn while held");
    expect_configuration("presetn while held, nothing written");

    // rst_n alone while held and nothing written: HOLD is kept and copied again, so a brick
    // offered in the first cycle after it waits, and HELD returns once the grid is clear
    hold_and_wait("before rst_n, nothing written after it");
    stream_clear("framing probe");
    push_framing_probe();
    clk_align();
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    fork
      source_start(0, 1);
      read_at_once(ADDR_CTRL, CTRL_RESET | CTRL_HOLD, "rst_n while held");
    join
    clk_wait(1000);
    wait_held(4000, "rst_n while held, nothing written");
    held_steady(2, 300, "probe offered after rst_n while held");
    status_settle("rst_n while held, nothing written");
    register_write(ADDR_CTRL, CTRL_RESET);
    source_finish(50, "probe after the release");
    settle_and_clear("probe after rst_n while held");

    // rst_n alone while held, CTRL written in the first cycle after it with HOLD and new values:
    // the brick waits, and runs with those values after the release
    stream_clear("");
    stream_append("order_z");
    hold_and_wait("before rst_n, CTRL written after it");
    clk_align();
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    register_checked(1'b1, ADDR_CTRL, case_ctrl[0] | CTRL_HOLD, 99, 1'b1, 1'b0, '0,
                     "rst_n while held, first access after it");
    source_start(0, stream_beat_count);
    clk_wait(1000);
    wait_held(4000, "rst_n while held, HOLD and ORDER written in the first cycle after it");
    held_steady(2, 400, "order_z offered after rst_n while held");
    status_settle("rst_n while held, HOLD and ORDER written");
    register_write(ADDR_CTRL, case_ctrl[0]);
    source_finish(20000, "order_z after the release");
    clk_wait(2000);
    expect_working("order_z after rst_n while held");
    finish_stream("order_z released after rst_n while held");
    expect_completed(1, "order_z after rst_n while held");

    // rst_n alone while held, HOLD written 0 in the first cycle after it and a brick offered as
    // that write completes: HELD must not stay 1 while the brick is in the engine
    stream_clear("");
    stream_append("cfg_p1");
    register_write(ADDR_CTRL, case_ctrl[0]);
    hold_and_wait("before rst_n, HOLD written 0 after it");
    clk_align();
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    fork
      register_checked(1'b1, ADDR_CTRL, case_ctrl[0], 99, 1'b1, 1'b0, '0, "rst_n while held, HOLD written 0 at once");
      start_after_write(ADDR_CTRL, 0, stream_beat_count);
    join
    source_finish(20000, "cfg_p1 after rst_n and a release at once");
    clk_wait(1500);
    expect_working("cfg_p1 after rst_n while held and a release at once");
    finish_stream("cfg_p1 after rst_n while held and a release at once");

    // CTRL written while held with clk stopped: the write completes only after clk starts again,
    // and the brick offered as it completes runs with the values written
    stream_clear("");
    stream_append("order_z");
    register_write(ADDR_CTRL, case_ctrl[0] & ~CTRL_ORDER);
    hold_and_wait("before clk stops");
    clk_stop();
    register_expect(ADDR_STATUS, STATUS_HELD, "clk stopped while held");
    fork
      register_write(ADDR_CTRL, case_ctrl[0]);
      start_after_write(ADDR_CTRL, 0, stream_beat_count);
      begin
        repeat (40) @(posedge pclk);
        #(PCLK_NS / 3.0);
        started_at = $realtime;
        clk_start();
      end
    join
    note($sformatf("order_z: CTRL write with clk stopped completed %0.1f ns after clk started",
                   u_apb.completed_at - started_at));
    if (u_apb.completed_at < started_at) begin
      fail($sformatf("CTRL write completed at %0.1f ns with clk stopped until %0.1f ns", u_apb.completed_at,
                     started_at));
    end
    source_finish(20000, "order_z after the write with clk stopped");
    finish_stream("order_z with CTRL written while clk was stopped");
    expect_completed(1, "order_z with CTRL written while clk was stopped");

    // rst_n asserted while held with clk stopped: CTRL and VIEW writes complete at once, and the
    // values are copied once clk runs and rst_n ends
    stream_clear("");
    stream_append("cfg_p1");
    configure(case_ctrl[0] | CTRL_ORDER, mirrored_view(0));
    hold_and_wait("before clk stops and rst_n");
    clk_stop();
    assert_resets(1'b1, 1'b0);
    note("rst_n asserted with clk stopped");
    repeat (3) @(posedge pclk);
    register_expect(ADDR_STATUS, STATUS_HELD, "rst_n asserted while held with clk stopped");
    register_access(1'b1, ADDR_CTRL, case_ctrl[0], 0, 1'b0, data, aborted);
    register_access(1'b1, ADDR_VIEW, case_view[0], 0, 1'b0, data, aborted);
    repeat (2) @(posedge pclk);
    clk_start();
    #(RESET_MIN_NS);
    release_resets(1'b1, 1'b0);
    source_abort = 1'b0;
    source_start(0, stream_beat_count);
    source_finish(20000, "cfg_p1 after rst_n with clk stopped");
    finish_stream("cfg_p1 with CTRL and VIEW written during rst_n with clk stopped");
    expect_completed(1, "cfg_p1 with CTRL and VIEW written during rst_n with clk stopped");
    expect_configuration("end of the hold_resets run");
  endtask

  // A one-beat brick, dropped by its early tlast, with a brick offered right behind it. The
  // interface drops the first and processes the second once the hash grid is clear.
  task automatic test_one_beat_brick();
    stream_clear("");
    push_framing_probe();
    stream_append("cfg_p1");
    stream_framing_expected++;
    configure(case_ctrl[0], case_view[0]);
    note("one-beat brick and cfg_p1 offered back to back");
    source_send(0, stream_beat_count);
    note($sformatf("all %0d beats taken, cfg_p1's first beat at clk %0d", stream_beat_count, loader_first_cycle));
    finish_stream("cfg_p1 right behind a one-beat brick");
    settle_and_clear("one-beat brick, then cfg_p1");
  endtask

  // ---------------------------------------------------------------------------
  // Dropped bricks, each followed by a good brick

  logic [67:0] good_beats [BRICK_BEATS];
  logic        open_watch = 1'b0;
  int          open_after = 0;
  int          open_edges [$];
  string       drop_lines [$];
  int          drop_lost = 0;

  // Edges after the dropped brick's last beat at which the input would take a first beat
  always @(negedge clk) begin
    if (open_watch && rst_n && beats_accepted == open_after && cycle > drop_ended_cycle
        && s_axis_tready === 1'b1 && open_edges.size() < 2000) begin
      open_edges.push_back(int'(cycle - drop_ended_cycle));
    end
  end

  // The open edges as ranges, for example "2, 301-"
  function automatic string open_text();
    string text;
    int    first;
    text = "";
    if (open_edges.size() == 0) begin
      return "never";
    end
    first = open_edges[0];
    for (int i = 1; i <= open_edges.size(); i++) begin
      if (i == open_edges.size() || open_edges[i] != open_edges[i - 1] + 1) begin
        if (text != "") text = {text, ", "};
        if (open_edges[i - 1] == first) text = {text, $sformatf("%0d", first)};
        else text = {text, $sformatf("%0d-%0d", first, open_edges[i - 1])};
        if (i < open_edges.size()) first = open_edges[i];
      end
    end
    return text;
  endfunction

  // Edge at which the input opened for good: the start of its last open stretch
  function automatic int reopen_edge();
    int edge_number;
    edge_number = open_edges.size() > 0 ? open_edges[open_edges.size() - 1] : 0;
    for (int i = open_edges.size() - 1; i > 0 && open_edges[i - 1] == open_edges[i] - 1; i--) begin
      edge_number = open_edges[i - 1];
    end
    return edge_number;
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic logic [67:0] good_beat(input int index, input logic last);
    logic [67:0] beat;
    beat = good_beats[index];
    beat[64] = last;
    return beat;
  endfunction

  // Push one dropped brick, made from the good brick's beats where it can be; returns the error
  // that drops it (0 framing, 1 order)
  task automatic push_dropped(input string shape, output int kind);
    kind = 0;
    case (shape)
      "one beat, framing": stream_push(good_beat(0, 1'b1));
      "one beat, order": begin
        push_order_probe_of(1'b1);
        kind = 1;
      end
      "order at beat 0, 3 beats", "order at beat 0, 301 beats": begin
        push_order_probe_of(1'b1);
        stream_beats[stream_beat_count - 1][64] = 1'b0;
        for (int i = 1; i < (shape == "order at beat 0, 3 beats" ? 3 : 301); i++) begin
          stream_push(good_beat(i, shape == "order at beat 0, 3 beats" ? i == 2 : i == 300));
        end
        kind = 1;
      end
      "order at beat 1 with tlast": begin
        push_order_probe();
        kind = 1;
      end
      "short, 2 beats", "short, 200 beats": begin
        for (int i = 0; i < (shape == "short, 2 beats" ? 2 : 200); i++) begin
          stream_push(good_beat(i, shape == "short, 2 beats" ? i == 1 : i == 199));
        end
      end
      "over-long, 513 beats", "over-long, 812 beats": begin
        for (int i = 0; i < (shape == "over-long, 513 beats" ? 513 : 812); i++) begin
          stream_push(good_beat(i < BRICK_BEATS ? i : BRICK_BEATS - 1,
                                i == (shape == "over-long, 513 beats" ? 512 : 811)));
        end
      end
      default: fail($sformatf("unknown dropped-brick shape %s", shape));
    endcase
  endtask

  // A dropped brick, and then the good brick appended to the stream
  task automatic dropped_stream(input string shape, output int drop_beats);
    int kind;
    stream_clear("");
    push_dropped(shape, kind);
    drop_beats = stream_beat_count;
    stream_append("order_x");
    if (kind == 1) begin
      stream_order_expected++;
    end else begin
      stream_framing_expected++;
    end
    stream_name = {shape, ", then order_x"};
    open_edges.delete();
    open_after = drop_beats;
  endtask

  // Record one case: where the good brick's first beat was taken, and whether it was processed
  task automatic dropped_record(input string shape, input string offer, input string where);
    string line;
    logic  lost;
    open_watch = 1'b0;
    lost = brick_lost;
    brick_lost = 1'b0;
    line = $sformatf("%s %s taken at edge %0d, input open at %s: %s", padded(shape, 27), padded(offer, 24),
                     int'(loader_first_cycle - drop_ended_cycle), open_text(), lost ? "LOST" : "processed");
    if (lost) begin
      drop_lost++;
    end
    drop_lines.push_back(line);
    note({"dropped bricks: ", line});
    settle_and_clear(where);
  endtask

  // Edges after the dropped brick's last beat at which the input opens, with nothing offered
  task automatic dropped_calibrate(input string shape, output int reopen);
    int drop_beats;
    int kind;
    stream_clear(shape);
    push_dropped(shape, kind);
    drop_beats = stream_beat_count;
    open_edges.delete();
    open_after = drop_beats;
    source_send(0, drop_beats);
    open_watch = 1'b1;
    clk_wait(700);
    open_watch = 1'b0;
    reopen = reopen_edge();
    drop_lines.push_back($sformatf("%s %s input open at %s", padded(shape, 27), padded("nothing offered", 24),
                                   open_text()));
    note($sformatf("dropped bricks: %s, nothing offered: input open at edges %s after the last beat", shape,
                   open_text()));
    settle_and_clear({shape, ", nothing offered"});
  endtask

  // The good brick's first beat offered `offset` edges after the dropped brick's last beat
  task automatic dropped_case(input string shape, input int offset, input string offer);
    int drop_beats;
    dropped_stream(shape, drop_beats);
    source_send(0, drop_beats);
    open_watch = 1'b1;
    if (offset > 0) begin
      repeat (offset) @(posedge clk);
      #(clk_drive_ns);
    end
    source_send(drop_beats, stream_beat_count - drop_beats);
    finish_stream(stream_name);
    dropped_record(shape, offer, $sformatf("%s, %s", shape, offer));
  endtask

  // A one-beat brick and the good brick back to back, offered while held and taken at the release
  task automatic dropped_at_release();
    int drop_beats;
    string shape;
    shape = "one beat, framing";
    dropped_stream(shape, drop_beats);
    hold_and_wait("one-beat brick offered while held");
    source_start(0, stream_beat_count);
    open_watch = 1'b1;
    clk_wait(200);
    register_write(ADDR_CTRL, ctrl_expected & ~CTRL_HOLD);
    source_finish(20000, "one-beat brick and order_x after the release");
    finish_stream(stream_name);
    dropped_record(shape, "0, at a release", "one-beat brick at a release");
  endtask

  task automatic test_dropped_bricks();
    string shapes [$];
    int    reopen [string];
    int    edge_number;
    register_expect(ADDR_ID, id_expected, "reset value");

    // The good brick, one pass
    stream_clear("");
    stream_append("order_x");
    for (int i = 0; i < BRICK_BEATS; i++) begin
      good_beats[i] = stream_beats[i];
    end
    configure(case_ctrl[0], case_view[0]);

    // Where the input opens after each shape
    shapes = '{"one beat, framing", "one beat, order", "order at beat 0, 3 beats", "order at beat 0, 301 beats",
               "order at beat 1 with tlast", "short, 2 beats", "short, 200 beats", "over-long, 513 beats",
               "over-long, 812 beats"};
    foreach (shapes[i]) begin
      dropped_calibrate(shapes[i], edge_number);
      reopen[shapes[i]] = edge_number;
    end

    // One-beat bricks at the offsets that the input's admit term decides, 0 to 2
    dropped_case("one beat, framing", 0, "0");
    dropped_case("one beat, framing", 1, "1");
    dropped_case("one beat, framing", 2, "2");
    dropped_case("one beat, order", 0, "0");

    // Longer bricks, offered at once, in the last cycle of the clear and in the first after it
    dropped_case("order at beat 0, 301 beats", 0, "0");
    dropped_case("order at beat 1 with tlast", reopen["order at beat 1 with tlast"], "reopen + 1");
    dropped_case("short, 2 beats", reopen["short, 2 beats"] - 2, "reopen - 1");
    dropped_case("over-long, 812 beats", 0, "0");

    // HOLD released as the one-beat brick is offered
    if (hold_absent) begin
      note("dropped bricks: the HOLD case is skipped, since this release has no HOLD");
    end else begin
      dropped_at_release();
    end

    note($sformatf("dropped bricks: %0d lines, %0d good bricks lost; edges count from the dropped brick's last beat",
                   drop_lines.size(), drop_lost));
    foreach (drop_lines[i]) begin
      $display("DROPPED %s", drop_lines[i]);
    end
  endtask

  task automatic test_xcheck();
    logic [31:0] data;
    clk_wait(1000);
    register_expect(ADDR_ID, id_expected, "xcheck");
    register_expect(ADDR_CTRL, CTRL_RESET, "xcheck");
    register_expect(ADDR_STATUS, 32'h0, "xcheck");
    register_expect(ADDR_BRICKS, 32'h0, "xcheck");
    register_expect(ADDR_BRICK_CYCLES, 32'h0, "xcheck");
    register_expect(ADDR_VIEW, VIEW_RESET, "xcheck");
    register_read(12'h018, data);
    register_write(ADDR_CTRL, 32'h0000_6001);

    // One brick dropped at its first beat, then one brick through every phase
    stream_clear("framing probe");
    push_framing_probe();
    offer_made_up();
    settle_and_clear("xcheck");
    run_case("cfg_p0");
    clk_wait(500);
  endtask

  // ---------------------------------------------------------------------------
  // One reset alone between edges of the other domain's clock

  localparam int PRESETN_OPEN_EDGES = 3;

  logic    edge_watch = 1'b0;
  int      presetn_edges = -1;
  realtime presetn_window_end = 0.0;

  // Each domain's outputs change only at a rising edge of its clock, apart from the fall that
  // the domain's own reset forces
  always @(s_axis_tready) begin
    if (edge_watch && rst_n === 1'b1 && $realtime != clk_rise_ns) begin
      fail($sformatf("s_axis_tready became %b %0.3f ns after a clk edge", s_axis_tready, $realtime - clk_rise_ns));
    end
  end

  always @(apb_pready or apb_pslverr) begin
    if (edge_watch && presetn === 1'b1 && $realtime != pclk_rise_ns) begin
      fail($sformatf("apb_pready %b apb_pslverr %b changed %0.3f ns after a pclk edge", apb_pready, apb_pslverr,
                     $realtime - pclk_rise_ns));
    end
  end

  // Count clk edges from presetn's assertion. From the fourth edge on, no first beat may be
  // taken while presetn is asserted or within one pclk period of its release, since the reset
  // values cannot have been copied by then.
  always @(posedge clk) begin
    if (presetn_edges >= 0) begin
      presetn_edges++;
    end
  end

  always @(negedge clk) begin
    if (presetn_edges >= PRESETN_OPEN_EDGES && (presetn === 1'b0 || $realtime < presetn_window_end)
        && rst_n && loader_beat == 0 && !loader_discard && s_axis_tready === 1'b1) begin
      fail($sformatf("s_axis_tready is 1 for a first beat at clk edge %0d after presetn", presetn_edges + 1));
    end
  end

  // presetn alone, `before_ns` ahead of the next clk edge; s_axis_tready must hold until that edge
  task automatic presetn_between_edges(input real before_ns, input string where);
    #((clk_rise_ns + clk_ns - before_ns) - $realtime);
    assert_resets(1'b0, 1'b1);
    presetn_edges = 0;
    presetn_window_end = 1.0e12;
    note($sformatf("%s: presetn asserted %0.3f ns before a clk edge, s_axis_tready %b", where, before_ns,
                   s_axis_tready));
    #(before_ns / 2.0);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("%s: s_axis_tready fell with presetn, before the next clk edge", where));
    end
  endtask

  // Hold presetn for length_ns from its assertion, then watch one pclk period more
  task automatic presetn_release(input real length_ns);
    #((presetn_asserted_at + length_ns) - $realtime);
    release_resets(1'b0, 1'b1);
    presetn_window_end = $realtime + PCLK_NS - 0.5;
    #(PCLK_NS - 0.5);
    presetn_edges = -1;
  endtask

  task automatic test_presetn_edge();
    real before_ns;
    logic [31:0] data;
    edge_watch = 1'b1;

    // Input open for a first beat and none offered, presetn 100 ps and a random time before an edge
    for (int i = 0; i < 4; i++) begin
      before_ns = i == 0 ? 0.1 : real'($urandom_range(50, 700)) / 1000.0;
      wait_input_ready("presetn alone, nothing offered");
      clk_wait($urandom_range(20, 60));
      presetn_between_edges(before_ns, "nothing offered");
      presetn_release(RESET_MIN_NS);
      read_at_once(ADDR_CTRL, CTRL_RESET, "presetn alone with nothing offered");
    end
    status_settle("presetn alone with nothing offered");

    // A first beat offered at the edge that presetn precedes by 100 ps: that edge takes it, and
    // the brick completes with the configuration it latched
    stream_clear("");
    stream_append("cfg_p1");
    configure(case_ctrl[0], case_view[0]);
    wait_input_ready("cfg_p1 offered as presetn asserts");
    clk_align();
    source_start(0, stream_beat_count);
    presetn_between_edges(0.1, "cfg_p1 offered");
    @(posedge clk);
    #(clk_drive_ns);
    if (beats_accepted == 0) begin
      fail("cfg_p1: the first beat offered at the edge after presetn was not taken");
    end
    presetn_release(RESET_MIN_NS);
    source_finish(20000, "cfg_p1 offered as presetn asserts");
    finish_stream("cfg_p1 taken at the edge after presetn");
    expect_configuration("after presetn with a first beat taken");

    // The next brick is loaded, processed and sent in full
    run_case("cfg_p1");

    // A first beat offered from the fourth edge after presetn waits for the reset values
    stream_clear("framing probe");
    push_framing_probe();
    wait_input_ready("probe from the fourth edge after presetn");
    clk_wait($urandom_range(20, 60));
    presetn_between_edges(real'($urandom_range(50, 700)) / 1000.0, "probe from the fourth edge");
    repeat (PRESETN_OPEN_EDGES) @(posedge clk);
    #(clk_drive_ns);
    source_start(0, 1);
    presetn_release(RESET_MIN_NS);
    if (beats_accepted != 0) begin
      fail("probe offered from the fourth edge after presetn taken before the reset values were copied");
    end
    source_finish(2000, "probe from the fourth edge after presetn");
    settle_and_clear("probe from the fourth edge after presetn");
    register_read(ADDR_BRICKS, data);
    note($sformatf("presetn edge: %0d bricks since rst_n, BRICKS %0d", bricks_done, data));
    edge_watch = 1'b0;
  endtask

  // A write of CTRL or VIEW whose setup phase ends `before_ns` after rst_n alone asserts; it must
  // complete, and pready and pslverr change only at pclk edges meanwhile
  task automatic write_across_rst_n(input logic [11:0] address, input logic [31:0] value, input real before_ns);
    fork
      register_write(address, value);
      begin
        @(posedge apb_psel);
        #((pclk_rise_ns + PCLK_NS - before_ns) - $realtime);
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS + real'($urandom_range(0, 20)));
      end
    join
    note($sformatf("%s %08h: rst_n asserted %0.1f ns before the setup phase ended, write completed %0.1f ns after it",
                   register_name(address), value, before_ns, u_apb.completed_at - rst_n_asserted_at));
  endtask

  task automatic test_rst_n_write();
    logic [31:0] values [5];
    real         ahead_ns [5];
    string       where;
    values = '{32'h0002_6005, 32'h0001_3F0C, 32'h0003_A107, 32'h0000_600A, 32'h0002_0F03};
    ahead_ns = '{0.1, 0.6, 2.5, 5.0, 8.5};
    edge_watch = 1'b1;

    // CTRL: every field is written, the copy after the reset carries ORDER and HOLD
    for (int i = 0; i < 5; i++) begin
      where = $sformatf("CTRL %08h written across rst_n", values[i]);
      wait_input_ready(where);
      clk_wait($urandom_range(20, 200));
      write_across_rst_n(ADDR_CTRL, values[i], ahead_ns[i]);
      register_expect(ADDR_CTRL, values[i] & CTRL_MASK, where);
      if (values[i][17]) begin
        wait_held(4000, where);
        stream_clear("framing probe");
        push_framing_probe();
        source_start(0, 1);
        held_steady(2, 300, {where, ", probe offered"});
        register_write(ADDR_CTRL, values[i] & ~CTRL_HOLD);
        source_finish(50, {where, ", probe after the release"});
        settle_and_clear(where);
      end else begin
        order_probe(1'b1, values[i][16], where);
      end
    end

    // VIEW
    for (int i = 0; i < 2; i++) begin
      where = "VIEW written across rst_n";
      wait_input_ready(where);
      clk_wait($urandom_range(20, 200));
      write_across_rst_n(ADDR_VIEW, i ? VIEW_RESET : 32'h1234_5678, i ? 0.1 : 4.0);
      register_expect(ADDR_VIEW, (i ? VIEW_RESET : 32'h1234_5678) & VIEW_MASK, where);
    end
    expect_configuration("end of the rst_n write run");
    edge_watch = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Shift mode during a brick's search

  localparam real SHIFT_PERIOD_NS = 10.0;

  // Shift with random scan_in from `search_cycles` into the search of the workload's first brick
  // for `shift_cycles` pclk cycles, then leave shift mode under both resets. In a netlist the chains
  // fill every flop at random, so nothing is judged until both resets act again in func.
  task automatic shift_episode(input int search_cycles, input int shift_cycles);
    real func_ns;
    func_ns = clk_ns;
    stream_clear("");
    stream_append("workload");
    source_send(0, BRICK_BEATS);
    clk_wait(search_cycles);
    note($sformatf("shift: %0d cycles into the search, shifting for %0d pclk cycles", search_cycles, shift_cycles));
    shift_window = 1'b1;
    sink_enabled = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    clk_ns = SHIFT_PERIOD_NS;
    fork
      begin
        repeat (shift_cycles) @(posedge pclk);
      end
      begin
        while (scan_en) begin
          @(negedge clk);
          if (scan_en) scan_in = 17'($urandom);
        end
      end
    join_any

    // Both resets act at once through the synchronizers' bypass, and stay asserted into func
    assert_resets(1'b1, 1'b1);
    repeat (2) @(posedge clk);
    #(SHIFT_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_ns = func_ns;
    repeat (4) @(posedge pclk);
    shift_window = 1'b0;
    #(RESET_MIN_NS);
    release_resets(1'b1, 1'b1);
    source_abort = 1'b0;
    sink_enabled = 1'b1;
    wait_input_ready("after shift mode and both resets");
  endtask

  // Two fixed points of the search and one drawn. At the fixed points the search, running on
  // stale read data in shift, hands the normal pipeline offsets outside -3..3.
  task automatic test_shift_search();
    shift_episode(4100, $urandom_range(200, 2000));
    shift_episode(9700, $urandom_range(200, 2000));
    shift_episode($urandom_range(100, 12000), $urandom_range(200, 2000));

    // The block works again
    expect_configuration("after shift mode and both resets");
    run_case("cfg_p1");
  endtask

  // ---------------------------------------------------------------------------
  // Floor bricks back to back

  localparam longint SURFACE_INTERVAL = 72000;
  localparam int LATTICE_DISPLACEMENT = 3;

  // Bound of one brick of the stream as D = LATTICE_DISPLACEMENT would give it; the point counts
  // of the bench's own accounting are rebuilt from its beats
  function automatic longint lattice_bound(input int first_beat, input int passes);
    logic [63:0] data;
    logic [26:0] key;
    cell_points.delete();
    for (int i = first_beat; i < first_beat + BRICK_BEATS; i++) begin
      data = stream_beats[i][63:0];
      for (int half = 0; half < 2; half++) begin
        key = half ? {data[61:53], data[51:43], data[41:33]} : {data[29:21], data[19:11], data[9:1]};
        cell_points[key] = cell_points.exists(key) ? cell_points[key] + 1 : 1;
      end
    end
    return brick_bound(cell_points.num(), LATTICE_DISPLACEMENT, brick_words(), passes);
  endfunction

  task automatic test_floor();
    longint interval;
    longint worst;
    longint bound;
    int     count;
    progress_limit = 3000000;
    report_every = 500000;

    // Floors sloping 0.2 and 0.1, the same surface facing x and z, and random floors
    stream_clear("");
    stream_append("floors");
    configure(case_ctrl[0], case_view[0]);
    clk_wait(200);
    source_send(0, stream_beat_count);
    finish_stream("floors");
    count = completed_first_cycles.size();
    worst = 0;
    for (int i = 0; i < count; i++) begin
      if (i + 1 < count) begin
        interval = completed_first_cycles[i + 1] - completed_first_cycles[i];
        worst = interval > worst ? interval : worst;
        $display("FIGURE floor_interval_cycles %0d", interval);
        if (interval > SURFACE_INTERVAL) begin
          fail($sformatf("floors: first beats of bricks %0d and %0d are %0d cycles apart, at most %0d allowed", i,
                         i + 1, interval, SURFACE_INTERVAL));
        end
      end
      $display("FIGURE floor_brick_cycles %0d", completed_brick_cycles[i]);
      if (completed_brick_cycles[i] > SURFACE_INTERVAL) begin
        fail($sformatf("floors: brick %0d took %0d cycles to its last result, at most %0d allowed", i,
                       completed_brick_cycles[i], SURFACE_INTERVAL));
      end
    end
    note($sformatf("floors: %0d bricks, longest interval between first beats %0d cycles, BRICK_CYCLES %0d",
                   count, worst, last_brick_cycles));

    // Lattices of one point per cell on a floor, against the bound that D = 3 gives
    stream_clear("");
    stream_append("floor_lattices");
    source_send(0, stream_beat_count);
    finish_stream("floor_lattices");
    for (int i = 0; i < completed_brick_cycles.size(); i++) begin
      bound = lattice_bound(i * BRICK_BEATS, ctrl_expected[3:0]);
      $display("FIGURE lattice_brick_cycles %0d", completed_brick_cycles[i]);
      note($sformatf("floor lattice %0d: %0d cycles, bound %0d at D = %0d", i, completed_brick_cycles[i], bound,
                     LATTICE_DISPLACEMENT));
      if (completed_brick_cycles[i] > bound) begin
        fail($sformatf("floor lattice %0d took %0d cycles, beyond the bound of %0d that D = %0d gives", i,
                       completed_brick_cycles[i], bound, LATTICE_DISPLACEMENT));
      end
    end
  endtask

  // Split a plusarg value at its commas
  function automatic void split_list(input string text, ref string items [$]);
    int start;
    items.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic longint test_cycle_limit(input string name);
    case (name)
      "workload": return 400000;
      "table": return 650000;
      "surface": return 350000;
      "config": return 320000;
      "errors": return 450000;
      "apb": return 40000;
      "resets": return 80000;
      "sweep": return 250000;
      "order": return 200000;
      "order_resets": return 100000;
      "hold": return 400000;
      "hold_resets": return 400000;
      "dropped_bricks": return 1200000;
      "presetn_edge": return 150000;
      "rst_n_write": return 100000;
      "shift_search": return 100000;
      "floor": return 12000000;
      default: return 100000;
    endcase
  endfunction

  // Both resets between two tests of one run, and the bench's settings back to their defaults
  task automatic reset_between_tests();
    clk_align();
    assert_resets(1'b1, 1'b1);
    note("both resets asserted for 100.0 ns before the next test");
    #(100.0);
    release_resets(1'b1, 1'b1);
    source_abort = 1'b0;
    gap_mode = 0;
    sink_mode = 0;
    stall_before = -1;
    stall_length = 0;
    stall_before_last = 0;
    stall_left = 0;
    scramble_ignored = 1'b0;
    report_every = 0;
    progress_limit = 600000;
    clk_stopped = 1'b0;
    run_started_ns = $realtime;
    wait_input_ready("after the resets before the next test");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "table": test_table();
      "surface": test_surface();
      "config": test_config();
      "errors": test_errors();
      "apb": test_apb();
      "resets": test_resets();
      "sweep": test_sweep();
      "xcheck": test_xcheck();
      "order": test_order();
      "order_resets": test_order_resets();
      "scatter": test_scatter();
      "hold": test_hold();
      "hold_resets": test_hold_resets();
      "one_beat_brick": test_one_beat_brick();
      "dropped_bricks": test_dropped_bricks();
      "presetn_edge": test_presetn_edge();
      "rst_n_write": test_rst_n_write();
      "shift_search": test_shift_search();
      "floor": test_floor();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string test_text;
    string seed_text;
    string tests [$];
    string seed_items [$];
    if (!$value$plusargs("test=%s", test_text)) begin
      test_text = "workload";
    end
    if (!$value$plusargs("seed=%s", seed_text)) begin
      seed_text = "1";
    end
    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
      clk_ns = 0.938;
    end
    if ($value$plusargs("id=%h", id_expected)) begin
      $display("run: ID %08h expected", id_expected);
    end
    hold_absent = $test$plusargs("hold_absent");
    survey = $test$plusargs("survey");
    clk_drive_ns = clk_ns / 5.0;
    split_list(test_text, tests);
    split_list(seed_text, seed_items);
    if (seed_items.size() != tests.size()) begin
      test_name = test_text;
      fail($sformatf("%0d tests and %0d seeds given", tests.size(), seed_items.size()));
      finish_run();
    end
    foreach (tests[i]) begin
      test_name = tests[i];
      seed = seed_items[i].atoi();
      void'($urandom(seed));
      $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, clk_ns);
      cycle_limit = cycle + test_cycle_limit(test_name);
      last_progress = cycle;
      if (i == 0) begin
        power_on_reset((test_name == "sweep" || test_name == "xcheck") ? RESET_MIN_NS : 100.0);
      end else begin
        reset_between_tests();
      end
      run_test(test_name);
      if (tests.size() > 1) begin
        $display("run %s: test done at clk %0d with %0d errors so far", test_name, cycle,
                 errors + apb_errors + monitor_errors);
      end
    end
    test_name = test_text;
    finish_run();
  end

endmodule
