// Block floating point renormalizer

module renormalizer (
  input  logic               clk,
  input  logic               load,
  input  logic signed [34:0] product [6],
  output logic signed [17:0] entry [6]
);

  logic [33:0] diagonal_bits;
  logic [5:0] top_bit_count;
  logic [4:0] shift_next;
  logic signed [34:0] held [6];
  logic [4:0] shift [6];

  // Find the exponent from the diagonal, which bounds every entry of A*A
  always_comb begin
    diagonal_bits = product[0][33:0] | product[1][33:0] | product[2][33:0];
    top_bit_count = 6'd0;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (diagonal_bits[bit_index]) begin
        top_bit_count = 6'(bit_index + 1);
      end
    end
    if (top_bit_count > 6'd16) begin
      shift_next = 5'(top_bit_count - 6'd16);
    end else begin
      shift_next = 5'd0;
    end
  end

  // Hold the products and one copy of the shift for each entry
  always_ff @(posedge clk) begin
    if (load) begin
      for (int index = 0; index < 6; index++) begin
        held[index] <= product[index];
        shift[index] <= shift_next;
      end
    end
  end

  // Shift right and round to nearest even
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      entry[index] = round_shift(held[index], shift[index]);
    end
  end

  function automatic logic signed [17:0] round_shift(input logic signed [34:0] value,
                                                     input logic [4:0] amount);
    logic signed [35:0] extended;
    logic [18:0] shifted;
    logic [17:0] below_mask;
    logic sticky;
    logic round_up;
    extended = {value, 1'b0};
    shifted = 19'(extended >>> amount);
    below_mask = 18'((19'd1 << amount) - 19'd1);
    sticky = |(extended[17:0] & below_mask);
    round_up = shifted[0] & (sticky | shifted[1]);
    return shifted[18:1] + 18'(round_up);
  endfunction

endmodule
