// Scan flop model for gate-level simulation

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  // Update QN as a nonblocking assignment, so that a flop behind a clock gate samples the old
  // value of its neighbor on the same edge. The kit's model updates at once and races the gate.
  always @(posedge CLK) begin
    QN <= SE ? ~SI : ~D;
  end

endmodule
