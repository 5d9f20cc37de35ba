// Operand activity of the workload run
`timescale 1ns/1ps

// A toggle of an operand bit counts as used when the enable of the register that takes the
// operand's result is high in at least one cycle while the bit keeps its new value.
module operand_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             counting,
  input logic [WIDTH-1:0] value,
  input logic             used
);

  longint cycles = 0;
  longint used_cycles = 0;
  longint changes = 0;
  longint changed_bits = 0;
  longint idle_changes = 0;
  longint idle_bits = 0;
  longint unused_bits = 0;
  bit [WIDTH-1:0] open_unused = '0;
  logic [WIDTH-1:0] previous;
  bit started = 1'b0;

  // Sample at the clock edge, which gives the values of the cycle that ends there
  always @(posedge clk) begin
    if (counting) begin
      int bits;
      bits = 0;
      cycles++;
      if (started) begin
        for (int i = 0; i < WIDTH; i++) begin
          if (value[i] !== previous[i]) begin
            bits++;
            unused_bits += open_unused[i];
            open_unused[i] = 1'b1;
          end
        end
      end
      if (bits > 0) begin
        changes++;
        changed_bits += bits;
        if (used !== 1'b1) begin
          idle_changes++;
          idle_bits += bits;
        end
      end
      if (used === 1'b1) begin
        used_cycles++;
        open_unused = '0;
      end
      previous = value;
      started = 1'b1;
    end
  end

  // Report; a bit whose last toggle was never used counts as unused
  final begin
    for (int i = 0; i < WIDTH; i++) begin
      unused_bits += open_unused[i];
    end
    $display("OPERAND %s width %0d cycles %0d used_cycles %0d changes %0d changed_bits %0d idle_changes %0d idle_bits %0d unused_bits %0d",
             NAME, WIDTH, cycles, used_cycles, changes, changed_bits, idle_changes, idle_bits, unused_bits);
  end

endmodule

module operand_activity_tb;

  wadmal_pse_tb bench ();

  // Count once the first reset has been applied and released
  logic reset_seen = 1'b0;
  logic counting = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    counting <= reset_seen && bench.rst_n === 1'b1;
  end

  final begin
    $display("OPERAND_END");
  end

  // Change counts of the clock-gate groups, written by scripts/clock_activity.py
`ifdef CLOCK_GROUP_PROBE
  clock_group_probe groups ();
`endif

  // Covariance: beat terms and the moment products
  operand_probe #(.NAME("normal.covariance.beat_offset"), .WIDTH(9)) u_beat_offset (
    .clk      (bench.clk),
    .counting (counting),
    .value    (bench.dut.u_normal_pipeline.list_offset),
    .used     (bench.dut.u_normal_pipeline.beat_take)
  );

  operand_probe #(.NAME("normal.covariance.sums"), .WIDTH(70)) u_sums (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_covariance.count,
                bench.dut.u_normal_pipeline.u_covariance.first_sum[0],
                bench.dut.u_normal_pipeline.u_covariance.first_sum[1],
                bench.dut.u_normal_pipeline.u_covariance.first_sum[2],
                bench.dut.u_normal_pipeline.u_covariance.square_sum[0],
                bench.dut.u_normal_pipeline.u_covariance.square_sum[1],
                bench.dut.u_normal_pipeline.u_covariance.square_sum[2],
                bench.dut.u_normal_pipeline.u_covariance.cross_sum[0],
                bench.dut.u_normal_pipeline.u_covariance.cross_sum[1],
                bench.dut.u_normal_pipeline.u_covariance.cross_sum[2]}),
    .used     (bench.dut.u_normal_pipeline.u_covariance.sums_valid)
  );

  // Squaring loop: operands and the multipliers' second stage
  operand_probe #(.NAME("normal.loop.square_operand"), .WIDTH(54)) u_loop_square (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_loop.square_operand[0],
                bench.dut.u_normal_pipeline.u_loop.square_operand[1],
                bench.dut.u_normal_pipeline.u_loop.square_operand[2]}),
    .used     (bench.dut.u_normal_pipeline.u_loop.op_valid)
  );

  operand_probe #(.NAME("normal.loop.cross_operand"), .WIDTH(108)) u_loop_cross (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_loop.cross_operand_a[0],
                bench.dut.u_normal_pipeline.u_loop.cross_operand_a[1],
                bench.dut.u_normal_pipeline.u_loop.cross_operand_a[2],
                bench.dut.u_normal_pipeline.u_loop.cross_operand_b[0],
                bench.dut.u_normal_pipeline.u_loop.cross_operand_b[1],
                bench.dut.u_normal_pipeline.u_loop.cross_operand_b[2]}),
    .used     (bench.dut.u_normal_pipeline.u_loop.op_valid)
  );

  operand_probe #(.NAME("normal.loop.partial_products"), .WIDTH(381)) u_loop_partial (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_loop.g_multiplier[0].u_multiplier.low_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[0].u_multiplier.middle_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[0].u_multiplier.high_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[1].u_multiplier.low_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[1].u_multiplier.middle_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[1].u_multiplier.high_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[2].u_multiplier.low_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[2].u_multiplier.middle_q,
                bench.dut.u_normal_pipeline.u_loop.g_multiplier[2].u_multiplier.high_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[0].u_square.high_square_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[0].u_square.high_low_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[0].u_square.low_square_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[1].u_square.high_square_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[1].u_square.high_low_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[1].u_square.low_square_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[2].u_square.high_square_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[2].u_square.high_low_q,
                bench.dut.u_normal_pipeline.u_loop.g_square[2].u_square.low_square_q}),
    .used     (bench.dut.u_normal_pipeline.u_loop.mh_valid)
  );

  // Reciprocal square root: squares, refinement, Newton step and scaling
  operand_probe #(.NAME("normal.rsqrt.square_operand"), .WIDTH(54)) u_rsqrt_square (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_rsqrt.square_operand[0],
                bench.dut.u_normal_pipeline.u_rsqrt.square_operand[1],
                bench.dut.u_normal_pipeline.u_rsqrt.square_operand[2]}),
    .used     (bench.dut.u_normal_pipeline.u_rsqrt.valid[2])
  );

  operand_probe #(.NAME("normal.rsqrt.refine_operands"), .WIDTH(32)) u_rsqrt_refine (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_rsqrt.fraction_q,
                bench.dut.u_normal_pipeline.u_rsqrt.seed_square_q}),
    .used     (bench.dut.u_normal_pipeline.u_rsqrt.valid[6])
  );

  operand_probe #(.NAME("normal.rsqrt.newton_operands"), .WIDTH(34)) u_rsqrt_newton (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_rsqrt.seed[8],
                bench.dut.u_normal_pipeline.u_rsqrt.correction}),
    .used     (bench.dut.u_normal_pipeline.u_rsqrt.valid[8])
  );

  operand_probe #(.NAME("normal.rsqrt.scale_operands"), .WIDTH(72)) u_rsqrt_scale (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_rsqrt.unit_operand[0],
                bench.dut.u_normal_pipeline.u_rsqrt.unit_operand[1],
                bench.dut.u_normal_pipeline.u_rsqrt.unit_operand[2],
                bench.dut.u_normal_pipeline.u_rsqrt.root_operand}),
    .used     (bench.dut.u_normal_pipeline.u_rsqrt.valid[10])
  );

  operand_probe #(.NAME("normal.orient.projection"), .WIDTH(63)) u_orient (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normal_pipeline.u_orient.normal[0],
                bench.dut.u_normal_pipeline.u_orient.normal[1],
                bench.dut.u_normal_pipeline.u_orient.normal[2],
                bench.dut.u_normal_pipeline.u_orient.view_offset[0],
                bench.dut.u_normal_pipeline.u_orient.view_offset[1],
                bench.dut.u_normal_pipeline.u_orient.view_offset[2]}),
    .used     (bench.dut.u_normal_pipeline.u_orient.valid[1])
  );

  // Distance lanes: the point-store word and the query
  operand_probe #(.NAME("search.lanes.candidate_word"), .WIDTH(128)) u_lane_word (
    .clk      (bench.clk),
    .counting (counting),
    .value    (bench.dut.u_point_store.rdata),
    .used     (bench.dut.u_neighbor_search.lane_valid && bench.dut.u_neighbor_search.lane_active[0])
  );

  operand_probe #(.NAME("search.lanes.query"), .WIDTH(76)) u_lane_query (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_neighbor_search.lane_cell,
                bench.dut.u_neighbor_search.lane_index[0],
                bench.dut.u_neighbor_search.lane_coord[0],
                bench.dut.u_neighbor_search.lane_word,
                bench.dut.u_neighbor_search.lane_half}),
    .used     (bench.dut.u_neighbor_search.lane_valid && bench.dut.u_neighbor_search.lane_active[0])
  );

  // Label vote: the four label words and the lane selects
  operand_probe #(.NAME("refine.vote.label_words"), .WIDTH(128)) u_vote_words (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_labels0.rdata, bench.dut.u_labels1.rdata,
                bench.dut.u_labels2.rdata, bench.dut.u_labels3.rdata}),
    .used     (bench.dut.u_label_refine.delay_valid[2])
  );

  operand_probe #(.NAME("refine.vote.lane_select"), .WIDTH(16)) u_vote_select (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_label_refine.delay[2].lane_select,
                bench.dut.u_label_refine.delay[2].lane_valid}),
    .used     (bench.dut.u_label_refine.delay_valid[2])
  );

  // Plane scores: vote counts and the normal word
  operand_probe #(.NAME("refine.score.counts"), .WIDTH(24)) u_score_counts (
    .clk      (bench.clk),
    .counting (counting),
    .value    (bench.dut.u_label_refine.counts),
    .used     (bench.dut.u_label_refine.count_valid)
  );

  operand_probe #(.NAME("refine.score.normal_word"), .WIDTH(134)) u_score_normal (
    .clk      (bench.clk),
    .counting (counting),
    .value    ({bench.dut.u_normals.rdata, bench.dut.u_label_refine.count_tag}),
    .used     (bench.dut.u_label_refine.count_valid)
  );

endmodule
