// Neighbor cell key

module neighbor_cell (
  input  logic [26:0] key,
  input  logic [4:0]  probe,
  output logic [26:0] neighbor,
  output logic        in_brick
);

  logic [1:0] step [3];
  logic [2:0] axis_inside;

  // Probe k steps x by k mod 3, y by k/3 mod 3 and z by k/9, each less one
  always_comb begin
    step[0] = 2'd0;
    step[1] = 2'd0;
    step[2] = 2'd0;
    for (int k = 0; k < 27; k++) begin
      if (probe == 5'(k)) begin
        step[0] = 2'(k % 3);
        step[1] = 2'((k / 3) % 3);
        step[2] = 2'(k / 9);
      end
    end
  end

  // Step each axis, flagging a step past 0 or 511
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      neighbor[9*a +: 9] = key[9*a +: 9];
      axis_inside[a] = 1'b1;
      if (step[a] == 2'd0) begin
        neighbor[9*a +: 9] = key[9*a +: 9] - 9'd1;
        axis_inside[a] = key[9*a +: 9] != 9'd0;
      end else if (step[a] == 2'd2) begin
        neighbor[9*a +: 9] = key[9*a +: 9] + 9'd1;
        axis_inside[a] = key[9*a +: 9] != 9'd511;
      end
    end
  end

  assign in_brick = &axis_inside;

endmodule
