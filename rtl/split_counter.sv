// Counter in two halves

module split_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        clk_low;
  logic        clk_high;

  // Clock each half only on an edge that loads it
  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (~rst_n | restart | increment),
    .scan_en (scan_en),
    .gclk    (clk_low)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (~rst_n | restart | (increment & low_full)),
    .scan_en (scan_en),
    .gclk    (clk_high)
  );

  // Register the carry out of the low half one increment ahead, so that no
  // carry chain runs through all 32 bits in one cycle
  always_ff @(posedge clk_low) begin
    if (!rst_n) begin
      low <= 16'd0;
      low_full <= 1'b0;
    end else if (restart) begin
      low <= 16'd1;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 16'd1;
      low_full <= low == 16'hFFFE;
    end
  end

  always_ff @(posedge clk_high) begin
    if (!rst_n) begin
      high <= 16'd0;
    end else if (restart) begin
      high <= 16'd0;
    end else if (increment && low_full) begin
      high <= high + 16'd1;
    end
  end

  assign count = {high, low};

endmodule
