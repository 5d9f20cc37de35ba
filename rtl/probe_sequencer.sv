// Cell walk and 27-cell probe

module probe_sequencer #(
  parameter int UNIT_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   max_displacement,

  output logic         walk_request,
  output logic [7:0]   walk_addr,
  input  logic         walk_grant,
  input  logic         walk_return,
  input  logic [127:0] ps_rdata,

  output logic         cell_valid,
  input  logic         cell_accept,
  output logic [26:0]  cell_key,
  output logic [9:0]   cell_first,
  output logic [9:0]   cell_last,
  output logic [4:0]   cell_ranges,
  output logic [UNIT_BITS-1:0] range_low [27],
  output logic [UNIT_BITS-1:0] range_high [27],

  output logic         hg_ce,
  output logic         hg_we,
  output logic [7:0]   hg_addr,
  output logic [127:0] hg_wdata,
  input  logic [127:0] hg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    PROBE,
    PUBLISH,
    NEXT,
    FINISHED
  } state_t;

  state_t      state;

  // Cell being probed
  logic [26:0] current_key;
  logic [9:0]  current_first;

  // Walker
  logic [26:0] word_key [4];
  logic [7:0]  word_addr;
  logic        word_valid;
  logic [9:0]  walk_position;
  logic        walk_pending;
  logic        walk_done;
  logic [9:0]  walk_end;
  logic [26:0] next_key;
  logic [9:0]  next_first;
  logic        has_next;

  // Probe issue and read tracking
  logic        sweeping;
  logic [4:0]  sweep_probe;
  logic        follow_valid;
  logic [4:0]  follow_probe;
  logic [7:0]  follow_step;
  logic [4:1]  read_stage;
  logic [4:0]  read_probe [4:1];
  logic [7:0]  read_step [4:1];
  logic        request_ce;
  logic [7:0]  request_addr;

  // Returned bucket and its matching slots reduced to one range
  logic        match_valid;
  logic [3:0]  match_slot;
  logic [UNIT_BITS-1:0] match_low [4];
  logic [UNIT_BITS-1:0] match_high [4];
  logic        reduce_valid;
  logic [UNIT_BITS-1:0] reduce_low;
  logic [UNIT_BITS-1:0] reduce_high;

  // Ranges of the probed cells in words, or half words for two lanes, ascending
  logic [UNIT_BITS-1:0] list_low [27];
  logic [UNIT_BITS-1:0] list_high [27];
  logic [4:0]  list_count;
  logic [26:0] list_before;
  logic        list_full;
  logic        insert;

  logic        walking;
  logic [7:0]  walk_word;
  logic        word_here;
  logic [3:0]  differs;
  logic        any_differs;
  logic [1:0]  differ_slot;
  logic        examine;
  logic [4:0]  issue_probe;
  logic [7:0]  issue_step;
  logic [26:0] issue_cell;
  logic        issue_inside;
  logic [7:0]  issue_bucket;
  // Issue needs the bucket and the return needs the tag of the same hash
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] issue_tag;
  logic        return_inside;
  logic [7:0]  return_bucket;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        issue;
  logic        returning;
  logic [4:0]  return_probe;
  logic [7:0]  return_step;
  logic [26:0] return_cell;
  logic [17:0] return_tag;
  logic [3:0]  slot_hit;
  logic        bucket_has_free;
  logic        follow;
  logic [UNIT_BITS-1:0] slot_low [4];
  logic [UNIT_BITS-1:0] slot_high [4];
  logic [9:0]  slot_end [4];
  logic        stages_busy;
  logic        probe_done;
  logic        begin_cell;
  logic        probe_finished;
  logic [26:0] start_key;
  logic [9:0]  start_first;
  logic [UNIT_BITS-1:0] reduce_low_next;
  logic [UNIT_BITS-1:0] reduce_high_next;

  // Walker: find where the current cell ends and the next one starts
  assign walking = (state == FIRST) || ((state == PROBE) && !walk_done);
  assign walk_word = walk_position[9:2];
  assign word_here = word_valid && (word_addr == walk_word);
  assign walk_request = walking && !word_here && !walk_pending;
  assign walk_addr = walk_word;
  assign examine = (state == PROBE) && !walk_done && word_here;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      differs[i] = (2'(i) >= walk_position[1:0]) && (word_key[i] != current_key);
    end
    any_differs = |differs;
    differ_slot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (differs[i]) begin
        differ_slot = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_return) begin
      for (int i = 0; i < 4; i++) begin
        word_key[i] <= {ps_rdata[32*i+21 +: 9], ps_rdata[32*i+11 +: 9], ps_rdata[32*i+1 +: 9]};
      end
      word_addr <= walk_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_valid <= 1'b0;
      walk_pending <= 1'b0;
    end else begin
      if (walk_grant) begin
        walk_pending <= 1'b1;
      end
      if (walk_return) begin
        walk_pending <= 1'b0;
        word_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      walk_position <= '0;
      walk_done <= 1'b0;
      has_next <= 1'b0;
    end else if (begin_cell) begin
      walk_position <= start_first + 10'd1;
      walk_done <= start_first == 10'd1023;
      has_next <= 1'b0;
    end else if (examine) begin
      if (any_differs) begin
        walk_done <= 1'b1;
        has_next <= 1'b1;
      end else if (walk_word == 8'd255) begin
        walk_done <= 1'b1;
      end else begin
        walk_position <= {walk_word + 8'd1, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_cell) begin
      walk_end <= 10'd1023;
    end else if (examine && any_differs) begin
      walk_end <= {walk_word, differ_slot} - 10'd1;
      next_first <= {walk_word, differ_slot};
      next_key <= word_key[differ_slot];
    end
  end

  // Sequence the cells. The scanner copies a finished cell when it is free, and the
  // next cell begins a cycle later to keep the copy off the probe's start.
  assign probe_finished = (state == PROBE) && walk_done && probe_done;
  assign begin_cell = ((state == FIRST) && word_here) || (state == NEXT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= FIRST;
    end else begin
      case (state)
        IDLE: begin
          state <= IDLE;
        end
        FIRST: begin
          if (word_here) begin
            state <= PROBE;
          end
        end
        PROBE: begin
          if (probe_finished) begin
            state <= PUBLISH;
          end
        end
        PUBLISH: begin
          if (cell_accept) begin
            state <= has_next ? NEXT : FINISHED;
          end
        end
        NEXT: begin
          state <= PROBE;
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  assign start_key = (state == FIRST) ? word_key[0] : next_key;
  assign start_first = (state == FIRST) ? 10'd0 : next_first;

  always_ff @(posedge clk) begin
    if (begin_cell) begin
      current_key <= start_key;
      current_first <= start_first;
    end
  end

  // Issue one bucket read a cycle. The next bucket of a probe that met a full one
  // goes first, then the sweep over the 27 cells, which skips cells outside the brick.
  assign issue_probe = follow_valid ? follow_probe : sweep_probe;
  assign issue_step = follow_valid ? follow_step : 8'd0;

  neighbor_cell u_issue_cell (
    .key      (current_key),
    .probe    (issue_probe),
    .neighbor (issue_cell),
    .in_brick (issue_inside)
  );

  cell_hash u_issue_hash (
    .key_x  (issue_cell[8:0]),
    .key_y  (issue_cell[17:9]),
    .key_z  (issue_cell[26:18]),
    .bucket (issue_bucket),
    .tag    (issue_tag)
  );

  assign issue = follow_valid || (sweeping && issue_inside);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sweeping <= 1'b0;
      sweep_probe <= '0;
    end else if (begin_cell) begin
      sweeping <= 1'b1;
      sweep_probe <= '0;
    end else if (!follow_valid && sweeping) begin
      sweep_probe <= sweep_probe + 5'd1;
      if (sweep_probe == 5'd26) begin
        sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      follow_valid <= 1'b0;
    end else begin
      follow_valid <= follow;
    end
  end

  always_ff @(posedge clk) begin
    if (follow) begin
      follow_probe <= return_probe;
      follow_step <= return_step + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_stage <= '0;
      request_ce <= 1'b0;
    end else begin
      read_stage <= {read_stage[3:1], issue};
      request_ce <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 2; s <= 4; s++) begin
      if (read_stage[s-1]) begin
        read_probe[s] <= read_probe[s-1];
        read_step[s] <= read_step[s-1];
      end
    end
    if (issue) begin
      read_probe[1] <= issue_probe;
      read_step[1] <= issue_step;
      request_addr <= issue_bucket + issue_step;
    end
  end

  assign hg_ce = request_ce;
  assign hg_we = 1'b0;
  assign hg_addr = request_addr & {8{request_ce}};
  assign hg_wdata = '0;

  // Match tags, and read on past a full bucket up to D+1 buckets
  assign returning = read_stage[4];
  assign return_probe = read_probe[4];
  assign return_step = read_step[4];

  neighbor_cell u_return_cell (
    .key      (current_key),
    .probe    (return_probe),
    .neighbor (return_cell),
    .in_brick (return_inside)
  );

  cell_hash u_return_hash (
    .key_x  (return_cell[8:0]),
    .key_y  (return_cell[17:9]),
    .key_z  (return_cell[26:18]),
    .bucket (return_bucket),
    .tag    (return_tag)
  );

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_hit[s] = hg_rdata[32*s+31] && (hg_rdata[32*s+13 +: 18] == return_tag);
      slot_end[s] = hg_rdata[32*s+3 +: 10] + 10'(hg_rdata[32*s +: 3]);
      slot_low[s] = hg_rdata[32*s+13-UNIT_BITS +: UNIT_BITS];
      slot_high[s] = slot_end[s][9 -: UNIT_BITS];
    end
  end

  assign bucket_has_free = !(hg_rdata[31] && hg_rdata[63] && hg_rdata[95] && hg_rdata[127]);
  assign follow = returning && !bucket_has_free && (return_step != max_displacement);

  // Register the slot ranges of the bucket
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      match_valid <= 1'b0;
      reduce_valid <= 1'b0;
    end else begin
      match_valid <= returning && (|slot_hit);
      reduce_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (returning) begin
      match_slot <= slot_hit;
      match_low <= slot_low;
      match_high <= slot_high;
    end
  end

  // Reduce the matching slots of the bucket to one range
  always_comb begin
    reduce_low_next = '1;
    reduce_high_next = '0;
    for (int s = 0; s < 4; s++) begin
      if (match_slot[s] && (match_low[s] < reduce_low_next)) begin
        reduce_low_next = match_low[s];
      end
      if (match_slot[s] && (match_high[s] > reduce_high_next)) begin
        reduce_high_next = match_high[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      reduce_low <= reduce_low_next;
      reduce_high <= reduce_high_next;
    end
  end

  assign stages_busy = |read_stage || follow_valid || match_valid || reduce_valid;
  assign probe_done = !sweeping && !stages_busy;

  // Insert each range in order of its start. A full list widens its first
  // range to cover the new one instead, which only adds words for the lanes to reject.
  assign insert = reduce_valid;
  assign list_full = list_count == 5'd27;

  always_comb begin
    for (int e = 0; e < 27; e++) begin
      list_before[e] = (5'(e) < list_count) && (list_low[e] <= reduce_low);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || begin_cell) begin
      list_count <= '0;
    end else if (insert && !list_full) begin
      list_count <= list_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert && !list_full) begin
      for (int e = 0; e < 27; e++) begin
        if (!list_before[e]) begin
          if ((e == 0) || list_before[(e + 26) % 27]) begin
            list_low[e] <= reduce_low;
            list_high[e] <= reduce_high;
          end else begin
            list_low[e] <= list_low[(e + 26) % 27];
            list_high[e] <= list_high[(e + 26) % 27];
          end
        end
      end
    end else if (insert) begin
      if (reduce_low < list_low[0]) begin
        list_low[0] <= reduce_low;
      end
      if (reduce_high > list_high[0]) begin
        list_high[0] <= reduce_high;
      end
    end
  end

  // Finished cell for the scanner
  assign cell_valid = state == PUBLISH;
  assign cell_key = current_key;
  assign cell_first = current_first;
  assign cell_last = walk_end;
  assign cell_ranges = list_count;
  assign range_low = list_low;
  assign range_high = list_high;

endmodule
