// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic released;
  logic functional_mode;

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

  // Pass the port straight through in test mode, so scan controls every reset.
  // The selection is a kit AND-OR cell, because synthesis built the mux with a redundant
  // consensus term whose stuck-at faults no scan pattern can detect.
  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (raw_rst_n),
    .B1 (functional_mode),
    .B2 (released),
    .Y  (rst_n)
  );

endmodule
