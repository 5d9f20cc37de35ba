// Sorted neighbor list

module neighbor_list #(
  parameter int WIDTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,

  input  logic              batch_valid,
  input  logic              batch_last,
  input  logic [23:0]       batch [WIDTH],

  output logic              done,
  output logic [18:0]       result [12],
  output logic [3:0]        result_count
);

  localparam logic [14:0] MISS = '1;

  // Sorted batch
  logic              sort_valid;
  logic              sort_last;
  logic [23:0]       sorted [WIDTH];
  logic [2:0]        sorted_count;

  // List, ascending by squared distance and index
  logic [14:0]       list_key [12];
  logic [8:0]        list_offset [12];
  logic [3:0]        list_count;

  logic [2:0]        rank [WIDTH];
  logic [23:0]       order [WIDTH];
  logic [2:0]        batch_count;
  logic [WIDTH-1:0]  less [12];
  logic [23:0]       merged [12];
  logic [4:0]        count_sum;
  logic [3:0]        merged_count;

  // Rank the batch, ties by lane so that misses keep distinct places
  always_comb begin
    for (int m = 0; m < WIDTH; m++) begin
      rank[m] = 3'd0;
      for (int n = 0; n < WIDTH; n++) begin
        if (n < m) begin
          if (batch[n][23:9] <= batch[m][23:9]) begin
            rank[m] = rank[m] + 3'd1;
          end
        end else if (n > m) begin
          if (batch[n][23:9] < batch[m][23:9]) begin
            rank[m] = rank[m] + 3'd1;
          end
        end
      end
    end
  end

  always_comb begin
    batch_count = 3'd0;
    for (int r = 0; r < WIDTH; r++) begin
      order[r] = '0;
      for (int m = 0; m < WIDTH; m++) begin
        if (rank[m] == 3'(r)) begin
          order[r] = order[r] | batch[m];
        end
      end
      if (batch[r][23:19] != 5'd31) begin
        batch_count = batch_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sort_valid <= 1'b0;
      sort_last <= 1'b0;
    end else begin
      sort_valid <= batch_valid;
      sort_last <= batch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_valid) begin
      sorted <= order;
      sorted_count <= batch_count;
    end
  end

  // Compare every batch entry with every list entry
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      for (int m = 0; m < WIDTH; m++) begin
        less[i][m] = sorted[m][23:9] < list_key[i];
      end
    end
  end

  // Merge the batch. List entry i moves down by the batch entries below it, and
  // batch entry m lands after the list entries at or below it.
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      merged[j] = '0;
      for (int c = 0; c <= WIDTH; c++) begin
        if (j - c >= 0) begin
          if (c == 0) begin
            if (!less[j][0]) begin
              merged[j] = merged[j] | {list_key[j], list_offset[j]};
            end
          end else if (c == WIDTH) begin
            if (less[j-c][WIDTH-1]) begin
              merged[j] = merged[j] | {list_key[j-c], list_offset[j-c]};
            end
          end else begin
            if (less[j-c][c-1] && !less[j-c][c]) begin
              merged[j] = merged[j] | {list_key[j-c], list_offset[j-c]};
            end
          end
        end
      end
      for (int m = 0; m < WIDTH; m++) begin
        if (j - m >= 0) begin
          if (j - m == 0) begin
            if (less[0][m]) begin
              merged[j] = merged[j] | sorted[m];
            end
          end else begin
            if (!less[j-m-1][m] && less[j-m][m]) begin
              merged[j] = merged[j] | sorted[m];
            end
          end
        end
      end
    end
  end

  assign count_sum = {1'b0, list_count} + {2'b00, sorted_count};
  assign merged_count = (count_sum > 5'd12) ? 4'd12 : count_sum[3:0];

  // Update the list. A finished list leaves through the result and the list empties.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int i = 0; i < 12; i++) begin
        list_key[i] <= MISS;
      end
      list_count <= '0;
    end else if (sort_valid) begin
      for (int i = 0; i < 12; i++) begin
        list_key[i] <= sort_last ? MISS : merged[i][23:9];
      end
      list_count <= sort_last ? 4'd0 : merged_count;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_valid && !sort_last) begin
      for (int i = 0; i < 12; i++) begin
        list_offset[i] <= merged[i][8:0];
      end
    end
  end

  assign done = sort_valid && sort_last;
  assign result_count = merged_count;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      result[i] = merged[i][18:0];
    end
  end

endmodule
