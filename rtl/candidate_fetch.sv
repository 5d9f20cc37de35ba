// Candidate fetch

module candidate_fetch #(
  parameter int WIDTH = 4,
  parameter int QUERIES = 1,
  parameter int UNIT_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  input  logic         cell_valid,
  output logic         cell_accept,
  input  logic [26:0]  cell_key,
  input  logic [9:0]   cell_first,
  input  logic [9:0]   cell_last,
  input  logic [4:0]   cell_ranges,
  input  logic [UNIT_BITS-1:0] range_low [27],
  input  logic [UNIT_BITS-1:0] range_high [27],

  input  logic         walk_request,
  input  logic [7:0]   walk_addr,
  output logic         walk_grant,
  output logic         walk_return,

  input  logic         list_room,
  output logic [1:0]   reserve_count,

  input  logic         group_merged,
  input  logic         merge_parity,
  output logic [9:0]   merge_index [QUERIES],
  output logic [29:0]  merge_coord [QUERIES],

  output logic         lane_valid,
  output logic         lane_last,
  output logic         lane_parity,
  output logic         lane_half,
  output logic [7:0]   lane_word,
  output logic [26:0]  lane_cell,
  output logic [9:0]   lane_index [QUERIES],
  output logic [29:0]  lane_coord [QUERIES],
  output logic [QUERIES-1:0] lane_active,

  output logic         ps_ce,
  output logic         ps_we,
  output logic [7:0]   ps_addr,
  output logic [127:0] ps_wdata,
  input  logic [127:0] ps_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CELL,
    PREPARE,
    ISSUE,
    FINISHED
  } state_t;

  state_t      state;

  // Cell being scanned, its ranges ascending by start
  logic [26:0] scan_key;
  logic [9:0]  scan_last;
  logic [4:0]  scan_ranges;
  logic [UNIT_BITS-1:0] scan_low [27];
  logic [UNIT_BITS-1:0] scan_high [27];

  // Queries of the group
  logic [9:0]  query;
  logic        slot;

  // Last query word read
  logic [29:0] query_word [4];
  logic [7:0]  query_word_addr;
  logic        query_word_valid;
  logic [7:0]  query_read_addr;
  logic        query_pending;

  // Group contexts, one being issued while the one before drains
  logic [26:0] context_key [2];
  logic [9:0]  context_index [2][QUERIES];
  logic [29:0] context_coord [2][QUERIES];
  logic [QUERIES-1:0] context_active [2];
  logic [1:0]  context_busy;
  logic        fill_context;
  logic        drain_context;

  // Current range and the next one reaching further, in words or half words
  logic [UNIT_BITS-1:0] unit;
  logic [UNIT_BITS-1:0] unit_high;
  logic        next_found;
  logic [4:0]  next_range;
  logic [UNIT_BITS-1:0] next_low;
  logic [UNIT_BITS-1:0] next_high;

  // Word of the fetch in the last cycle, which a second half can use again
  logic        held_valid;
  logic [7:0]  held_word;

  // Token pipeline to the returning read
  logic [4:1]  token_valid;
  logic [4:1]  token_walk;
  logic [4:1]  token_query;
  logic        token_last [4:1];
  logic        token_parity [4:1];
  logic        token_half [4:1];
  logic [7:0]  token_word [4:1];

  // Read request register
  logic        request_ce;
  logic [7:0]  request_addr;

  logic [7:0]  unit_word;
  logic        unit_half;
  logic        reuse;
  logic        grant_walk;
  logic        want_query;
  logic [7:0]  want_query_addr;
  logic        grant_query;
  logic        grant_fetch;
  logic        token;
  logic [9:0]  prepare_query;
  logic        prepare_active;
  logic        prepare_cached;
  logic        prepare_slot;
  logic        prepare_done;
  logic [10:0] next_query;
  logic        prefetch;
  logic [4:0]  search_from;
  logic [UNIT_BITS-1:0] search_high;
  logic [26:0] search_hits;
  logic        search_found;
  logic [4:0]  search_range;
  logic [UNIT_BITS-1:0] found_low;
  logic [UNIT_BITS-1:0] found_high;
  logic        last_in_range;
  logic        last_unit;
  logic        group_end;
  logic        cell_end;
  logic [1:0]  active_count;
  logic [UNIT_BITS-1:0] resume_unit;

  // Two lanes take a word in halves. The second half follows at once and uses the
  // word still on rdata, so no other read may go out in that cycle.
  assign unit_word = unit[UNIT_BITS-1 -: 8];
  assign unit_half = (WIDTH == 2) && unit[0];
  assign reuse = (WIDTH == 2) && (state == ISSUE) && held_valid && (held_word == unit_word) && (!last_unit || list_room);

  // Prepare the queries of a group
  assign prepare_query = query + 10'(slot);
  assign prepare_active = !slot || (({1'b0, query} + 11'd1) <= {1'b0, scan_last});
  assign prepare_cached = query_word_valid && (query_word_addr == prepare_query[9:2]);
  assign prepare_slot = (state == PREPARE) && !context_busy[fill_context] && (!prepare_active || prepare_cached);
  assign prepare_done = prepare_slot && (slot == 1'(QUERIES - 1));

  // Read the word of the next group's first query ahead of time
  assign next_query = {1'b0, query} + 11'(QUERIES);
  assign prefetch = (state == ISSUE) && !next_query[10] && !(query_word_valid && (query_word_addr == next_query[9:2]));

  always_comb begin
    want_query = 1'b0;
    want_query_addr = next_query[9:2];
    if (!query_pending) begin
      if ((state == PREPARE) && !context_busy[fill_context] && prepare_active && !prepare_cached) begin
        want_query = 1'b1;
        want_query_addr = prepare_query[9:2];
      end else if (prefetch) begin
        want_query = 1'b1;
      end
    end
  end

  // Arbitrate the point store: walker, query word, candidate words
  assign grant_walk = !reuse && walk_request;
  assign grant_query = !reuse && !walk_request && want_query;
  assign grant_fetch = !reuse && !walk_request && !want_query && (state == ISSUE) && (!last_unit || list_room);
  assign token = grant_fetch || reuse;
  assign walk_grant = grant_walk;

  // Find the first later range that reaches past the words already fetched
  assign search_from = (state == ISSUE) ? next_range : 5'd0;
  assign search_high = (state == ISSUE) ? next_high : scan_high[0];

  always_comb begin
    for (int e = 0; e < 27; e++) begin
      search_hits[e] = (5'(e) > search_from) && (5'(e) < scan_ranges) && (scan_high[e] > search_high);
    end
    search_found = |search_hits;
    search_range = 5'd0;
    for (int e = 26; e >= 0; e--) begin
      if (search_hits[e]) begin
        search_range = 5'(e);
      end
    end
  end

  // Select the found range by decoding its number, so no read passes the last range
  always_comb begin
    found_low = '0;
    found_high = '0;
    for (int e = 0; e < 27; e++) begin
      found_low = found_low | (scan_low[e] & {UNIT_BITS{search_range == 5'(e)}});
      found_high = found_high | (scan_high[e] & {UNIT_BITS{search_range == 5'(e)}});
    end
  end

  assign last_in_range = unit == unit_high;
  assign last_unit = last_in_range && !next_found;
  assign resume_unit = (next_low > unit_high) ? next_low : unit_high + 1'b1;
  assign group_end = token && last_unit;
  assign cell_end = next_query > {1'b0, scan_last};
  assign cell_accept = (state == CELL) && cell_valid;

  // Reserve output room for the active queries of the group
  always_comb begin
    active_count = 2'd0;
    for (int q = 0; q < QUERIES; q++) begin
      if (context_active[fill_context][q]) begin
        active_count = active_count + 2'd1;
      end
    end
    reserve_count = (token && last_unit) ? active_count : 2'd0;
  end

  // Group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= CELL;
    end else begin
      case (state)
        IDLE: begin
          state <= IDLE;
        end
        CELL: begin
          if (cell_valid) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (prepare_done) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (group_end) begin
            if (cell_end) begin
              state <= (scan_last == 10'd1023) ? FINISHED : CELL;
            end else begin
              state <= PREPARE;
            end
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // Copy the finished cell
  always_ff @(posedge clk) begin
    if (cell_accept) begin
      scan_key <= cell_key;
      scan_last <= cell_last;
      scan_ranges <= cell_ranges;
      scan_low <= range_low;
      scan_high <= range_high;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_accept) begin
      query <= cell_first;
    end else if ((state == ISSUE) && group_end) begin
      query <= next_query[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || (state != PREPARE)) begin
      slot <= 1'b0;
    end else if (prepare_slot && !prepare_done) begin
      slot <= !slot;
    end
  end

  // Query word cache
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      query_word_valid <= 1'b0;
      query_pending <= 1'b0;
    end else begin
      if (grant_query) begin
        query_pending <= 1'b1;
      end
      if (token_query[4]) begin
        query_pending <= 1'b0;
        query_word_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_query) begin
      query_read_addr <= want_query_addr;
    end
    if (token_query[4]) begin
      for (int i = 0; i < 4; i++) begin
        query_word[i] <= ps_rdata[32*i +: 30];
      end
      query_word_addr <= query_read_addr;
    end
  end

  // Group contexts
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      context_busy <= '0;
      fill_context <= 1'b0;
      drain_context <= 1'b0;
    end else begin
      if (prepare_done) begin
        context_busy[fill_context] <= 1'b1;
      end
      if ((state == ISSUE) && group_end) begin
        fill_context <= !fill_context;
      end
      if (group_merged) begin
        context_busy[drain_context] <= 1'b0;
        drain_context <= !drain_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_slot) begin
      context_index[fill_context][slot] <= prepare_query;
      context_coord[fill_context][slot] <= query_word[prepare_query[1:0]];
      context_active[fill_context][slot] <= prepare_active;
    end
    if (prepare_done) begin
      context_key[fill_context] <= scan_key;
    end
  end

  // Range walk
  always_ff @(posedge clk) begin
    if (prepare_done) begin
      unit <= scan_low[0];
      unit_high <= scan_high[0];
    end else if (token && last_in_range) begin
      unit <= resume_unit;
      unit_high <= next_high;
    end else if (token) begin
      unit <= unit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_done || (token && last_in_range)) begin
      next_found <= search_found;
      next_range <= search_range;
      next_low <= found_low;
      next_high <= found_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= grant_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fetch) begin
      held_word <= unit_word;
    end
  end

  // Token pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      token_valid <= '0;
      token_walk <= '0;
      token_query <= '0;
      request_ce <= 1'b0;
    end else begin
      token_valid <= {token_valid[3:1], token};
      token_walk <= {token_walk[3:1], grant_walk};
      token_query <= {token_query[3:1], grant_query};
      request_ce <= grant_walk || grant_query || grant_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_walk) begin
      request_addr <= walk_addr;
    end else if (grant_query) begin
      request_addr <= want_query_addr;
    end else if (grant_fetch) begin
      request_addr <= unit_word;
    end
  end

  always_ff @(posedge clk) begin
    if (token) begin
      token_last[1] <= last_unit;
      token_parity[1] <= fill_context;
      token_half[1] <= unit_half;
      token_word[1] <= unit_word;
    end
    for (int s = 2; s <= 4; s++) begin
      if (token_valid[s-1]) begin
        token_last[s] <= token_last[s-1];
        token_parity[s] <= token_parity[s-1];
        token_half[s] <= token_half[s-1];
        token_word[s] <= token_word[s-1];
      end
    end
  end

  assign ps_ce = request_ce;
  assign ps_we = 1'b0;
  assign ps_addr = request_addr & {8{request_ce}};
  assign ps_wdata = '0;

  // Returning read
  assign walk_return = token_walk[4];
  assign lane_valid = token_valid[4];
  assign lane_last = token_last[4];
  assign lane_parity = token_parity[4];
  assign lane_half = token_half[4];
  assign lane_word = token_word[4];
  assign lane_cell = context_key[token_parity[4]];

  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      lane_index[q] = context_index[token_parity[4]][q];
      lane_coord[q] = context_coord[token_parity[4]][q];
      lane_active[q] = context_active[token_parity[4]][q];
      merge_index[q] = context_index[merge_parity][q];
      merge_coord[q] = context_coord[merge_parity][q];
    end
  end

endmodule
