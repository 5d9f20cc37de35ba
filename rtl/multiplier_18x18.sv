// Two-stage 18 x 18 multiplier

module multiplier_18x18 #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic               clk,
  input  logic               stage1_enable,
  input  logic               stage2_enable,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic signed [37:0] stage2_addend,
  output logic signed [37:0] result
);

  logic signed [24:0] low_product;
  logic signed [24:0] middle_product;
  logic signed [23:0] high_product;
  logic signed [24:0] low_q;
  logic signed [24:0] middle_q;
  logic signed [23:0] high_q;
  logic signed [37:0] product;
  logic signed [37:0] sum;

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

  // Stage 2: join the slices and add the addend
  always_comb begin
    product = (38'(high_q) <<< 12) + (38'(middle_q) <<< 6) + 38'(low_q);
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
