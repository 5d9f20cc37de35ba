// Neighbor search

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
  // The search only writes the neighbor macros
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] nb0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         nb1_ce,
  output logic         nb1_we,
  output logic [7:0]   nb1_addr,
  output logic [255:0] nb1_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] nb1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         list_valid,
  input  logic         list_ready,
  output logic         list_last,
  output logic         list_empty,
  output logic [8:0]   list_offset,
  output logic [9:0]   list_point,
  output logic [29:0]  list_coord,

  output logic         done
);

  // Eight lanes check each word against two queries of one cell
  localparam int QUERIES = (LANES == 8) ? 2 : 1;
  localparam int WIDTH = (LANES == 2) ? 2 : 4;

  // Ranges count words, or half words with two lanes so that unused halves are skipped
  localparam int UNIT_BITS = (LANES == 2) ? 9 : 8;

  logic         walk_request;
  logic [7:0]   walk_addr;
  logic         walk_grant;
  logic         walk_return;
  logic         cell_valid;
  logic         cell_accept;
  logic [26:0]  cell_key;
  logic [9:0]   cell_first;
  logic [9:0]   cell_last;
  logic [4:0]   cell_ranges;
  logic [UNIT_BITS-1:0] range_low [27];
  logic [UNIT_BITS-1:0] range_high [27];
  logic         list_room;
  logic [1:0]   reserve_count;
  logic         group_merged;
  logic         merge_parity;
  logic [9:0]   merge_index [QUERIES];
  logic [29:0]  merge_coord [QUERIES];
  logic         lane_valid;
  logic         lane_last;
  logic         lane_parity;
  logic         lane_half;
  logic [7:0]   lane_word;
  logic [26:0]  lane_cell;
  logic [9:0]   lane_index [QUERIES];
  logic [29:0]  lane_coord [QUERIES];
  logic [QUERIES-1:0] lane_active;

  // Lane results and their control
  logic         batch_valid;
  logic         batch_last;
  logic         batch_parity;
  logic [QUERIES-1:0] batch_active;
  logic [23:0]  batch_entry [QUERIES][WIDTH];
  logic         sort_parity;
  logic [QUERIES-1:0] result_valid;
  logic [18:0]  result_entry [QUERIES][12];
  logic [3:0]   result_count [QUERIES];

  probe_sequencer #(
    .UNIT_BITS (UNIT_BITS)
  ) u_probe (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .max_displacement (max_displacement),
    .walk_request     (walk_request),
    .walk_addr        (walk_addr),
    .walk_grant       (walk_grant),
    .walk_return      (walk_return),
    .ps_rdata         (ps_rdata),
    .cell_valid       (cell_valid),
    .cell_accept      (cell_accept),
    .cell_key         (cell_key),
    .cell_first       (cell_first),
    .cell_last        (cell_last),
    .cell_ranges      (cell_ranges),
    .range_low        (range_low),
    .range_high       (range_high),
    .hg_ce            (hg_ce),
    .hg_we            (hg_we),
    .hg_addr          (hg_addr),
    .hg_wdata         (hg_wdata),
    .hg_rdata         (hg_rdata)
  );

  candidate_fetch #(
    .WIDTH     (WIDTH),
    .QUERIES   (QUERIES),
    .UNIT_BITS (UNIT_BITS)
  ) u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .cell_valid    (cell_valid),
    .cell_accept   (cell_accept),
    .cell_key      (cell_key),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .cell_ranges   (cell_ranges),
    .range_low     (range_low),
    .range_high    (range_high),
    .walk_request  (walk_request),
    .walk_addr     (walk_addr),
    .walk_grant    (walk_grant),
    .walk_return   (walk_return),
    .list_room     (list_room),
    .reserve_count (reserve_count),
    .group_merged  (group_merged),
    .merge_parity  (merge_parity),
    .merge_index   (merge_index),
    .merge_coord   (merge_coord),
    .lane_valid    (lane_valid),
    .lane_last     (lane_last),
    .lane_parity   (lane_parity),
    .lane_half     (lane_half),
    .lane_word     (lane_word),
    .lane_cell     (lane_cell),
    .lane_index    (lane_index),
    .lane_coord    (lane_coord),
    .lane_active   (lane_active),
    .ps_ce         (ps_ce),
    .ps_we         (ps_we),
    .ps_addr       (ps_addr),
    .ps_wdata      (ps_wdata),
    .ps_rdata      (ps_rdata)
  );

  // Distance lanes on the returned word
  for (genvar g = 0; g < QUERIES; g++) begin : g_query
    for (genvar i = 0; i < WIDTH; i++) begin : g_lane
      logic [1:0]  point_slot;
      logic [29:0] candidate;

      assign point_slot = (WIDTH == 2) ? {lane_half, 1'(i)} : 2'(i);
      assign candidate = ps_rdata[32*point_slot +: 30];

      distance_lane u_lane (
        .clk             (clk),
        .enable          (lane_valid && lane_active[g]),
        .candidate       (candidate),
        .candidate_index ({lane_word, point_slot}),
        .query_cell      (lane_cell),
        .query_low       ({lane_coord[g][22:20], lane_coord[g][12:10], lane_coord[g][2:0]}),
        .query_index     (lane_index[g]),
        .entry           (batch_entry[g][i])
      );
    end

    neighbor_list #(
      .WIDTH (WIDTH)
    ) u_list (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (start),
      .batch_valid  (batch_valid && batch_active[g]),
      .batch_last   (batch_last),
      .batch        (batch_entry[g]),
      .done         (result_valid[g]),
      .result       (result_entry[g]),
      .result_count (result_count[g])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      batch_valid <= 1'b0;
    end else begin
      batch_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      batch_last <= lane_last;
      batch_parity <= lane_parity;
      batch_active <= lane_active;
    end
    if (batch_valid) begin
      sort_parity <= batch_parity;
    end
  end

  // The first list finishes every group
  assign group_merged = result_valid[0];
  assign merge_parity = sort_parity;

  list_writer #(
    .QUERIES (QUERIES)
  ) u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .result_valid  (result_valid),
    .result_entry  (result_entry),
    .result_count  (result_count),
    .result_index  (merge_index),
    .result_coord  (merge_coord),
    .reserve_count (reserve_count),
    .list_room     (list_room),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_last     (list_last),
    .list_empty    (list_empty),
    .list_offset   (list_offset),
    .list_point    (list_point),
    .list_coord    (list_coord),
    .done          (done),
    .nb0_ce        (nb0_ce),
    .nb0_we        (nb0_we),
    .nb0_addr      (nb0_addr),
    .nb0_wdata     (nb0_wdata),
    .nb1_ce        (nb1_ce),
    .nb1_we        (nb1_we),
    .nb1_addr      (nb1_addr),
    .nb1_wdata     (nb1_wdata)
  );

endmodule
