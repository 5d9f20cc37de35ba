// Distance lane

module distance_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic [29:0] candidate,
  input  logic [9:0]  candidate_index,
  input  logic [26:0] query_cell,
  input  logic [8:0]  query_low,
  input  logic [9:0]  query_index,
  output logic [23:0] entry
);

  logic [26:0] candidate_key;
  logic [9:0]  key_step [3];
  logic [2:0]  near;
  logic        hit;
  logic [2:0]  offset_x;
  logic [2:0]  offset_y;
  logic [2:0]  offset_z;
  logic [4:0]  distance;
  logic [23:0] result;

  // Square of a 3-bit signed offset in -3..3
  function automatic logic [3:0] square(input logic [2:0] offset);
    logic [3:0] value;
    case (offset)
      3'd1, 3'd7: value = 4'd1;
      3'd2, 3'd6: value = 4'd4;
      3'd3, 3'd5: value = 4'd9;
      default: value = 4'd0;
    endcase
    return value;
  endfunction

  // Keep points of the 27 cells around the query cell, never the query itself
  assign candidate_key = {candidate[29:21], candidate[19:11], candidate[9:1]};

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      key_step[a] = {1'b0, candidate_key[9*a +: 9]} - {1'b0, query_cell[9*a +: 9]};
      near[a] = (key_step[a][9:1] == 9'd0) || (key_step[a] == 10'h3ff);
    end
  end

  assign hit = (&near) && (candidate_index != query_index);

  // Offsets wrap in three bits because they lie in -3..3
  assign offset_x = candidate[2:0] - query_low[2:0];
  assign offset_y = candidate[12:10] - query_low[5:3];
  assign offset_z = candidate[22:20] - query_low[8:6];
  assign distance = 5'(square(offset_x)) + 5'(square(offset_y)) + 5'(square(offset_z));

  // Pack squared distance 23:19, index 18:9 and offset {z, y, x} 8:0, a miss sorting last
  always_comb begin
    result = {distance, candidate_index, offset_z, offset_y, offset_x};
    if (!hit) begin
      result[23:9] = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      entry <= result;
    end
  end

endmodule
