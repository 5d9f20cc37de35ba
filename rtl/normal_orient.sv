// Rounding, orientation and initial label

module normal_orient (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_wide,
  input  logic signed [33:0] scaled [3],
  input  logic [9:0]         in_point,
  input  logic signed [10:0] in_view_offset [3],
  output logic               busy,
  output logic               out_valid,
  output logic [9:0]         out_point,
  output logic signed [9:0]  out_normal [3],
  output logic [2:0]         out_label
);

  logic [3:1] valid;
  logic signed [9:0] rounded [3];
  logic signed [9:0] normal [3];
  logic signed [10:0] view_offset [3];
  logic [9:0] point [3:1];
  logic [8:0] magnitude [3];
  logic [2:0] plane_kept [3];
  logic [2:0] plane_flipped [3];
  logic [2:0] label_kept_next;
  logic [2:0] label_flipped_next;
  logic signed [15:0] projection_low_next [3];
  logic signed [13:0] projection_high_next [3];
  logic signed [15:0] projection_low [3];
  logic signed [13:0] projection_high [3];
  logic signed [9:0] normal_second [3];
  logic signed [9:0] normal_third [3];
  logic [2:0] label_kept [2:1];
  logic [2:0] label_flipped [2:1];
  logic signed [21:0] dot;
  logic flip_next;
  logic flip;

  // Round to nearest even at bit 23 or 24 and clamp to 511
  function automatic logic signed [9:0] round_clamp(input logic signed [33:0] value,
                                                    input logic wide_shift);
    logic signed [11:0] quotient;
    logic round_bit;
    logic sticky;
    logic round_up;
    logic signed [11:0] result;
    if (wide_shift) begin
      quotient = 12'($signed(value[33:24]));
      round_bit = value[23];
      sticky = |value[22:0];
    end else begin
      quotient = 12'($signed(value[33:23]));
      round_bit = value[22];
      sticky = |value[21:0];
    end
    round_up = round_bit & (sticky | quotient[0]);
    result = quotient + $signed({11'd0, round_up});
    if (result > 12'sd511) begin
      result = 12'sd511;
    end else if (result < -12'sd511) begin
      result = -12'sd511;
    end
    return result[9:0];
  endfunction

  // Plane of the largest component, ties to the lower plane
  function automatic logic [2:0] largest_plane(input logic [8:0] size [3],
                                               input logic [2:0] plane [3]);
    logic x_over_y;
    logic x_over_z;
    logic y_over_z;
    x_over_y = size[0] > size[1] || (size[0] == size[1] && plane[0] < plane[1]);
    x_over_z = size[0] > size[2] || (size[0] == size[2] && plane[0] < plane[2]);
    y_over_z = size[1] > size[2] || (size[1] == size[2] && plane[1] < plane[2]);
    if (x_over_y && x_over_z) begin
      return plane[0];
    end else if (!x_over_y && y_over_z) begin
      return plane[1];
    end else begin
      return plane[2];
    end
  endfunction

  // Stage 12: round the scaled column and take the point's tag
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      rounded[axis] = round_clamp(scaled[axis], in_wide);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      normal <= rounded;
      view_offset <= in_view_offset;
      point[1] <= in_point;
    end
  end

  // Stage 13: projections on the view direction, in two slices of the
  // offset, and both candidate labels
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      projection_low_next[axis] = normal[axis] * $signed({1'b0, view_offset[axis][5:0]});
      projection_high_next[axis] = normal[axis] * $signed(view_offset[axis][10:6]);
      if (normal[axis] < 10'sd0) begin
        magnitude[axis] = 9'(-normal[axis]);
        plane_kept[axis] = 3'(axis + 3);
        plane_flipped[axis] = 3'(axis);
      end else begin
        magnitude[axis] = normal[axis][8:0];
        plane_kept[axis] = 3'(axis);
        if (normal[axis] == 10'sd0) begin
          plane_flipped[axis] = 3'(axis);
        end else begin
          plane_flipped[axis] = 3'(axis + 3);
        end
      end
    end
    label_kept_next = largest_plane(magnitude, plane_kept);
    label_flipped_next = largest_plane(magnitude, plane_flipped);
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      projection_low <= projection_low_next;
      projection_high <= projection_high_next;
      normal_second <= normal;
      label_kept[1] <= label_kept_next;
      label_flipped[1] <= label_flipped_next;
      point[2] <= point[1];
    end
  end

  // Stage 14: the sign of n . (VIEW - p)
  always_comb begin
    dot = 22'sd0;
    for (int axis = 0; axis < 3; axis++) begin
      dot = dot + (22'(projection_high[axis]) <<< 6) + 22'(projection_low[axis]);
    end
    flip_next = dot > 22'sd0;
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      flip <= flip_next;
      normal_third <= normal_second;
      label_kept[2] <= label_kept[1];
      label_flipped[2] <= label_flipped[1];
      point[3] <= point[2];
    end
  end

  // Stage 15: negate the normal when it points toward the viewpoint
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (flip) begin
        out_normal[axis] = -normal_third[axis];
      end else begin
        out_normal[axis] = normal_third[axis];
      end
    end
    if (flip) begin
      out_label = label_flipped[2];
    end else begin
      out_label = label_kept[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], in_valid};
    end
  end

  assign busy = |valid;
  assign out_valid = valid[3];
  assign out_point = point[3];

endmodule
