// Two-stage 18-bit squarer

module squarer_18 (
  input  logic               clk,
  input  logic               stage1_enable,
  input  logic               stage2_enable,
  input  logic signed [17:0] operand,
  output logic [34:0]        result
);

  logic signed [8:0] high;
  logic [8:0] low;
  logic [16:0] high_square;
  logic signed [17:0] high_low;
  logic [17:0] low_square;
  logic [16:0] high_square_q;
  logic signed [17:0] high_low_q;
  logic [17:0] low_square_q;

  // Stage 1: squares of the halves and their product
  always_comb begin
    high = operand[17:9];
    low = operand[8:0];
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
  always_ff @(posedge clk) begin
    if (stage2_enable) begin
      result <= (35'(high_square_q) << 18) + 35'(35'(high_low_q) <<< 10) + 35'(low_square_q);
    end
  end

endmodule
