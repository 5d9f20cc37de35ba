// Normal pipeline unit testbench

module normal_pipeline_tb;

  localparam int MaxBeats = 1 << 16;
  localparam int MaxLists = 1 << 13;
  localparam int LatencyLimit = 64;
  localparam int WatchdogCycles = 20000;
  localparam real HalfPeriodNs = 0.469;

  logic clk;
  logic rst_n;
  logic list_valid;
  logic list_ready;
  logic list_last;
  logic list_empty;
  logic [8:0] list_offset;
  logic [9:0] list_point;
  logic [29:0] list_coord;
  logic [29:0] view;
  logic nm_ce;
  logic nm_we;
  logic [7:0] nm_addr;
  logic [127:0] nm_wdata;
  logic [3:0] labels_ce;
  logic [3:0] labels_we;
  logic [31:0] labels_addr;
  logic [127:0] labels_wdata;
  logic idle;

  logic [50:0] beats [MaxBeats];
  logic [32:0] normals [MaxLists];
  logic [31:0] meta [7];
  logic [9:0] list_points [MaxLists];
  longint accept_cycle [MaxLists];
  int beat_count;
  int list_count;
  string case_dir;
  bit gaps;
  int unsigned random_state;

  int beat_index;
  int idle_left;
  int accepted_lists;
  int written_lists;
  longint cycle;
  longint last_progress;
  int errors;
  int resets;
  longint reset_at;
  int latency_max;
  int latency_min;
  logic expect_word_valid;
  logic [7:0] expect_address;
  logic [127:0] expect_normal_word;
  logic [23:0] expect_label_word;
  logic partial;

  normal_pipeline dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .functional   (1'b1),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_last    (list_last),
    .list_empty   (list_empty),
    .list_offset  (list_offset),
    .list_point   (list_point),
    .list_coord   (list_coord),
    .view         (view),
    .nm_ce        (nm_ce),
    .nm_we        (nm_we),
    .nm_addr      (nm_addr),
    .nm_wdata     (nm_wdata),
    .nm_rdata     (128'd0),
    .labels_ce    (labels_ce),
    .labels_we    (labels_we),
    .labels_addr  (labels_addr),
    .labels_wdata (labels_wdata),
    .labels_rdata (128'd0),
    .idle         (idle)
  );

  // Count the lines of a hex file that hold a value
  function automatic int count_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1 || (line.len() == 1 && line != "\n")) begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  // Draw from a xorshift generator, so both simulators see the same gaps
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Load the case and check that its two files agree
  initial begin
    int seed;
    string mode;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/normal_unit";
    end
    gaps = $test$plusargs("gaps") != 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    beat_count = count_lines({case_dir, "/lists.hex"});
    list_count = count_lines({case_dir, "/normals.hex"});
    if (count_lines({case_dir, "/meta.hex"}) == 7) begin
      $readmemh({case_dir, "/meta.hex"}, meta);
      view = meta[3][29:0];
    end else begin
      beat_count = -1;
    end
    if (gaps) begin
      mode = "random gaps";
    end else begin
      mode = "full rate";
    end
    $display("normal_pipeline_tb: %s, %0d beats, %0d lists, VIEW %h, %s", case_dir, beat_count, list_count,
             view, mode);
    if (beat_count <= 0 || list_count <= 0 || beat_count > MaxBeats || list_count > MaxLists) begin
      $display("ERROR: cannot read the case files in %s", case_dir);
      $display("BENCH FAIL");
      $finish;
    end else if (meta[0] != 32'(beat_count) || meta[1] != 32'(list_count)) begin
      $display("ERROR: meta.hex gives %0d beats and %0d lists", meta[0], meta[1]);
      $display("BENCH FAIL");
      $finish;
    end else begin
      $readmemh({case_dir, "/lists.hex"}, beats, 0, beat_count - 1);
      $readmemh({case_dir, "/normals.hex"}, normals, 0, list_count - 1);
      check_lists();
    end
  end

  // Every list ends with one last beat and has one expected normal
  task automatic check_lists();
    int lists;
    lists = 0;
    for (int index = 0; index < beat_count; index++) begin
      if (beats[index][50]) begin
        if (lists < MaxLists) begin
          list_points[lists] = beats[index][48:39];
        end
        lists++;
      end
    end
    if (lists != list_count) begin
      $display("ERROR: %0d lists in lists.hex but %0d normals in normals.hex", lists, list_count);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Clock and reset
  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(HalfPeriodNs) clk = ~clk;
    end
  end

  // Reset at the start and, with +reset_at=N, once more in cycle N, after
  // which the case starts again from its first list
  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (reset_at >= 0) begin
      wait (cycle >= reset_at);
      @(negedge clk);
      $display("normal_pipeline_tb: reset in cycle %0d with %0d lists taken and %0d written",
               cycle, accepted_lists, written_lists);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      resets++;
    end
  end

  // Check the outputs, then drive the next beat, once each clock edge
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 0;
      list_valid <= 1'b0;
      list_last <= 1'b0;
      list_empty <= 1'b0;
      list_offset <= 9'd0;
      list_point <= 10'd0;
      list_coord <= 30'd0;
      expect_word_valid = 1'b0;
      partial = 1'b0;
      accepted_lists = 0;
      written_lists = 0;
      last_progress = cycle;
      idle_left = 0;
    end else begin
      check_idle();
      check_write();
      drive();
      cycle++;
      if (cycle - last_progress > longint'(WatchdogCycles)) begin
        fail("no progress, watchdog expired");
        finish();
      end
      if (written_lists == list_count && beat_index == beat_count) begin
        finish();
      end
    end
  end

  // Idle must show exactly whether a list is open or a point is in flight
  task automatic check_idle();
    logic busy;
    if ($isunknown({list_ready, idle, nm_ce, nm_we, nm_addr, nm_wdata, labels_ce, labels_we, labels_addr, labels_wdata})) begin
      fail("an output is unknown");
    end
    busy = partial || accepted_lists != written_lists;
    if (idle && busy) begin
      fail("idle while a list is open or a point is in flight");
    end
    if (!idle && !busy) begin
      fail("not idle with nothing in flight");
    end
  endtask

  // Hold each beat until it is taken; only last beats may wait. With gaps,
  // a beat is left out one time in three, and a list ends with a pause of up
  // to 48 cycles one time in four, so that the loop also drains
  task automatic drive();
    int next_index;
    next_index = beat_index;
    if (list_valid && list_ready) begin
      next_index = beat_index + 1;
      partial = !list_last;
      last_progress = cycle;
      if (list_last) begin
        accept_cycle[accepted_lists] = cycle;
        accepted_lists++;
        if (gaps && next_random() % 4 == 0) begin
          idle_left = 1 + int'(next_random() % 48);
        end
      end
    end
    if (list_valid && !list_ready) begin
      if (!list_last) begin
        fail("a beat that is not a last beat was held back");
      end
    end else if (idle_left > 0) begin
      idle_left--;
      list_valid <= 1'b0;
    end else if (next_index < beat_count && (!gaps || next_random() % 3 != 0)) begin
      list_valid <= 1'b1;
      {list_last, list_empty, list_point, list_coord, list_offset} <= beats[next_index];
    end else begin
      list_valid <= 1'b0;
    end
    beat_index <= next_index;
  endtask

  // Check every write against the expected words
  task automatic check_write();
    logic [9:0] point;
    int latency;
    if (nm_ce || nm_we || labels_ce != 4'd0 || labels_we != 4'd0) begin
      if (written_lists >= list_count) begin
        fail("write after the last list");
        return;
      end
      point = list_points[written_lists];
      if (!expect_word_valid || expect_address != point[9:2]) begin
        expect_normal_word = 128'd0;
      end
      if (!expect_word_valid || expect_address[7:1] != point[9:3]) begin
        expect_label_word = 24'd0;
      end
      expect_normal_word[32 * point[1:0] +: 32] = {2'b00, normals[written_lists][29:0]};
      expect_label_word[3 * point[2:0] +: 3] = normals[written_lists][32:30];
      expect_address = point[9:2];
      expect_word_valid = 1'b1;
      if (!(nm_ce && nm_we) || nm_addr !== point[9:2] || nm_wdata !== expect_normal_word) begin
        fail($sformatf("point %0d: normal write ce %0b we %0b addr %0d data %h, expected addr %0d data %h",
                       point, nm_ce, nm_we, nm_addr, nm_wdata, point[9:2], expect_normal_word));
      end
      if (labels_ce !== 4'hf || labels_we !== 4'hf
          || labels_addr !== {4{1'b0, point[9:3]}}
          || labels_wdata !== {4{8'd0, expect_label_word}}) begin
        fail($sformatf("point %0d: label write ce %h we %h addr %h data %h, expected word %0d data %h",
                       point, labels_ce, labels_we, labels_addr, labels_wdata, point[9:3], expect_label_word));
      end
      if (written_lists >= accepted_lists) begin
        fail($sformatf("point %0d written before its last beat was taken", point));
      end else begin
        latency = int'(cycle - accept_cycle[written_lists]);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > LatencyLimit) begin
          fail($sformatf("point %0d: latency %0d cycles", point, latency));
        end
      end
      written_lists++;
      last_progress = cycle;
    end else if (nm_addr !== 8'd0 || nm_wdata !== 128'd0 || labels_addr !== 32'd0 || labels_wdata !== 128'd0) begin
      fail("request outputs are not zero between writes");
    end
  endtask

  task automatic finish();
    repeat (4) @(posedge clk);
    if (!idle) begin
      fail("not idle after the last write");
    end
    if (reset_at >= 0 && resets == 0) begin
      fail("the run ended before the reset of +reset_at");
    end
    $display("normal_pipeline_tb: %0d of %0d normals written in %0d cycles, latency %0d to %0d cycles",
             written_lists, list_count, cycle, latency_min, latency_max);
    $display("FIGURE normal_latency_max %0d", latency_max);
    if (errors == 0 && written_lists == list_count) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    cycle = 0;
    last_progress = 0;
    errors = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    accepted_lists = 0;
    written_lists = 0;
    idle_left = 0;
    resets = 0;
  end

endmodule
