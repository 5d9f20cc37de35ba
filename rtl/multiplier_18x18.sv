// Two-stage 18 x 18 multiplier

module multiplier_18x18 #(
  parameter bit SUBTRACT = 1'b0,
  parameter bit SQUARE = 1'b0
) (
  input  logic               clk,
  input  logic               stage1_enable,
  input  logic               stage2_enable,
  input  logic signed [17:0] operand_a,
  /* verilator lint_off UNUSEDSIGNAL */
  // A squaring instance is given b = a and reads a alone
  input  logic signed [17:0] operand_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [37:0] stage2_addend,
  output logic signed [37:0] result
);

  logic signed [37:0] product;
  logic signed [37:0] sum;

  if (SQUARE) begin : g_square
    logic signed [8:0] high;
    logic [8:0] low;
    logic [16:0] high_square;
    logic signed [17:0] high_low;
    logic [17:0] low_square;
    logic [16:0] high_square_q;
    logic signed [17:0] high_low_q;
    logic [17:0] low_square_q;

    // Stage 1: squares of the halves of a and their product, about 60% of
    // the cells of the general form
    always_comb begin
      high = operand_a[17:9];
      low = operand_a[8:0];
      high_square = 17'(high * high);
      high_low = high * $signed({1'b0, low});
      low_square = low * low;
    end

    always_ff @(posedge clk) begin
      if (stage1_enable) begin
        high_square_q <= high_square;
        high_low_q <= high_low;
        low_square_q <= low_square;
      end
    end

    // Stage 2: (h 2^9 + l)^2 = h^2 2^18 + h l 2^10 + l^2
    always_comb begin
      product = (38'(high_square_q) << 18) + (38'(high_low_q) <<< 10) + 38'(low_square_q);
    end
  end else begin : g_general
    logic signed [24:0] low_product;
    logic signed [24:0] middle_product;
    logic signed [23:0] high_product;
    logic signed [24:0] low_q;
    logic signed [24:0] middle_q;
    logic signed [23:0] high_q;

    // Stage 1: three partial products of b in 6-bit slices
    always_comb begin
      low_product = operand_a * $signed({1'b0, operand_b[5:0]});
      middle_product = operand_a * $signed({1'b0, operand_b[11:6]});
      high_product = operand_a * $signed(operand_b[17:12]);
    end

    always_ff @(posedge clk) begin
      if (stage1_enable) begin
        low_q <= low_product;
        middle_q <= middle_product;
        high_q <= high_product;
      end
    end

    // Stage 2: join the slices
    always_comb begin
      product = (38'(high_q) <<< 12) + (38'(middle_q) <<< 6) + 38'(low_q);
    end
  end

  // Stage 2: add the addend
  always_comb begin
    if (SUBTRACT) begin
      sum = stage2_addend - product;
    end else begin
      sum = stage2_addend + product;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_enable) begin
      result <= sum;
    end
  end

endmodule
