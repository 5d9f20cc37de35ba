// Brick loader

module brick_loader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  // Bits 31:30 and 63:62 of a beat carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_last,
  input  logic         point_order,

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
  // The loader only writes the point store
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] ps_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         hg_ce,
  output logic         hg_we,
  output logic [7:0]   hg_addr,
  output logic [127:0] hg_wdata,
  input  logic [127:0] hg_rdata
);

  typedef enum logic [1:0] {
    WAIT_CLEAR,
    CLEAR,
    LOAD,
    DRAIN
  } state_t;

  state_t      state;

  // Beat register
  logic        beat_valid;
  logic        beat_last;
  logic [29:0] point_a;
  logic [29:0] point_b;

  // Brick tracking
  logic [8:0]  beat_index;
  logic        discard;
  logic        started;
  logic [29:0] previous_b;
  logic [29:0] even_a;
  logic [29:0] even_b;

  // Current run
  logic        run_valid;
  logic [26:0] run_key;
  logic [9:0]  run_start;
  logic [2:0]  run_count;
  logic        final_pending;

  logic        accept;
  logic        live;
  logic [29:0] code_a;
  logic [29:0] code_b;
  logic [29:0] code_previous;
  logic        order_bad;
  logic        framing_bad;
  logic        complete;
  logic        drop;
  logic [26:0] key_a;
  logic [26:0] key_b;
  logic        a_joins;
  logic        b_joins;
  logic [9:0]  middle_start;
  logic [2:0]  middle_count;
  logic        push_old;
  logic        push_middle;
  logic [7:0]  old_bucket;
  logic [17:0] old_tag;
  logic [7:0]  middle_bucket;
  logic [17:0] middle_tag;
  logic [38:0] old_entry;
  logic [38:0] middle_entry;
  logic [1:0]  push_count;
  logic [38:0] push_first;
  logic [38:0] push_second;
  logic        inserter_clear;
  logic        room_for_beat;
  logic        room_for_run;
  logic        inserter_idle;
  logic        ps_write;

  // Accept beats while loading, one brick end at a time
  assign in_ready = (state == LOAD) && !(beat_valid && beat_last) && (discard || room_for_beat);
  assign accept = in_valid && in_ready;
  assign expect_first = !discard && ((state != LOAD) || !started);
  assign live = beat_valid && !discard && (state == LOAD);

  // Morton codes, x lowest or z lowest
  function automatic logic [29:0] morton(input logic [29:0] point, input logic z_lowest);
    logic [29:0] code;
    for (int i = 0; i < 10; i++) begin
      code[3*i] = z_lowest ? point[20+i] : point[i];
      code[3*i+1] = point[10+i];
      code[3*i+2] = z_lowest ? point[i] : point[20+i];
    end
    return code;
  endfunction

  assign code_a = morton(point_a, point_order);
  assign code_b = morton(point_b, point_order);
  assign code_previous = morton(previous_b, point_order);

  // Check order and framing of the beat
  assign order_bad = ((beat_index != 9'd0) && (code_a < code_previous)) || (code_b < code_a);
  assign framing_bad = !order_bad && (beat_last != (beat_index == 9'd511));
  assign drop = live && (order_bad || framing_bad);
  assign complete = live && beat_last && !order_bad && !framing_bad;

  // Cell keys
  assign key_a = {point_a[29:21], point_a[19:11], point_a[9:1]};
  assign key_b = {point_b[29:21], point_b[19:11], point_b[9:1]};

  // Extend or close runs of at most eight points
  assign a_joins = run_valid && (key_a == run_key) && (run_count != 3'd7);
  assign middle_start = a_joins ? run_start : {beat_index, 1'b0};
  assign middle_count = a_joins ? run_count + 3'd1 : 3'd0;
  assign b_joins = (key_b == key_a) && (middle_count != 3'd7);
  assign push_old = live && !a_joins && run_valid;
  assign push_middle = live && !b_joins;

  cell_hash u_old_hash (
    .key_x  (run_key[8:0]),
    .key_y  (run_key[17:9]),
    .key_z  (run_key[26:18]),
    .bucket (old_bucket),
    .tag    (old_tag)
  );

  cell_hash u_middle_hash (
    .key_x  (key_a[8:0]),
    .key_y  (key_a[17:9]),
    .key_z  (key_a[26:18]),
    .bucket (middle_bucket),
    .tag    (middle_tag)
  );

  assign old_entry = {old_bucket, old_tag, run_start, run_count};
  assign middle_entry = {middle_bucket, middle_tag, middle_start, middle_count};

  // Queue the closed runs, and the last run once the brick is complete
  always_comb begin
    push_count = 2'd0;
    push_first = old_entry;
    push_second = middle_entry;
    if (state == DRAIN) begin
      if (final_pending && room_for_run) begin
        push_count = 2'd1;
      end
    end else if (push_old && push_middle) begin
      push_count = 2'd2;
    end else if (push_old) begin
      push_count = 2'd1;
    end else if (push_middle) begin
      push_count = 2'd1;
      push_first = middle_entry;
    end
    if (drop) begin
      push_count = 2'd0;
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_CLEAR;
    end else if (clear_start) begin
      state <= CLEAR;
    end else begin
      case (state)
        WAIT_CLEAR: begin
          state <= WAIT_CLEAR;
        end
        CLEAR: begin
          if (!clear_busy) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (complete) begin
            state <= DRAIN;
          end else if (drop) begin
            state <= CLEAR;
          end
        end
        DRAIN: begin
          if (!final_pending && inserter_idle) begin
            state <= WAIT_CLEAR;
          end
        end
        default: begin
          state <= WAIT_CLEAR;
        end
      endcase
    end
  end

  // Clear on request and at once after a dropped brick, before the discard
  assign inserter_clear = clear_start || drop;

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_last <= in_last;
      point_a <= in_data[29:0];
      point_b <= in_data[61:32];
    end
  end

  // Brick tracking
  always_ff @(posedge clk) begin
    if (!rst_n || (state != LOAD) || clear_start) begin
      beat_index <= '0;
      started <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      if (accept && !discard) begin
        started <= 1'b1;
      end
      if (live) begin
        beat_index <= beat_index + 9'd1;
        run_valid <= 1'b1;
      end
    end
  end

  // Discard up to the next tlast, also through the clear. A beat taken in the
  // cycle of the drop is discarded during the clear.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      discard <= 1'b0;
    end else if (drop) begin
      discard <= !beat_last;
    end else if (discard && beat_valid && beat_last) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
      previous_b <= point_b;
      run_key <= key_b;
      run_start <= b_joins ? middle_start : {beat_index, 1'b1};
      run_count <= b_joins ? middle_count + 3'd1 : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (live && !beat_index[0]) begin
      even_a <= point_a;
      even_b <= point_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      final_pending <= 1'b0;
    end else if (complete) begin
      final_pending <= 1'b1;
    end else if ((state == DRAIN) && room_for_run) begin
      final_pending <= 1'b0;
    end
  end

  // Events and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error_event <= 1'b0;
      framing_error_event <= 1'b0;
      brick_loaded <= 1'b0;
    end else begin
      order_error_event <= drop && order_bad;
      framing_error_event <= drop && framing_bad;
      brick_loaded <= (state == DRAIN) && !final_pending && inserter_idle && !clear_start;
    end
  end

  // Point store write after each odd beat
  assign ps_write = live && beat_index[0];
  assign ps_ce = ps_write;
  assign ps_we = ps_write;
  assign ps_addr = beat_index[8:1] & {8{ps_write}};
  assign ps_wdata = {2'b00, point_b, 2'b00, point_a, 2'b00, even_b, 2'b00, even_a} & {128{ps_write}};

  hash_inserter u_inserter (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear_start      (inserter_clear),
    .clear_busy       (clear_busy),
    .push_count       (push_count),
    .push_first       (push_first),
    .push_second      (push_second),
    .room_for_beat    (room_for_beat),
    .room_for_run     (room_for_run),
    .idle             (inserter_idle),
    .max_displacement (max_displacement),
    .hg_ce            (hg_ce),
    .hg_we            (hg_we),
    .hg_addr          (hg_addr),
    .hg_wdata         (hg_wdata),
    .hg_rdata         (hg_rdata)
  );

endmodule
