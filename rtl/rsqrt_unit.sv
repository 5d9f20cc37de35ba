// Column norm and reciprocal square root

module rsqrt_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_slot,
  input  logic signed [17:0] matrix [6],
  output logic               out_valid,
  output logic               out_wide,
  output logic signed [33:0] scaled [3]
);

  // Stage valids and slots, indexed by the cycle after the loop's exit
  logic [12:1] valid;
  logic [9:1] slot;
  logic [12:6] wide;

  logic [16:0] diagonal [3];
  logic [4:0] diagonal_shift [3];
  logic [1:0] column;
  logic signed [17:0] column_next [3];
  logic signed [17:0] column_q [3];
  logic [4:0] column_shift;
  logic signed [17:0] unit_held [2][3];
  logic signed [17:0] unit_next [3];
  logic signed [17:0] square_operand [3];
  logic [34:0] square [3];
  /* verilator lint_off UNUSEDSIGNAL */
  // Each product keeps only the bits of its range
  logic signed [37:0] refine_term;
  logic signed [37:0] seed_scaled;
  logic signed [37:0] scaled_full [3];
  // Only bits 35:18 of N reach the fraction
  logic [35:0] norm_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:18] norm;
  logic norm_wide;
  logic [15:0] fraction;
  logic [15:0] seed_next;
  logic [15:0] seed_square_next;
  logic [15:0] fraction_q;
  logic [15:0] seed_square_q;
  logic [15:0] seed [9:6];
  logic signed [37:0] seed_addend;
  logic signed [17:0] correction;
  logic signed [17:0] unit_operand [3];
  logic signed [17:0] root_operand;

  // Number of bits of a positive diagonal entry, as a left shift to bit 16
  function automatic logic [4:0] lead_shift(input logic [16:0] value);
    logic [4:0] amount;
    amount = 5'd17;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (value[bit_index]) begin
        amount = 5'(16 - bit_index);
      end
    end
    return amount;
  endfunction

  // Stage 0: pick the column of the largest diagonal entry. Its largest
  // magnitude is that diagonal entry, since |P_ij| <= max(P_ii, P_jj) for the
  // Gram matrix P = A*A and rounding keeps the order, so a = A_jj
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      diagonal[axis] = matrix[axis][16:0];
      diagonal_shift[axis] = lead_shift(diagonal[axis]);
    end
    if (diagonal[0] >= diagonal[1] && diagonal[0] >= diagonal[2]) begin
      column = 2'd0;
    end else if (diagonal[1] >= diagonal[2]) begin
      column = 2'd1;
    end else begin
      column = 2'd2;
    end
    case (column)
      2'd0: begin
        column_next[0] = matrix[0];
        column_next[1] = matrix[3];
        column_next[2] = matrix[4];
      end
      2'd1: begin
        column_next[0] = matrix[3];
        column_next[1] = matrix[1];
        column_next[2] = matrix[5];
      end
      default: begin
        column_next[0] = matrix[4];
        column_next[1] = matrix[5];
        column_next[2] = matrix[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      column_q <= column_next;
      column_shift <= diagonal_shift[column];
      slot[1] <= in_slot;
    end
  end

  // Stage 1: scale the column so that its largest entry has 17 bits
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      unit_next[axis] = column_q[axis] <<< column_shift;
    end
  end

  // Keep the scaled column in its slot until stage 10
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      unit_held[slot[1]] <= unit_next;
      square_operand <= unit_next;
      slot[2] <= slot[1];
    end
  end

  // Stages 2 and 3: squares of the scaled column
  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    squarer_18 u_square (
      .clk           (clk),
      .stage1_enable (valid[2]),
      .stage2_enable (valid[3]),
      .operand       (square_operand[axis]),
      .result        (square[axis])
    );
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      slot[3] <= slot[2];
    end
    if (valid[3]) begin
      slot[4] <= slot[3];
    end
  end

  // Stage 4: squared norm N
  always_comb begin
    norm_sum = 36'(square[0]) + 36'(square[1]) + 36'(square[2]);
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      norm <= norm_sum[35:18];
      slot[5] <= slot[4];
    end
  end

  // Stage 5: even exponent, fraction F and the seed from the table
  always_comb begin
    norm_wide = norm[35] | norm[34];
    if (norm_wide) begin
      fraction = norm[35:20];
    end else begin
      fraction = norm[33:18];
    end
  end

  rsqrt_seed_table u_seed_table (
    .index       (fraction[15:10]),
    .seed        (seed_next),
    .seed_square (seed_square_next)
  );

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      fraction_q <= fraction;
      seed_square_q <= seed_square_next;
      seed[6] <= seed_next;
      wide[6] <= norm_wide;
      slot[6] <= slot[5];
    end
  end

  // Stages 6 and 7: correction c = 2^16 - r with r = (F*q) >> 14. The addend
  // 2^30 + 2^14 - 1 makes (addend - F*q) >> 14 equal c, so no second subtraction
  // is needed; c stays within 12 bits for every F
  multiplier_18x18 #(
    .SUBTRACT (1'b1)
  ) u_refine (
    .clk           (clk),
    .stage1_enable (valid[6]),
    .stage2_enable (valid[7]),
    .operand_a     ($signed({2'b00, fraction_q})),
    .operand_b     ($signed({2'b00, seed_square_q})),
    .stage2_addend (38'sd1073758207),
    .result        (refine_term)
  );

  always_comb begin
    correction = 18'($signed(refine_term[26:14]));
  end

  // Stages 8 and 9: y1 = (y0 * (3*2^16 - r)) >> 17 = y0 + ((y0 * c) >> 17),
  // exactly, with y0 * 2^17 as the addend
  always_comb begin
    seed_addend = 38'($signed({1'b0, seed[9], 17'd0}));
  end

  multiplier_18x18 u_newton (
    .clk           (clk),
    .stage1_enable (valid[8]),
    .stage2_enable (valid[9]),
    .operand_a     ($signed({2'b00, seed[8]})),
    .operand_b     (correction),
    .stage2_addend (seed_addend),
    .result        (seed_scaled)
  );

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      seed[7] <= seed[6];
      wide[7] <= wide[6];
      slot[7] <= slot[6];
    end
    if (valid[7]) begin
      seed[8] <= seed[7];
      wide[8] <= wide[7];
      slot[8] <= slot[7];
    end
    if (valid[8]) begin
      seed[9] <= seed[8];
      wide[9] <= wide[8];
      slot[9] <= slot[8];
    end
  end

  // Stages 10 and 11: scale the column by y1
  always_ff @(posedge clk) begin
    if (valid[9]) begin
      unit_operand <= unit_held[slot[9]];
      wide[10] <= wide[9];
    end
    if (valid[10]) begin
      wide[11] <= wide[10];
    end
    if (valid[11]) begin
      wide[12] <= wide[11];
    end
  end

  always_comb begin
    root_operand = $signed({1'b0, seed_scaled[33:17]});
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_scale
    multiplier_18x18 u_scale (
      .clk           (clk),
      .stage1_enable (valid[10]),
      .stage2_enable (valid[11]),
      .operand_a     (unit_operand[axis]),
      .operand_b     (root_operand),
      .stage2_addend (38'sd0),
      .result        (scaled_full[axis])
    );
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      scaled[axis] = scaled_full[axis][33:0];
    end
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:1], in_valid};
    end
  end

  assign out_valid = valid[12];
  assign out_wide = wide[12];

endmodule
