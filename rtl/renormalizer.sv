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
  logic [4:0] coarse_next;
  logic [3:0] fine_next;
  logic signed [34:0] held [6];
  logic [4:0] coarse [6];
  logic [3:0] fine [6];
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
    for (int step = 0; step < 5; step++) begin
      coarse_next[step] = shift_next[4:2] == 3'(step);
    end
    for (int step = 0; step < 4; step++) begin
      fine_next[step] = shift_next[1:0] == 2'(step);
    end
  end

  // Hold the products with the shift of each entry, both as one-hot selects
  // for the shifter and as a count for the sticky mask, which spreads the
  // shift's fanout over many registers
  always_ff @(posedge clk) begin
    if (load) begin
      for (int index = 0; index < 6; index++) begin
        held[index] <= product[index];
        coarse[index] <= coarse_next;
        fine[index] <= fine_next;
        shift[index] <= shift_next;
      end
    end
  end

  // Shift right and round to nearest even
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      entry[index] = round_shift(held[index], coarse[index], fine[index], shift[index]);
    end
  end

  function automatic logic signed [17:0] round_shift(input logic signed [34:0] value,
                                                     input logic [4:0] coarse_select,
                                                     input logic [3:0] fine_select,
                                                     input logic [4:0] amount);
    logic signed [36:0] extended;
    logic [21:0] coarse_shifted;
    logic [18:0] shifted;
    logic [17:0] below_mask;
    logic sticky;
    logic round_up;
    extended = {value[34], value, 1'b0};
    coarse_shifted = 22'd0;
    for (int step = 0; step < 5; step++) begin
      if (coarse_select[step]) begin
        coarse_shifted = coarse_shifted | 22'(extended >>> (4 * step));
      end
    end
    shifted = 19'd0;
    for (int step = 0; step < 4; step++) begin
      if (fine_select[step]) begin
        shifted = shifted | 19'(coarse_shifted >> step);
      end
    end
    below_mask = 18'((19'd1 << amount) - 19'd1);
    sticky = |(extended[17:0] & below_mask);
    round_up = shifted[0] & (sticky | shifted[1]);
    return shifted[18:1] + 18'(round_up);
  endfunction

endmodule
