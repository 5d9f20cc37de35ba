// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic released;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Pass the port straight through in test mode, so scan controls every reset
  assign rst_n = test_mode ? raw_rst_n : released;

endmodule
