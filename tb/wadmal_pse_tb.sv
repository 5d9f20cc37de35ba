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

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BRICKS = 12'h00C;
  localparam logic [11:0] ADDR_BRICK_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_VIEW = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h5053_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_600A;
  localparam logic [31:0] VIEW_RESET = 32'h2008_0200;
  localparam logic [31:0] CTRL_MASK = 32'h0000_FF0F;
  localparam logic [31:0] VIEW_MASK = 32'h3FFF_FFFF;

  // Run settings
  string   test_name = "";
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
      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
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
        clk = ~clk;
      end
      begin
        #(pclk_offset_ns);
        forever begin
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

  function automatic logic [29:0] morton(input logic [29:0] point);
    logic [29:0] code;
    for (int i = 0; i < 10; i++) begin
      code[3 * i] = point[i];
      code[3 * i + 1] = point[10 + i];
      code[3 * i + 2] = point[20 + i];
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
      end
      return;
    end
    code_a = morton(data[29:0]);
    code_b = morton(data[61:32]);
    if (loader_beat == 0) begin
      loader_first_cycle = cycle;
      loader_first_ns = $realtime;
    end
    order_error = (loader_beat > 0 && code_a < loader_previous) || code_b < code_a;
    framing_error = !order_error && ((last && loader_beat < BRICK_BEATS - 1)
                                     || (!last && loader_beat == BRICK_BEATS - 1));
    if (order_error || framing_error) begin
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
  endtask

  // An access that fails the run if presetn cuts it, and optionally checks the data read
  task automatic register_checked(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                                  input int max_waits, input logic start_now, input logic check,
                                  input logic [31:0] expected, input string where);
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
        matched = bricks == bricks_done && status == {22'd0, sticky_order, sticky_framing, 8'd0};
      end
      register_read(ADDR_BRICK_CYCLES, brick_cycles);
      if (!matched) begin
        fail($sformatf("%s: STATUS %08h BRICKS %0d, expected STATUS %08h BRICKS %0d", settle_where, status, bricks,
                       {22'd0, sticky_order, sticky_framing, 8'd0}, bricks_done));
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
    while (stream_results_seen < stream_result_count || stream_completed < stream_bricks_expected) begin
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

  // Points with one coordinate bit each, in rising Morton order (x, y, z of bit 0, then bit 1)
  function automatic logic [29:0] single_bit_point(input int position);
    int bit_index;
    bit_index = position / 3;
    case (position % 3)
      0: return make_point(1 << bit_index, 0, 0);
      1: return make_point(0, 1 << bit_index, 0);
      default: return make_point(0, 0, 1 << bit_index);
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

    // presetn alone after the bricks: the status is copied again
    clk_align();
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    read_at_once(ADDR_BRICKS, 32'h0, "presetn after the bricks");
    status_settle("status copied again after presetn");
    expect_configuration("after presetn");
  endtask

  // Adjacent points of a rising Morton sequence swapped, one brick each
  task automatic morton_checks();
    logic [29:0] points [32];
    logic [29:0] swap;
    int          count;
    for (int variant = -3; variant < 29; variant++) begin
      stream_clear("morton");
      count = 30;
      for (int i = 0; i < 30; i++) begin
        points[i] = single_bit_point(i);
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
    note("Morton order checked on 32 made-up bricks");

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
    register_expect(ADDR_ID, ID_VALUE, "reset value");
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
    register_expect(ADDR_ID, ID_VALUE, "after a write");
    register_expect(ADDR_BRICKS, 32'h0, "after a write");
    register_expect(ADDR_BRICK_CYCLES, 32'h0, "after a write");
    register_expect(ADDR_STATUS, 32'h0, "after a write of ones");

    // Unused bits of CTRL and VIEW read 0
    register_write(ADDR_CTRL, 32'hFFFF_FFFF);
    register_expect(ADDR_CTRL, 32'h0000_FF0F, "all ones written");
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
    register_expect(ADDR_ID, ID_VALUE, "after presetn");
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
        value = (step % 2) ? 32'h0000_2003 : 32'h0000_7F05;
        wait_input_ready(where);
        clk_align();
        fork
          begin
            register_access(1'b1, ADDR_CTRL, value, 99, 1'b0, data, aborted);
            if (kind == 0 && rst_n_asserted_at > setup_at
                && u_apb.completed_at > rst_n_asserted_at + 2.5 * PCLK_NS) begin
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
          stream_clear("framing probe");
          push_framing_probe();
          fork
            source_send(0, stream_beat_count);
            read_at_once(ADDR_CTRL, ctrl_expected, where);
          join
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

  task automatic test_xcheck();
    logic [31:0] data;
    clk_wait(1000);
    register_expect(ADDR_ID, ID_VALUE, "xcheck");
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

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
      clk_ns = 0.938;
    end
    clk_drive_ns = clk_ns / 5.0;
    void'($urandom(seed));
    $display("run %s: seed %0d, clk period %0.3f ns", test_name, seed, clk_ns);
    case (test_name)
      "workload": cycle_limit = 400000;
      "table": cycle_limit = 650000;
      "surface": cycle_limit = 350000;
      "config": cycle_limit = 320000;
      "errors": cycle_limit = 450000;
      "apb": cycle_limit = 40000;
      "resets": cycle_limit = 80000;
      "sweep": cycle_limit = 250000;
      default: cycle_limit = 100000;
    endcase
    power_on_reset((test_name == "sweep" || test_name == "xcheck") ? RESET_MIN_NS : 100.0);
    case (test_name)
      "workload": test_workload();
      "table": test_table();
      "surface": test_surface();
      "config": test_config();
      "errors": test_errors();
      "apb": test_apb();
      "resets": test_resets();
      "sweep": test_sweep();
      "xcheck": test_xcheck();
      "scatter": test_scatter();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
