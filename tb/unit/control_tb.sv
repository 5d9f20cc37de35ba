// Control unit testbench

`timescale 1ns/1ps

module control_tb;

  localparam real CLK_HALF_NS = 0.469;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int BRICK_BEATS = 512;
  localparam longint BRICK_RESULTS = 1024;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BRICKS = 12'h00C;
  localparam logic [11:0] ADDRESS_BRICK_CYCLES = 12'h010;
  localparam logic [11:0] ADDRESS_VIEW = 12'h014;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  wadmal_pse dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("control_tb: ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Clocks with a random phase between them
  initial begin
    clk = 1'b0;
    #($urandom_range(900) / 1000.0);
    forever begin
      #CLK_HALF_NS clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #($urandom_range(9000) / 1000.0);
    forever begin
      #PCLK_HALF_NS pclk = ~pclk;
    end
  end

  // Free-running cycle counters, read before their update at each edge
  longint clk_cycle = 0;
  longint pclk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // ---------------------------------------------------------------------
  // Point source
  // ---------------------------------------------------------------------

  logic [64:0] source_queue [$];
  int source_gap_percent = 20;
  bit source_first_next = 1'b1;
  longint accepted_beats = 0;
  longint first_beat_cycle = 0;
  longint first_beats = 0;

  always @(posedge clk) begin
    bit accepted;
    accepted = s_axis_tvalid && s_axis_tready;
    if (accepted) begin
      accepted_beats <= accepted_beats + 1;
      if (source_first_next) begin
        first_beat_cycle <= clk_cycle;
        first_beats <= first_beats + 1;
        check(dut.config_usable === 1'b1, "first beat accepted before the configuration copy arrived");
      end
      source_first_next <= s_axis_tlast;
      if (source_queue.size() > 0) begin
        void'(source_queue.pop_front());
      end
    end

    // Hold an offered beat until it is taken; drop it while the source is in reset
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      source_first_next <= 1'b1;
    end else if (s_axis_tvalid && !accepted) begin
      s_axis_tvalid <= 1'b1;
    end else if (source_queue.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= source_queue[0][63:0];
      s_axis_tlast <= source_queue[0][64];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // Build beat k of a brick. For the loader stand-in, bit 63 marks an order error and
  // bit 62 delays the hash grid clear of a dropped brick until its discarded beats end.
  function automatic logic [64:0] make_beat(input int index, input bit last, input bit order_error, input bit late_clear);
    return {last, order_error, late_clear, 30'd0, 32'(index)};
  endfunction

  task automatic queue_good_brick();
    for (int beat = 0; beat < BRICK_BEATS; beat++) begin
      source_queue.push_back(make_beat(beat, beat == BRICK_BEATS - 1, 1'b0, 1'b0));
    end
  endtask

  // Order error on one beat, then the rest of the brick
  task automatic queue_order_error_brick(input int error_beat, input bit late_clear);
    for (int beat = 0; beat < BRICK_BEATS; beat++) begin
      source_queue.push_back(make_beat(beat, beat == BRICK_BEATS - 1, beat == error_beat, late_clear));
    end
  endtask

  // tlast on an early beat
  task automatic queue_early_last_brick(input int last_beat);
    for (int beat = 0; beat <= last_beat; beat++) begin
      source_queue.push_back(make_beat(beat, beat == last_beat, 1'b0, 1'b0));
    end
  endtask

  // No tlast on beat 511, the brick ends some beats later
  task automatic queue_missing_last_brick(input int extra_beats, input bit late_clear);
    for (int beat = 0; beat < BRICK_BEATS + extra_beats; beat++) begin
      source_queue.push_back(make_beat(beat, beat == BRICK_BEATS + extra_beats - 1, 1'b0, late_clear));
    end
  endtask

  // ---------------------------------------------------------------------
  // Result sink
  // ---------------------------------------------------------------------

  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  longint received_results = 0;
  longint result_index = 0;
  longint last_result_cycle = 0;
  longint measured_brick_cycles = 0;
  longint completed_bricks = 0;
  bit previous_stalled = 1'b0;
  logic [31:0] previous_data;
  logic previous_last;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      received_results <= received_results + 1;
      check(m_axis_tdata[9:0] == 10'(result_index), $sformatf("result %0d carries index %0d", result_index, m_axis_tdata[9:0]));
      check(m_axis_tlast == (result_index == BRICK_RESULTS - 1), $sformatf("tlast %0b on result %0d", m_axis_tlast, result_index));
      if (result_index == BRICK_RESULTS - 1) begin
        result_index <= 0;
        last_result_cycle <= clk_cycle;
        measured_brick_cycles <= clk_cycle - first_beat_cycle;
        completed_bricks <= completed_bricks + 1;
      end else begin
        result_index <= result_index + 1;
      end
    end

    // Check that a stalled beat stays valid and stable
    if (previous_stalled && rst_n) begin
      check(m_axis_tvalid === 1'b1, "m_axis_tvalid fell before the beat was accepted");
      check(m_axis_tdata === previous_data && m_axis_tlast === previous_last, "m_axis beat changed while stalled");
    end
    previous_stalled <= m_axis_tvalid && !m_axis_tready;
    previous_data <= m_axis_tdata;
    previous_last <= m_axis_tlast;

    m_axis_tready <= !sink_hold && ($urandom_range(99) < sink_ready_percent);
  end

  // ---------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------

  // Check the forced-low outputs from the assertion of each reset, after power-up
  always @(negedge rst_n) begin
    if ($realtime > 0.01) begin
      #0.001;
      check(s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0, "s_axis_tready or m_axis_tvalid high right after rst_n asserted");
    end
  end

  always @(negedge presetn) begin
    if ($realtime > 0.01) begin
      #0.001;
      check(apb_pready === 1'b0, "apb_pready high right after presetn asserted");
    end
  end

  // Judge nothing before the first edge, when a reset held from time 0 has not yet acted
  always @(posedge clk) begin
    if (!rst_n && clk_cycle > 0) begin
      check(s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0, "s_axis_tready or m_axis_tvalid high during rst_n");
    end
  end

  always @(posedge pclk) begin
    if (!presetn && pclk_cycle > 0) begin
      check(apb_pready === 1'b0, "apb_pready high during presetn");
    end
  end

  // Keep the root clock running while a result beat waits
  always @(posedge clk) begin
    if (rst_n && dut.result_waiting === 1'b1) begin
      check(dut.root_enable === 1'b1, "root gate closed while a result beat waits");
    end
  end

  // Keep the input closed during a hash grid clear, after one cycle of reaction
  logic [1:0] clear_history = 2'b00;

  always @(posedge clk) begin
    clear_history <= {clear_history[0], dut.clear_busy === 1'b1};
    if (rst_n && clear_history == 2'b11 && dut.clear_busy === 1'b1) begin
      check(s_axis_tready === 1'b0, "s_axis_tready high during a hash grid clear");
    end
  end

  // Keep the input closed while a configuration copy is taken
  always @(posedge clk) begin
    if (dut.config_pending === 1'b1) begin
      check(s_axis_tready === 1'b0, "s_axis_tready high while a configuration copy is pending");
    end
  end

  // Check that each unit reports only in its own phase, and that the loader expects
  // every first beat that the port admits
  always @(posedge dut.clk_root) begin
    if (dut.core_reset_n === 1'b1 && clk_cycle > 2) begin
      if (dut.first_beat_accepted) check(dut.u_engine_control.phase == 1, "first beat outside the idle phase");
      if (dut.brick_loaded) check(dut.u_engine_control.phase == 2, "brick loaded outside the load phase");
      if (dut.framing_error_event || dut.order_error_event) check(dut.u_engine_control.phase == 2, "error event outside the load phase");
      if (dut.search_done) check(dut.u_engine_control.phase == 4, "search done outside the search phase");
      if (dut.refine_done) check(dut.u_engine_control.phase == 5, "refinement done outside its phase");
      if (dut.walk_done) check(dut.u_engine_control.phase == 6, "walk done outside its phase");
    end
  end

  always @(posedge clk) begin
    if (dut.core_reset_n === 1'b1 && s_axis_tvalid && s_axis_tready && dut.u_point_input_port.first_next) begin
      check(dut.expect_first === 1'b1, "port admitted a first beat that the loader does not expect");
    end
  end

  // Check that each counter's registered carry matches its low half
  always @(posedge clk) begin
    if (dut.core_reset_n === 1'b1 && clk_cycle > 2) begin
      check(dut.u_engine_control.u_cycle_counter.low_full == (dut.u_engine_control.u_cycle_counter.low == 16'hFFFF),
            "cycle counter carry out of step");
      check(dut.u_engine_control.u_brick_counter.low_full == (dut.u_engine_control.u_brick_counter.low == 16'hFFFF),
            "brick counter carry out of step");
    end
  end

  // Count root clock edges
  longint root_edges = 0;

  always @(posedge dut.clk_root) begin
    root_edges <= root_edges + 1;
  end

  // Measure copy latencies
  real config_launch_ns = 0.0;
  real config_take_ns = 0.0;
  real status_event_ns = 0.0;
  real status_take_ns = 0.0;
  bit status_event_armed = 1'b0;

  always @(posedge pclk) begin
    if (dut.u_config_sync.launch === 1'b1) begin
      config_launch_ns = $realtime;
    end
    if (dut.status_take === 1'b1 && status_event_armed) begin
      status_take_ns = $realtime;
      status_event_armed = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (dut.u_config_sync.take === 1'b1) begin
      config_take_ns = $realtime;
    end
    if (dut.status_event === 1'b1 && !status_event_armed && dut.u_status_sync.channel_idle === 1'b1) begin
      status_event_ns = $realtime;
      status_event_armed = 1'b1;
    end
  end

  // Detect a status take and a W1C write in the same pclk cycle
  int set_wins_seen = 0;

  always @(posedge pclk) begin
    if (dut.status_take === 1'b1 && dut.copy_order === 1'b1 && dut.u_apb_regs.status_clear === 1'b1 && apb_pwdata[9]) begin
      set_wins_seen <= set_wins_seen + 1;
    end
  end

  // ---------------------------------------------------------------------
  // APB requester
  // ---------------------------------------------------------------------

  int last_waits = 0;
  bit last_aborted = 1'b0;

  // Drop the transfer when presetn resets the requester too
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waits;
    last_aborted = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (presetn === 1'b0 && waits > 0) begin
        last_aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    last_waits = waits;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    bit error;
    apb_transfer(1'b1, address, data, unused_data, error);
    check(!error || last_aborted, $sformatf("pslverr on a write to 0x%03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(!error, $sformatf("pslverr on a read of 0x%03h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    check(data === expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic expect_slave_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, error);
    check(error, $sformatf("no pslverr at 0x%03h", address));
    check(data === 32'd0, $sformatf("read data 0x%08h with pslverr at 0x%03h", data, address));
  endtask

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_results(input longint target, input string what);
    int timeout;
    timeout = 0;
    while (received_results < target && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    check(received_results == target, $sformatf("%s: %0d results, expected %0d", what, received_results, target));
  endtask

  task automatic wait_source_empty(input string what);
    int timeout;
    timeout = 0;
    while ((source_queue.size() > 0) && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    check(source_queue.size() == 0, $sformatf("%s: %0d beats not accepted", what, source_queue.size()));
  endtask

  // Wait until the engine is idle, its copies done and the root gate closed
  task automatic wait_quiet(input string what);
    int timeout;
    timeout = 0;
    while (timeout < 400000 && !(dut.root_enable === 1'b0 && dut.u_engine_control.phase == 1)) begin
      @(posedge clk);
      timeout++;
    end
    check(dut.root_enable === 1'b0, $sformatf("%s: root gate never closed", what));
    wait_pclk(4);
  endtask

  // Read STATUS, BRICKS and BRICK_CYCLES after the copies have settled
  task automatic expect_counts(input logic [31:0] bricks, input logic [31:0] cycles, input string what);
    expect_register(ADDRESS_BRICKS, bricks, {what, ": BRICKS"});
    expect_register(ADDRESS_BRICK_CYCLES, cycles, {what, ": BRICK_CYCLES"});
  endtask

  task automatic check_loader_consumed(input string what);
    check(longint'(dut.u_brick_loader.consumed) == accepted_beats,
          $sformatf("%s: loader took %0d beats, port accepted %0d", what, dut.u_brick_loader.consumed, accepted_beats));
  endtask

  // Reset the source and the sink with the clk domain, away from any clk edge so that
  // the bench's own bookkeeping does not race the edge
  task automatic assert_core_reset(input real length_ns);
    @(posedge clk);
    #(0.05 + $urandom_range(800) / 1000.0);
    rst_n = 1'b0;
    source_queue.delete();
    result_index = 0;
    #(length_ns - 0.05);
    @(posedge clk);
    #(0.05 + $urandom_range(800) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset(input real length_ns);
    #($urandom_range(1000) / 1000.0);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // After rst_n: the input stays closed through the clear and until the copy arrives
  longint core_release_cycle = 0;
  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    core_reset_seen <= dut.core_reset_n;
    if (dut.core_reset_n === 1'b1 && core_reset_seen === 1'b0) begin
      core_release_cycle <= clk_cycle;
    end
  end

  task automatic check_core_restart(input string what);
    int timeout;
    longint closed;
    wait (dut.core_reset_n === 1'b1);
    timeout = 0;
    while (!(dut.u_point_input_port.ready === 1'b1 && dut.config_usable === 1'b1) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    closed = clk_cycle - core_release_cycle;
    check(closed >= 256, $sformatf("%s: input open %0d cycles after rst_n, before the clear ended", what, closed));
    $display("control_tb: %s: input closed for %0d cycles after rst_n", what, closed);
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  logic [31:0] ctrl_value;
  logic [31:0] view_value;
  longint bricks_done = 0;

  task automatic run_good_brick(input string what, input int passes_expected, input logic [29:0] view_expected);
    longint start_results;
    start_results = received_results;
    queue_good_brick();
    wait_results(start_results + BRICK_RESULTS, what);
    bricks_done++;
    check(dut.u_label_refine.seen_passes == 4'(passes_expected),
          $sformatf("%s: refinement ran with passes %0d, expected %0d", what, dut.u_label_refine.seen_passes, passes_expected));
    check(dut.u_normal_pipeline.seen_view == view_expected,
          $sformatf("%s: normals saw view 0x%08h, expected 0x%08h", what, dut.u_normal_pipeline.seen_view, view_expected));
    check(dut.u_component_walk.seen_bank == ((passes_expected == 0) || (passes_expected % 2 == 1)),
          $sformatf("%s: walk read bank %0d", what, dut.u_component_walk.seen_bank));
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    $display("control_tb: register map");
    expect_register(ADDRESS_ID, 32'h5053_0100, "ID");
    expect_register(ADDRESS_CTRL, 32'h0000_600A, "CTRL after reset");
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after reset");
    expect_counts(32'd0, 32'd0, "after reset");
    expect_register(ADDRESS_VIEW, 32'h2008_0200, "VIEW after reset");

    // Ignore writes to read-only registers
    apb_write(ADDRESS_ID, 32'h1234_5678);
    apb_write(ADDRESS_BRICKS, 32'h1234_5678);
    apb_write(ADDRESS_BRICK_CYCLES, 32'h1234_5678);
    expect_register(ADDRESS_ID, 32'h5053_0100, "ID after a write");
    expect_counts(32'd0, 32'd0, "after writes");

    // Complete other offsets with an error and no effect
    expect_slave_error(1'b0, 12'h018);
    expect_slave_error(1'b1, 12'h018);
    expect_slave_error(1'b0, 12'h01C);
    expect_slave_error(1'b0, 12'h006);
    expect_slave_error(1'b1, 12'h005);
    expect_slave_error(1'b0, 12'h001);
    expect_slave_error(1'b0, 12'h104);
    expect_slave_error(1'b1, 12'h804);
    expect_slave_error(1'b0, 12'hFFC);
    expect_register(ADDRESS_CTRL, 32'h0000_600A, "CTRL after a bad write");

    // Mask unused bits and wait for the copy on CTRL and VIEW writes
    apb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    check(last_waits > 0, "CTRL write completed without waiting for the copy");
    $display("control_tb: CTRL write waited %0d pclk cycles, copy taken %0.1f ns after the request",
             last_waits, config_take_ns - config_launch_ns);
    check(dut.u_config_sync.copy_passes == 4'hF && dut.u_config_sync.copy_weight == 8'hFF,
          "CTRL copy not in the clk domain when the write completed");
    expect_register(ADDRESS_CTRL, 32'h0000_FF0F, "CTRL after writing ones");
    apb_write(ADDRESS_VIEW, 32'hFFFF_FFFF);
    check(last_waits > 0, "VIEW write completed without waiting for the copy");
    check(dut.u_config_sync.copy_view == 30'h3FFF_FFFF, "VIEW copy not in the clk domain when the write completed");
    expect_register(ADDRESS_VIEW, 32'h3FFF_FFFF, "VIEW after writing ones");
    apb_write(ADDRESS_CTRL, 32'h0000_600A);
    apb_write(ADDRESS_VIEW, 32'h2008_0200);

    // Writing zeros to STATUS changes nothing
    apb_write(ADDRESS_STATUS, 32'h0000_0000);
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after writing zeros");
    data = 32'd0;
  endtask

  task automatic test_bricks();
    logic [31:0] data;
    longint busy_seen;
    longint start_results;
    $display("control_tb: bricks and configuration");

    // Run a brick with the default configuration and watch busy
    start_results = received_results;
    queue_good_brick();
    busy_seen = 0;
    while (received_results < start_results + BRICK_RESULTS) begin
      apb_read(ADDRESS_STATUS, data);
      busy_seen += data[0];
    end
    wait_results(start_results + BRICK_RESULTS, "first brick");
    bricks_done++;
    check(busy_seen > 0, "STATUS busy never read 1 during a brick");
    check(dut.u_label_refine.seen_passes == 4'd10, "first brick did not run 10 passes");
    check(dut.u_normal_pipeline.seen_view == 30'h2008_0200, "first brick did not see the reset view");
    check(dut.u_neighbor_search.seen_displacement == 8'd3, "search did not get the loader's displacement");
    wait_quiet("first brick");
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after a brick");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "first brick");
    $display("control_tb: brick took %0d cycles from first beat to last result", measured_brick_cycles);
    check_loader_consumed("first brick");

    // Write CTRL in idle and offer a brick at once
    apb_write(ADDRESS_CTRL, 32'h0000_4003);
    run_good_brick("brick after CTRL write", 3, 30'h2008_0200);

    // Write CTRL and VIEW back to back, then offer a brick
    apb_write(ADDRESS_CTRL, 32'h0000_2000);
    apb_write(ADDRESS_VIEW, 32'h1234_5678 & 32'h3FFF_FFFF);
    run_good_brick("brick after CTRL and VIEW writes", 0, 30'h1234_5678);

    // Write CTRL during a brick: it keeps the values it latched
    start_results = received_results;
    queue_good_brick();
    wait (received_results > start_results);
    apb_write(ADDRESS_CTRL, 32'h0000_1006);
    wait_results(start_results + BRICK_RESULTS, "brick with a CTRL write during it");
    bricks_done++;
    check(dut.u_label_refine.seen_passes == 4'd0, "brick changed passes after a write during it");
    run_good_brick("brick after the write during a brick", 6, 30'h1234_5678);

    // Stall the results at random
    sink_ready_percent = 30;
    source_gap_percent = 60;
    run_good_brick("brick with output stalls", 6, 30'h1234_5678);
    sink_ready_percent = 100;
    source_gap_percent = 20;
    wait_quiet("stalled brick");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "stalled brick");
    check_loader_consumed("stalled brick");
  endtask

  task automatic test_errors();
    longint start_results;
    $display("control_tb: dropped bricks and STATUS");

    // Order error in mid-brick: the rest is discarded
    start_results = received_results;
    queue_order_error_brick(100, 1'b0);
    wait_source_empty("order error brick");
    wait_quiet("order error brick");
    expect_register(ADDRESS_STATUS, 32'h0000_0200, "STATUS after an order error");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "order error brick");
    check(received_results == start_results, "a dropped brick sent results");
    check_loader_consumed("order error brick");

    // Early tlast
    queue_early_last_brick(200);
    wait_source_empty("early tlast brick");
    wait_quiet("early tlast brick");
    expect_register(ADDRESS_STATUS, 32'h0000_0300, "STATUS after an early tlast");

    // Clear one bit, then the other
    apb_write(ADDRESS_STATUS, 32'h0000_0100);
    expect_register(ADDRESS_STATUS, 32'h0000_0200, "STATUS after clearing bit 8");
    apb_write(ADDRESS_STATUS, 32'h0000_0200);
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after clearing bit 9");

    // Order error in mid-brick with the clear after the discarded beats
    queue_order_error_brick(300, 1'b1);
    wait_source_empty("order error brick, late clear");
    wait_quiet("order error brick, late clear");
    expect_register(ADDRESS_STATUS, 32'h0000_0200, "STATUS after an order error with a late clear");
    check_loader_consumed("order error brick, late clear");
    apb_write(ADDRESS_STATUS, 32'h0000_0200);

    // Missing tlast, then a good brick directly behind it, with either clear order
    queue_missing_last_brick(9, 1'b1);
    run_good_brick("brick after a missing tlast and a late clear", 6, 30'h1234_5678);
    wait_quiet("missing tlast, late clear");
    expect_register(ADDRESS_STATUS, 32'h0000_0100, "STATUS after a missing tlast with a late clear");
    apb_write(ADDRESS_STATUS, 32'h0000_0100);
    queue_missing_last_brick(7, 1'b0);
    run_good_brick("brick after a missing tlast", 6, 30'h1234_5678);
    wait_quiet("missing tlast");
    expect_register(ADDRESS_STATUS, 32'h0000_0100, "STATUS after a missing tlast");
    apb_write(ADDRESS_STATUS, 32'h0000_0100);

    // Order error on a tlast beat, and on the first beat
    queue_order_error_brick(BRICK_BEATS - 1, 1'b0);
    queue_order_error_brick(0, 1'b0);
    run_good_brick("brick after two order errors", 6, 30'h1234_5678);
    wait_quiet("order errors");
    expect_register(ADDRESS_STATUS, 32'h0000_0200, "STATUS after two order errors");
    check_loader_consumed("order errors");

    // A clean brick after a clear leaves the bit clear
    apb_write(ADDRESS_STATUS, 32'h0000_0300);
    run_good_brick("clean brick after a clear", 6, 30'h1234_5678);
    wait_quiet("clean brick");
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after a clean brick");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "clean brick");
  endtask

  // Time a W1C write to complete in the cycle that a status copy brings a new error
  task automatic test_set_wins();
    logic [31:0] data;
    bit error;
    int attempts;
    $display("control_tb: set wins over W1C");
    attempts = 0;
    while (set_wins_seen == 0 && attempts < 8) begin
      attempts++;
      source_queue.push_back(make_beat(0, 1'b1, 1'b1, 1'b0));
      do begin
        @(posedge pclk);
      end while (!(dut.u_status_sync.request === 1'b1 && dut.u_status_sync.u_request_sync.stage === 1'b0 && dut.copy_order === 1'b1));
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_paddr <= ADDRESS_STATUS;
      apb_pwrite <= 1'b1;
      apb_pwdata <= 32'h0000_0300;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      check(apb_pready === 1'b1, "STATUS write waited");
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      wait_quiet("set wins");
      apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, data, error);
      if (set_wins_seen > 0) begin
        check(data === 32'h0000_0200, $sformatf("STATUS 0x%08h after an error and a clear in one cycle", data));
      end
      apb_write(ADDRESS_STATUS, 32'h0000_0300);
    end
    check(set_wins_seen > 0, "never met a status copy with a W1C write in one cycle");
    $display("control_tb: set and clear met after %0d attempts", attempts);
  endtask

  task automatic test_wake();
    longint edges;
    longint start_results;
    $display("control_tb: wake and root gate");

    // Stop the root clock in idle
    wait_quiet("idle");
    edges = root_edges;
    wait_clk(300);
    check(root_edges == edges, $sformatf("root clock ran %0d edges in idle", root_edges - edges));

    // Wake for a configuration copy and sleep again
    apb_write(ADDRESS_VIEW, 32'h0800_4010);
    check(root_edges > edges, "root clock stayed off for a configuration copy");
    wait_quiet("configuration copy");
    edges = root_edges;
    wait_clk(100);
    check(root_edges == edges, "root clock ran after a configuration copy");

    // Offer the first beat in the first cycle after the gate closes
    apb_write(ADDRESS_CTRL, 32'h0000_3005);
    if (dut.root_enable !== 1'b0) begin
      @(negedge dut.root_enable);
    end
    start_results = received_results;
    source_gap_percent = 0;
    queue_good_brick();
    wait_results(start_results + BRICK_RESULTS, "brick offered as the gate closes");
    bricks_done++;
    check_loader_consumed("brick offered as the gate closes");
    check(dut.u_normal_pipeline.seen_view == 30'h0800_4010, "wake brick missed the new view");

    // Hold the results across an idle gap
    start_results = received_results;
    sink_hold = 1'b1;
    queue_good_brick();
    wait (dut.u_component_walk.emitted > 10);
    wait_clk(2000);
    check(received_results == start_results, "results passed a held sink");
    check(dut.root_enable === 1'b1, "root gate closed with results waiting");
    sink_hold = 1'b0;
    wait_results(start_results + BRICK_RESULTS, "held results");
    bricks_done++;
    source_gap_percent = 20;
    wait_quiet("held results");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "held results");
  endtask

  // rst_n alone in mid-brick
  task automatic test_core_reset(input int delay_cycles, input bit write_during_reset);
    logic [31:0] data;
    longint results_at_reset;
    longint start_results;
    $display("control_tb: rst_n alone after %0d cycles of a brick", delay_cycles);
    apb_write(ADDRESS_CTRL, 32'h0000_3005);
    apb_write(ADDRESS_VIEW, 32'h0010_0401);
    source_queue.delete();
    queue_good_brick();
    wait_clk(delay_cycles);
    fork
      assert_core_reset(RESET_NS);
      begin
        if (write_during_reset) begin
          wait (rst_n === 1'b0);
          wait_pclk(3);
          apb_write(ADDRESS_CTRL, 32'h0000_3007);
          check(last_waits == 0, $sformatf("CTRL write waited %0d cycles with the clk domain in reset", last_waits));
        end
      end
    join
    results_at_reset = received_results;
    check_core_restart("rst_n alone");
    check(received_results == results_at_reset, "results sent after rst_n");
    wait_quiet("rst_n alone");
    expect_counts(32'd0, 32'd0, "after rst_n");
    apb_read(ADDRESS_STATUS, data);
    check(data[0] == 1'b0, "busy after rst_n");
    bricks_done = 0;
    accepted_beats = longint'(dut.u_brick_loader.consumed);
    start_results = received_results;
    queue_good_brick();
    wait_results(start_results + BRICK_RESULTS, "brick after rst_n");
    bricks_done++;
    check(dut.u_label_refine.seen_passes == (write_during_reset ? 4'd7 : 4'd5), "brick after rst_n lost CTRL");
    check(dut.u_normal_pipeline.seen_view == 30'h0010_0401, "brick after rst_n lost VIEW");
    wait_quiet("brick after rst_n");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "brick after rst_n");
  endtask

  // presetn alone in mid-brick
  task automatic test_apb_reset(input int delay_cycles);
    logic [31:0] data;
    bit error;
    longint start_results;
    $display("control_tb: presetn alone after %0d cycles of a brick", delay_cycles);
    apb_write(ADDRESS_CTRL, 32'h0000_3005);
    apb_write(ADDRESS_STATUS, 32'h0000_0300);
    start_results = received_results;
    queue_good_brick();
    queue_good_brick();
    wait_clk(delay_cycles);
    assert_apb_reset(RESET_NS);

    // Access in the first cycle after the release
    apb_transfer(1'b0, ADDRESS_ID, 32'd0, data, error);
    check(data === 32'h5053_0100 && !error, "first access after presetn failed");
    wait_results(start_results + 2 * BRICK_RESULTS, "bricks across presetn");
    bricks_done += 2;
    check(dut.u_label_refine.seen_passes == 4'd10, "brick after presetn did not take the reset CTRL");
    wait_quiet("presetn alone");
    expect_register(ADDRESS_CTRL, 32'h0000_600A, "CTRL after presetn");
    expect_register(ADDRESS_VIEW, 32'h2008_0200, "VIEW after presetn");
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after presetn");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "after presetn");
    check_loader_consumed("presetn alone");
  endtask

  // Both resets, in either order and overlapping
  task automatic test_both_resets(input int skew_ns);
    longint start_results;
    $display("control_tb: both resets, presetn %0d ns after rst_n", skew_ns);
    queue_good_brick();
    wait_clk(300);
    fork
      begin
        #((skew_ns < 0) ? -skew_ns : 0);
        assert_core_reset(RESET_NS + 5);
      end
      begin
        #((skew_ns > 0) ? skew_ns : 0);
        assert_apb_reset(RESET_NS);
      end
    join
    check_core_restart("both resets");
    wait_quiet("both resets");
    expect_register(ADDRESS_CTRL, 32'h0000_600A, "CTRL after both resets");
    expect_register(ADDRESS_STATUS, 32'h0000_0000, "STATUS after both resets");
    expect_counts(32'd0, 32'd0, "after both resets");
    bricks_done = 0;
    accepted_beats = longint'(dut.u_brick_loader.consumed);
    start_results = received_results;
    run_good_brick("brick after both resets", 10, 30'h2008_0200);
    wait_quiet("brick after both resets");
    expect_counts(32'(bricks_done), 32'(measured_brick_cycles), "brick after both resets");
  endtask

  // Reset in each cycle of a configuration copy; the copy must land or be sent again
  task automatic test_reset_sweep();
    logic [31:0] expected_ctrl;
    logic [31:0] data;
    $display("control_tb: resets across a configuration copy");
    for (int step = 0; step < 48; step++) begin
      expected_ctrl = 32'h0000_0001 + 32'(step % 15) + 32'((step * 37) % 256) * 256;
      fork
        begin
          logic [31:0] unused_data;
          bit error;
          apb_transfer(1'b1, ADDRESS_CTRL, expected_ctrl, unused_data, error);
          check(!error, $sformatf("sweep %0d: pslverr on CTRL", step));
        end
        begin
          wait_clk(step);
          if (step % 2 == 0) begin
            assert_core_reset(RESET_NS);
          end else begin
            assert_apb_reset(RESET_NS);
          end
        end
      join
      if (step % 2 == 1) begin
        expected_ctrl = 32'h0000_600A;
      end
      wait_quiet("reset sweep");
      apb_read(ADDRESS_CTRL, data);
      if (step % 2 == 0) begin
        check(data == expected_ctrl, $sformatf("sweep %0d: CTRL 0x%08h, expected 0x%08h", step, data, expected_ctrl));
      end
      check(dut.u_config_sync.copy_passes == data[3:0] && dut.u_config_sync.copy_weight == data[15:8],
            $sformatf("sweep %0d: clk copy %0h/%0h differs from CTRL 0x%08h", step,
                      dut.u_config_sync.copy_passes, dut.u_config_sync.copy_weight, data));
      check(dut.config_usable === 1'b1, $sformatf("sweep %0d: no usable copy", step));
      check(dut.u_apb_regs.bricks == dut.bricks, $sformatf("sweep %0d: BRICKS differs from the engine", step));
    end
    apb_read(ADDRESS_CTRL, data);
    bricks_done = longint'(dut.bricks);
    accepted_beats = longint'(dut.u_brick_loader.consumed);
    source_first_next = 1'b1;
    result_index = 0;
    run_good_brick("brick after the sweep", int'(data[3:0]), 30'h2008_0200);
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  initial begin
    // Give both resets a falling edge, so the synchronizers clear before the first clock edge
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 17'd0;

    // Release both resets after the minimum length, in random order
    #(RESET_NS + $urandom_range(5000) / 1000.0);
    if ($urandom_range(1) == 1) begin
      rst_n = 1'b1;
      #($urandom_range(20000) / 1000.0);
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      #($urandom_range(20000) / 1000.0);
      rst_n = 1'b1;
    end
    check_core_restart("power-up");
    check(scan_out === 17'd0, "scan_out not tied low");
    check(^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, apb_pready, apb_pslverr, apb_prdata} !== 1'bx,
          "an output is unknown after reset");

    test_register_map();
    test_bricks();
    test_errors();
    test_set_wins();
    test_wake();
    test_core_reset(200, 1'b0);
    test_core_reset(900, 1'b1);
    test_core_reset(1500, 1'b0);
    test_apb_reset(100);
    test_apb_reset(1200);
    test_both_resets(0);
    test_both_resets(20);
    test_both_resets(-15);
    test_reset_sweep();

    $display("control_tb: config copy taken %0.1f ns after its request, status copy taken %0.1f ns after its event",
             config_take_ns - config_launch_ns, status_take_ns - status_event_ns);
    if (errors == 0) begin
      $display("control_tb: %0d checks, CONTROL BENCH PASS", checks);
      $finish;
    end else begin
      $fatal(1, "control_tb: %0d of %0d checks failed, CONTROL BENCH FAIL", errors, checks);
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "control_tb: watchdog expired, CONTROL BENCH FAIL");
  end

endmodule

// ---------------------------------------------------------------------------
// Stand-ins for the five processing units. They follow the unit interfaces
// closely enough to exercise the sequencer, the clock gates and the ports.
// ---------------------------------------------------------------------------

// Loader stand-in: checks framing and a marked order error, writes the point store
module brick_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_last,
  input  logic         clear_start,
  output logic         clear_busy,
  output logic         expect_first,
  output logic         brick_loaded,
  output logic [7:0]   max_displacement,
  output logic         framing_error_event,
  output logic         order_error_event,
  output logic         ps_ce,
  output logic         ps_we,
  output logic [7:0]   ps_addr,
  output logic [127:0] ps_wdata,
  input  logic [127:0] ps_rdata,
  output logic         hg_ce,
  output logic         hg_we,
  output logic [7:0]   hg_addr,
  output logic [127:0] hg_wdata,
  input  logic [127:0] hg_rdata
);

  logic        discard;
  logic        clear_after_discard;
  logic [9:0]  beat_index;
  logic [9:0]  index;
  logic [8:0]  clear_count;
  logic [2:0]  loaded_delay;
  logic [63:0] previous_data;
  logic [15:0] lfsr;
  logic        consume;
  logic        order_bad;
  logic        framing_bad;
  int          consumed;

  assign in_ready = ~clear_busy & ~(lfsr[0] & lfsr[3]);
  assign consume = in_valid & in_ready;
  assign index = expect_first ? 10'd0 : beat_index;
  assign order_bad = in_data[63];
  assign framing_bad = (in_last && index != 10'd511) || (!in_last && index == 10'd511);
  assign max_displacement = 8'd3;
  assign hg_wdata = 128'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
      clear_after_discard <= 1'b0;
      beat_index <= 10'd0;
      clear_busy <= 1'b0;
      clear_count <= 9'd0;
      expect_first <= 1'b1;
      loaded_delay <= 3'd0;
      brick_loaded <= 1'b0;
      framing_error_event <= 1'b0;
      order_error_event <= 1'b0;
      ps_ce <= 1'b0;
      ps_we <= 1'b0;
      ps_addr <= 8'd0;
      ps_wdata <= 128'd0;
      hg_ce <= 1'b0;
      hg_we <= 1'b0;
      hg_addr <= 8'd0;
      lfsr <= 16'hACE1;
      consumed <= 0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      brick_loaded <= 1'b0;
      framing_error_event <= 1'b0;
      order_error_event <= 1'b0;
      ps_ce <= 1'b0;
      ps_we <= 1'b0;
      ps_addr <= 8'd0;
      ps_wdata <= 128'd0;
      hg_ce <= 1'b0;
      hg_we <= 1'b0;
      hg_addr <= 8'd0;

      if (clear_busy) begin
        hg_ce <= 1'b1;
        hg_we <= 1'b1;
        hg_addr <= clear_count[7:0];
        clear_count <= clear_count + 9'd1;
        if (clear_count == 9'd255) begin
          clear_busy <= 1'b0;
        end
      end
      if (clear_start) begin
        clear_busy <= 1'b1;
        clear_count <= 9'd0;
      end

      if (loaded_delay != 3'd0) begin
        loaded_delay <= loaded_delay - 3'd1;
        if (loaded_delay == 3'd1) begin
          brick_loaded <= 1'b1;
        end
      end

      if (consume) begin
        consumed <= consumed + 1;
        if (discard) begin
          if (in_last) begin
            discard <= 1'b0;
            expect_first <= 1'b1;
            if (clear_after_discard) begin
              clear_after_discard <= 1'b0;
              clear_busy <= 1'b1;
              clear_count <= 9'd0;
            end
          end
        end else if (order_bad || framing_bad) begin
          order_error_event <= order_bad;
          framing_error_event <= !order_bad;
          discard <= !in_last;
          expect_first <= in_last;
          if (in_data[62] && !in_last) begin
            clear_after_discard <= 1'b1;
          end else begin
            clear_busy <= 1'b1;
            clear_count <= 9'd0;
          end
        end else begin
          expect_first <= in_last;
          beat_index <= index + 10'd1;
          previous_data <= in_data;
          if (in_last) begin
            loaded_delay <= 3'd4;
          end
          if (index[0]) begin
            ps_ce <= 1'b1;
            ps_we <= 1'b1;
            ps_addr <= index[8:1];
            ps_wdata <= {previous_data, in_data};
          end
        end
      end
    end
  end

endmodule

// Search stand-in: sends three list beats, then finishes
module neighbor_search #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   max_displacement,
  output logic         ps_ce,
  output logic         ps_we,
  output logic [7:0]   ps_addr,
  output logic [127:0] ps_wdata,
  input  logic [127:0] ps_rdata,
  output logic         hg_ce,
  output logic         hg_we,
  output logic [7:0]   hg_addr,
  output logic [127:0] hg_wdata,
  input  logic [127:0] hg_rdata,
  output logic         nb0_ce,
  output logic         nb0_we,
  output logic [7:0]   nb0_addr,
  output logic [255:0] nb0_wdata,
  input  logic [255:0] nb0_rdata,
  output logic         nb1_ce,
  output logic         nb1_we,
  output logic [7:0]   nb1_addr,
  output logic [255:0] nb1_wdata,
  input  logic [255:0] nb1_rdata,
  output logic         list_valid,
  input  logic         list_ready,
  output logic         list_last,
  output logic         list_empty,
  output logic [8:0]   list_offset,
  output logic [9:0]   list_point,
  output logic [29:0]  list_coord,
  output logic         done
);

  logic [1:0] beats_sent;
  logic [3:0] tail;
  logic [7:0] seen_displacement;

  assign ps_ce = 1'b0;
  assign ps_we = 1'b0;
  assign ps_addr = 8'd0;
  assign ps_wdata = 128'd0;
  assign hg_ce = 1'b0;
  assign hg_we = 1'b0;
  assign hg_addr = 8'd0;
  assign hg_wdata = 128'd0;
  assign nb0_ce = 1'b0;
  assign nb0_we = 1'b0;
  assign nb0_addr = 8'd0;
  assign nb0_wdata = 256'd0;
  assign nb1_ce = 1'b0;
  assign nb1_we = 1'b0;
  assign nb1_addr = 8'd0;
  assign nb1_wdata = 256'd0;
  assign list_last = beats_sent == 2'd2;
  assign list_empty = 1'b0;
  assign list_offset = 9'd0;
  assign list_point = 10'(beats_sent);
  assign list_coord = 30'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      beats_sent <= 2'd0;
      tail <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        list_valid <= 1'b1;
        beats_sent <= 2'd0;
        seen_displacement <= max_displacement;
      end else if (list_valid && list_ready) begin
        if (beats_sent == 2'd2) begin
          list_valid <= 1'b0;
          tail <= 4'd8;
        end
        beats_sent <= beats_sent + 2'd1;
      end
      if (tail != 4'd0) begin
        tail <= tail - 4'd1;
        if (tail == 4'd1) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule

// Normal stand-in: records the view and stays busy a few cycles after each list
module normal_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         functional,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         list_valid,
  output logic         list_ready,
  input  logic         list_last,
  input  logic         list_empty,
  input  logic [8:0]   list_offset,
  input  logic [9:0]   list_point,
  input  logic [29:0]  list_coord,
  input  logic [29:0]  view,
  output logic         nm_ce,
  output logic         nm_we,
  output logic [7:0]   nm_addr,
  output logic [127:0] nm_wdata,
  input  logic [127:0] nm_rdata,
  output logic [3:0]   labels_ce,
  output logic [3:0]   labels_we,
  output logic [31:0]  labels_addr,
  output logic [127:0] labels_wdata,
  input  logic [127:0] labels_rdata,
  output logic         idle
);

  logic [4:0]  busy_count;
  logic [29:0] seen_view;

  assign list_ready = 1'b1;
  assign nm_ce = 1'b0;
  assign nm_we = 1'b0;
  assign nm_addr = 8'd0;
  assign nm_wdata = 128'd0;
  assign labels_ce = 4'd0;
  assign labels_we = 4'd0;
  assign labels_addr = 32'd0;
  assign labels_wdata = 128'd0;
  assign idle = busy_count == 5'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 5'd0;
    end else begin
      if (list_valid) begin
        seen_view <= view;
      end
      if (list_valid && list_last) begin
        busy_count <= 5'd20;
      end else if (busy_count != 5'd0) begin
        busy_count <= busy_count - 5'd1;
      end
    end
  end

endmodule

// Refinement stand-in: records its configuration and runs for a while
module label_refine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   passes,
  input  logic [7:0]   weight,
  output logic         nm_ce,
  output logic         nm_we,
  output logic [7:0]   nm_addr,
  output logic [127:0] nm_wdata,
  input  logic [127:0] nm_rdata,
  output logic         nb0_ce,
  output logic         nb0_we,
  output logic [7:0]   nb0_addr,
  output logic [255:0] nb0_wdata,
  input  logic [255:0] nb0_rdata,
  output logic         nb1_ce,
  output logic         nb1_we,
  output logic [7:0]   nb1_addr,
  output logic [255:0] nb1_wdata,
  input  logic [255:0] nb1_rdata,
  output logic [3:0]   labels_ce,
  output logic [3:0]   labels_we,
  output logic [31:0]  labels_addr,
  output logic [127:0] labels_wdata,
  input  logic [127:0] labels_rdata,
  output logic         done
);

  logic [7:0] count;
  logic [3:0] seen_passes;
  logic [7:0] seen_weight;

  assign nm_ce = 1'b0;
  assign nm_we = 1'b0;
  assign nm_addr = 8'd0;
  assign nm_wdata = 128'd0;
  assign nb0_ce = 1'b0;
  assign nb0_we = 1'b0;
  assign nb0_addr = 8'd0;
  assign nb0_wdata = 256'd0;
  assign nb1_ce = 1'b0;
  assign nb1_we = 1'b0;
  assign nb1_addr = 8'd0;
  assign nb1_wdata = 256'd0;
  assign labels_ce = 4'd0;
  assign labels_we = 4'd0;
  assign labels_addr = 32'd0;
  assign labels_wdata = 128'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        seen_passes <= passes;
        seen_weight <= weight;
        count <= 8'd20 + {2'd0, passes, 2'd0};
      end else if (count != 8'd0) begin
        count <= count - 8'd1;
        if (count == 8'd1) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule

// Walk stand-in: reads back the point store through the wrapper, then sends 1,024 results
module component_walk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         final_bank,
  output logic         nb0_ce,
  output logic         nb0_we,
  output logic [7:0]   nb0_addr,
  output logic [255:0] nb0_wdata,
  input  logic [255:0] nb0_rdata,
  output logic         nb1_ce,
  output logic         nb1_we,
  output logic [7:0]   nb1_addr,
  output logic [255:0] nb1_wdata,
  input  logic [255:0] nb1_rdata,
  output logic [3:0]   labels_ce,
  output logic [3:0]   labels_we,
  output logic [31:0]  labels_addr,
  output logic [127:0] labels_wdata,
  input  logic [127:0] labels_rdata,
  output logic         ps_ce,
  output logic         ps_we,
  output logic [7:0]   ps_addr,
  output logic [127:0] ps_wdata,
  input  logic [127:0] ps_rdata,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  output logic         res_last,
  output logic         done
);

  logic       reading;
  logic [8:0] read_address;
  logic [8:0] pipe_address [3];
  logic [2:0] pipe_valid;
  logic [9:0] index;
  logic       seen_bank;
  int         emitted;
  int         read_errors;

  assign nb0_ce = 1'b0;
  assign nb0_we = 1'b0;
  assign nb0_addr = 8'd0;
  assign nb0_wdata = 256'd0;
  assign nb1_ce = 1'b0;
  assign nb1_we = 1'b0;
  assign nb1_addr = 8'd0;
  assign nb1_wdata = 256'd0;
  assign labels_ce = 4'd0;
  assign labels_we = 4'd0;
  assign labels_addr = 32'd0;
  assign labels_wdata = 128'd0;
  assign ps_ce = reading;
  assign ps_we = 1'b0;
  assign ps_addr = reading ? read_address[7:0] : 8'd0;
  assign ps_wdata = 128'd0;
  assign res_data = {8'd0, index == 10'd0, 10'd0, 3'(index % 10'd6), index};
  assign res_last = index == 10'd1023;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_address <= 9'd0;
      pipe_valid <= 3'd0;
      res_valid <= 1'b0;
      index <= 10'd0;
      done <= 1'b0;
      emitted <= 0;
    end else begin
      done <= 1'b0;
      pipe_valid <= {pipe_valid[1:0], reading};
      pipe_address[0] <= read_address;
      pipe_address[1] <= pipe_address[0];
      pipe_address[2] <= pipe_address[1];

      // Read data must arrive three cycles after the read
      if (pipe_valid[2]) begin
        if (ps_rdata[95:64] !== 32'({pipe_address[2][7:0], 1'b0}) || ps_rdata[31:0] !== 32'({pipe_address[2][7:0], 1'b1})) begin
          read_errors <= read_errors + 1;
          $error("walk stand-in: point store word %0d reads %h", pipe_address[2], ps_rdata);
        end
      end

      if (start) begin
        seen_bank <= final_bank;
        reading <= 1'b1;
        read_address <= 9'd0;
      end else if (reading) begin
        read_address <= read_address + 9'd1;
        if (read_address == 9'd255) begin
          reading <= 1'b0;
          res_valid <= 1'b1;
          index <= 10'd0;
        end
      end

      if (res_valid && res_ready) begin
        emitted <= emitted + 1;
        index <= index + 10'd1;
        if (index == 10'd1023) begin
          res_valid <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
