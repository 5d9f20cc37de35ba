// Normal pipeline

module normal_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         functional,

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
  /* verilator lint_off UNUSEDSIGNAL */
  // The pipeline only writes, so both read buses are left unread
  input  logic [127:0] nm_rdata,

  output logic [3:0]   labels_ce,
  output logic [3:0]   labels_we,
  output logic [31:0]  labels_addr,
  output logic [127:0] labels_wdata,
  input  logic [127:0] labels_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         idle
);

  // Cycles from a last beat to the first possible group of its first squaring
  localparam int FrontCycles = 5;
  localparam int LatencyLimit = 64;

  logic accepting;
  logic beat_take;
  logic reserve_take;
  logic reserve_ready;
  logic reserve_slot;
  logic partial;

  logic matrix_valid;
  logic matrix_slot;
  logic signed [12:0] start_matrix [6];
  logic exit_valid;
  logic exit_slot;
  logic signed [17:0] exit_matrix [6];
  logic scaled_valid;
  logic scaled_wide;
  logic signed [33:0] scaled [3];

  logic [9:0] tag_point [4];
  logic signed [10:0] tag_view_offset [4][3];
  logic signed [10:0] view_offset_next [3];
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [2:0] tag_count;

  logic orient_busy;
  logic result_valid;
  logic [9:0] result_point;
  logic signed [9:0] result_normal [3];
  logic [2:0] result_label;

  logic word_valid;
  logic [7:0] word_address;
  logic [127:0] normal_word;
  logic [23:0] label_word;
  logic [127:0] normal_word_next;
  logic [23:0] label_word_next;
  logic write_valid;

  logic [9:0] cycle_count;
  logic [9:0] accept_stamp [4];
  logic [1:0] stamp_write;
  logic [1:0] stamp_read;
  logic [9:0] latency;

  // Take a last beat only when a loop slot is reserved for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign list_ready = accepting && (!list_last || reserve_ready);
  assign beat_take = list_valid && list_ready;
  assign reserve_take = beat_take && list_last;

  covariance_accumulator u_covariance (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_take    (beat_take),
    .beat_last    (list_last),
    .beat_empty   (list_empty),
    .beat_offset  (list_offset),
    .beat_slot    (reserve_slot),
    .partial      (partial),
    .matrix_valid (matrix_valid),
    .matrix_slot  (matrix_slot),
    .matrix       (start_matrix)
  );

  matrix_square_loop #(
    .FRONT_CYCLES (FrontCycles)
  ) u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .functional    (functional),
    .reserve_take  (reserve_take),
    .reserve_ready (reserve_ready),
    .reserve_slot  (reserve_slot),
    .start_valid   (matrix_valid),
    .start_slot    (matrix_slot),
    .start_matrix  (start_matrix),
    .exit_valid    (exit_valid),
    .exit_slot     (exit_slot),
    .exit_matrix   (exit_matrix)
  );

  rsqrt_unit u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (exit_valid),
    .in_slot   (exit_slot),
    .matrix    (exit_matrix),
    .out_valid (scaled_valid),
    .out_wide  (scaled_wide),
    .scaled    (scaled)
  );

  // Queue the point index and view offset until the normal is scaled
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      view_offset_next[axis] = $signed({1'b0, view[10 * axis +: 10]}) - $signed({1'b0, list_coord[10 * axis +: 10]});
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_take) begin
      tag_point[tag_write] <= list_point;
      tag_view_offset[tag_write] <= view_offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 2'd0;
      tag_read <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (reserve_take) begin
        tag_write <= tag_write + 2'd1;
      end
      if (scaled_valid) begin
        tag_read <= tag_read + 2'd1;
      end
      if (reserve_take && !scaled_valid) begin
        tag_count <= tag_count + 3'd1;
      end else if (!reserve_take && scaled_valid) begin
        tag_count <= tag_count - 3'd1;
      end
    end
  end

  normal_orient u_orient (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (scaled_valid),
    .in_wide        (scaled_wide),
    .scaled         (scaled),
    .in_point       (tag_point[tag_read]),
    .in_view_offset (tag_view_offset[tag_read]),
    .busy           (orient_busy),
    .out_valid      (result_valid),
    .out_point      (result_point),
    .out_normal     (result_normal),
    .out_label      (result_label)
  );

  // Merge the result into its words; a new word starts from zeros
  always_comb begin
    if (word_valid && word_address == result_point[9:2]) begin
      normal_word_next = normal_word;
    end else begin
      normal_word_next = 128'd0;
    end
    for (int entry = 0; entry < 4; entry++) begin
      if (result_point[1:0] == 2'(entry)) begin
        normal_word_next[32 * entry +: 32] = {2'b00, result_normal[2], result_normal[1], result_normal[0]};
      end
    end
    if (word_valid && word_address[7:1] == result_point[9:3]) begin
      label_word_next = label_word;
    end else begin
      label_word_next = 24'd0;
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (result_point[2:0] == 3'(entry)) begin
        label_word_next[3 * entry +: 3] = result_label;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      normal_word <= normal_word_next;
      label_word <= label_word_next;
      word_address <= result_point[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (result_valid) begin
        word_valid <= 1'b1;
      end
      write_valid <= result_valid;
    end
  end

  // Present the write, zeros otherwise
  always_comb begin
    nm_ce = write_valid;
    nm_we = write_valid;
    nm_addr = write_valid ? word_address : 8'd0;
    nm_wdata = write_valid ? normal_word : 128'd0;
    for (int copy = 0; copy < 4; copy++) begin
      labels_ce[copy] = write_valid;
      labels_we[copy] = write_valid;
      labels_addr[8 * copy +: 8] = write_valid ? {1'b0, word_address[7:1]} : 8'd0;
      labels_wdata[32 * copy +: 32] = write_valid ? {8'd0, label_word} : 32'd0;
    end
  end

  assign idle = !partial && tag_count == 3'd0 && !orient_busy && !write_valid;

  // Measure each point's latency for the assertion below; nothing else reads
  // these registers, so synthesis removes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 10'd0;
      stamp_write <= 2'd0;
      stamp_read <= 2'd0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
      if (reserve_take) begin
        stamp_write <= stamp_write + 2'd1;
      end
      if (write_valid) begin
        stamp_read <= stamp_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_take) begin
      accept_stamp[stamp_write] <= cycle_count;
    end
  end

  assign latency = cycle_count - accept_stamp[stamp_read];

  always_ff @(posedge clk) begin
    if (rst_n && functional) begin
      latency_within_limit: assert (!write_valid || latency <= 10'(LatencyLimit));
      tag_queue_not_full: assert (!(reserve_take && tag_count == 3'd4));
      tag_queue_not_empty: assert (!(scaled_valid && tag_count == 3'd0));
      offset_in_range: assert (!beat_take || list_empty || (list_offset[2:0] != 3'b100 && list_offset[5:3] != 3'b100 && list_offset[8:6] != 3'b100));
    end
  end

endmodule
