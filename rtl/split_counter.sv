// Counter in two halves

module split_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // Register the carry out of the low half one increment ahead, so that no
  // carry chain runs through all 32 bits in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (restart) begin
      low <= 16'd1;
      high <= 16'd0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 16'd1;
      high <= high + {15'd0, low_full};
      low_full <= low == 16'hFFFE;
    end
  end

  assign count = {high, low};

endmodule
