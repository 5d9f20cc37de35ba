// Split counter across its carries
`timescale 1ns/1ps

module split_counter_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        increment = 1'b0;
  logic [31:0] count;
  longint      expected = 0;
  int          errors = 0;

  split_counter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .restart   (restart),
    .increment (increment),
    .count     (count)
  );

  always #1 clk = ~clk;

  // Compare the count after every edge with a plain 32-bit count
  always @(posedge clk) begin
    #0.1;
    if (rst_n && count !== expected[31:0]) begin
      errors++;
      if (errors <= 5) begin
        $display("split counter: count %h, expected %h", count, expected[31:0]);
      end
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Count past two carries of the low half, with idle cycles between some increments
    for (int step = 0; step < 160000; step++) begin
      @(negedge clk);
      increment = (step % 7) != 3;
      if (increment) begin
        expected++;
      end
    end

    if (expected < 65536 * 2) begin
      errors++;
      $display("split counter: the run did not pass two carries");
    end

    // Restart, which loads 1, then count on
    @(negedge clk);
    increment = 1'b0;
    restart = 1'b1;
    expected = 1;
    @(negedge clk);
    restart = 1'b0;
    repeat (10) begin
      @(negedge clk);
      increment = 1'b1;
      expected++;
    end
    @(negedge clk);
    increment = 1'b0;
    @(negedge clk);

    if (errors != 0) begin
      $error("split counter: %0d errors", errors);
      $display("SPLIT COUNTER FAIL");
    end else begin
      $display("SPLIT COUNTER PASS (count %0d after the restart, two carries before it)", count);
    end
    $finish;
  end

endmodule
