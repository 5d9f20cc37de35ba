// Neighbor sums and shifted covariance

module covariance_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               beat_take,
  input  logic               beat_last,
  input  logic               beat_empty,
  input  logic [8:0]         beat_offset,
  input  logic               beat_slot,
  output logic               partial,
  output logic               matrix_valid,
  output logic               matrix_slot,
  output logic signed [12:0] matrix [6]
);

  // Sums and matrices are ordered xx, yy, zz, xy, xz, yz
  logic signed [2:0] offset [3];
  logic [3:0] term_count;
  logic signed [6:0] term_first [3];
  logic [6:0] term_square [3];
  logic signed [7:0] term_cross [3];

  logic sum_fresh;
  logic [3:0] count;
  logic signed [6:0] first_sum [3];
  logic [6:0] square_sum [3];
  logic signed [7:0] cross_sum [3];

  logic sums_valid;
  logic sums_slot;
  logic products_valid;
  logic products_slot;
  logic [10:0] scaled_square [3];
  logic signed [11:0] scaled_cross [3];
  logic [10:0] first_square [3];
  logic signed [11:0] first_cross [3];
  logic [10:0] variance [3];
  logic signed [11:0] covariance [3];

  // Form the contribution of one neighbor
  always_comb begin
    offset[0] = beat_offset[2:0];
    offset[1] = beat_offset[5:3];
    offset[2] = beat_offset[8:6];
    term_count = beat_empty ? 4'd0 : 4'd1;
    for (int axis = 0; axis < 3; axis++) begin
      if (beat_empty) begin
        term_first[axis] = 7'sd0;
        term_square[axis] = 7'd0;
      end else begin
        term_first[axis] = 7'(offset[axis]);
        term_square[axis] = 7'(offset[axis] * offset[axis]);
      end
    end
    if (beat_empty) begin
      term_cross[0] = 8'sd0;
      term_cross[1] = 8'sd0;
      term_cross[2] = 8'sd0;
    end else begin
      term_cross[0] = 8'(offset[0] * offset[1]);
      term_cross[1] = 8'(offset[0] * offset[2]);
      term_cross[2] = 8'(offset[1] * offset[2]);
    end
  end

  // Accumulate the list, starting afresh after each last beat
  always_ff @(posedge clk) begin
    if (beat_take) begin
      if (sum_fresh) begin
        count <= term_count;
        first_sum <= term_first;
        square_sum <= term_square;
        cross_sum <= term_cross;
      end else begin
        count <= count + term_count;
        for (int index = 0; index < 3; index++) begin
          first_sum[index] <= first_sum[index] + term_first[index];
          square_sum[index] <= square_sum[index] + term_square[index];
          cross_sum[index] <= cross_sum[index] + term_cross[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_fresh <= 1'b1;
      sums_valid <= 1'b0;
      products_valid <= 1'b0;
      matrix_valid <= 1'b0;
    end else begin
      if (beat_take) begin
        sum_fresh <= beat_last;
      end
      sums_valid <= beat_take && beat_last;
      products_valid <= sums_valid;
      matrix_valid <= products_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && beat_last) begin
      sums_slot <= beat_slot;
    end
    if (sums_valid) begin
      products_slot <= sums_slot;
    end
    if (products_valid) begin
      matrix_slot <= products_slot;
    end
  end

  assign partial = !sum_fresh;

  // Scale the second moments by n and square the first moments
  always_ff @(posedge clk) begin
    if (sums_valid) begin
      scaled_square[0] <= 11'(count * square_sum[0]);
      scaled_square[1] <= 11'(count * square_sum[1]);
      scaled_square[2] <= 11'(count * square_sum[2]);
      scaled_cross[0] <= 12'($signed({1'b0, count}) * cross_sum[0]);
      scaled_cross[1] <= 12'($signed({1'b0, count}) * cross_sum[1]);
      scaled_cross[2] <= 12'($signed({1'b0, count}) * cross_sum[2]);
      first_square[0] <= 11'(first_sum[0] * first_sum[0]);
      first_square[1] <= 11'(first_sum[1] * first_sum[1]);
      first_square[2] <= 11'(first_sum[2] * first_sum[2]);
      first_cross[0] <= 12'(first_sum[0] * first_sum[1]);
      first_cross[1] <= 12'(first_sum[0] * first_sum[2]);
      first_cross[2] <= 12'(first_sum[1] * first_sum[2]);
    end
  end

  // Subtract to get n^2 times the covariance
  always_ff @(posedge clk) begin
    if (products_valid) begin
      for (int index = 0; index < 3; index++) begin
        variance[index] <= scaled_square[index] - first_square[index];
        covariance[index] <= scaled_cross[index] - first_cross[index];
      end
    end
  end

  // Shift by the trace plus one: A = (t+1)I - C
  always_comb begin
    matrix[0] = 13'(variance[1]) + 13'(variance[2]) + 13'sd1;
    matrix[1] = 13'(variance[0]) + 13'(variance[2]) + 13'sd1;
    matrix[2] = 13'(variance[0]) + 13'(variance[1]) + 13'sd1;
    matrix[3] = -13'(covariance[0]);
    matrix[4] = -13'(covariance[1]);
    matrix[5] = -13'(covariance[2]);
  end

endmodule
