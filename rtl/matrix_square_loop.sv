// Squaring loop with two interleaved slots

module matrix_square_loop #(
  parameter int FRONT_CYCLES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               functional,
  input  logic               reserve_take,
  output logic               reserve_ready,
  output logic               reserve_slot,
  input  logic               start_valid,
  input  logic               start_slot,
  input  logic signed [12:0] start_matrix [6],
  output logic               exit_valid,
  output logic               exit_slot,
  output logic signed [17:0] exit_matrix [6]
);

  // Entries are ordered a00, a11, a22, a01, a02, a12
  localparam int SquaringCycles = 7;
  localparam int Squarings = 5;
  localparam int LoopCycles = SquaringCycles * Squarings;
  localparam logic [2:0] LastPhase = 3'(SquaringCycles - 1);
  localparam logic [2:0] LastRound = 3'(Squarings - 1);

  logic [2:0] ring_phase;
  logic [2:0] phase_next;
  logic [5:0] free_count [2];
  logic [5:0] free_next [2];
  logic [5:0] free_later [2];
  logic taken [2];
  logic [2:0] wait_next [2];
  logic usable_next [2];
  logic slot_next;
  logic [2:0] reserve_wait;

  logic signed [12:0] slot_matrix [2][6];
  logic slot_loaded [2];

  logic op_valid;
  logic [1:0] op_group;
  logic op_slot;
  logic [2:0] op_round;
  logic mh_valid;
  logic [1:0] mh_group;
  logic mh_slot;
  logic [2:0] mh_round;
  logic pr_valid;
  logic [1:0] pr_group;
  logic pr_slot;
  logic [2:0] pr_round;
  logic sum_valid;
  logic sum_slot;
  logic [2:0] sum_round;
  logic round_valid;
  logic round_slot;
  logic [2:0] round_count;

  logic continue_issue;
  logic exit_now;
  logic loaded_next [2];
  logic entry_now [2];
  logic entry_issue;
  logic entry_slot;
  logic first_issue;
  logic second_issue;
  logic third_issue;
  logic operand_load;
  logic row_continue [3];
  logic row_second [3];
  logic row_entry [3][2];
  logic matrix_entry [2][2];
  logic signed [17:0] source_matrix [2][6];
  logic signed [17:0] early_row [3];
  logic signed [17:0] row_next [3];

  logic signed [17:0] row1_q [3];
  logic signed [17:0] row2_q [3];
  logic signed [17:0] square_operand [3];
  logic signed [17:0] cross_operand_a [3];
  logic signed [17:0] cross_operand_b [3];
  logic [34:0] square [3];
  /* verilator lint_off UNUSEDSIGNAL */
  // Products never exceed 34 bits, so the top bits are not read
  logic signed [37:0] cross_product [3];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [34:0] product [6];
  logic signed [34:0] accumulator [6];
  logic signed [17:0] renormalized [6];

  // Waiting time from a reservation in a given phase to the slot's first group
  function automatic logic [2:0] slot_wait(input logic slot, input logic [2:0] phase);
    int value;
    value = 3 * int'(slot) + 3 * SquaringCycles - FRONT_CYCLES - int'(phase);
    for (int step = 0; step < 3; step++) begin
      if (value >= SquaringCycles) begin
        value = value - SquaringCycles;
      end
    end
    return 3'(value);
  endfunction

  function automatic logic [2:0] entry_phase(input logic slot);
    return 3'((3 * int'(slot) + SquaringCycles - 1) % SquaringCycles);
  endfunction

  // Matrix entries of row 0 (a00, a01, a02)
  function automatic int row_zero(input int index);
    case (index)
      0: return 0;
      1: return 3;
      default: return 4;
    endcase
  endfunction

  // Reserve a slot one cycle ahead of the last beat
  always_comb begin
    if (ring_phase == LastPhase) begin
      phase_next = 3'd0;
    end else begin
      phase_next = ring_phase + 3'd1;
    end
    // A slot taken now is busy for the next LoopCycles, so the take only
    // masks it, which keeps the last beat off the longer paths
    for (int slot = 0; slot < 2; slot++) begin
      taken[slot] = reserve_take && reserve_slot == slot[0];
      if (free_count[slot] != 6'd0) begin
        free_later[slot] = free_count[slot] - 6'd1;
      end else begin
        free_later[slot] = 6'd0;
      end
      if (taken[slot]) begin
        free_next[slot] = 6'(FRONT_CYCLES + LoopCycles - 1) + 6'(reserve_wait);
      end else begin
        free_next[slot] = free_later[slot];
      end
      wait_next[slot] = slot_wait(slot[0], phase_next);
      usable_next[slot] = !taken[slot] && free_later[slot] <= 6'(FRONT_CYCLES) + 6'(wait_next[slot]);
    end
    if (usable_next[0] && usable_next[1]) begin
      slot_next = wait_next[1] < wait_next[0];
    end else begin
      slot_next = usable_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_phase <= 3'd0;
      free_count[0] <= 6'd0;
      free_count[1] <= 6'd0;
      reserve_ready <= 1'b0;
      reserve_slot <= 1'b0;
      reserve_wait <= 3'd0;
    end else begin
      ring_phase <= phase_next;
      free_count[0] <= free_next[0];
      free_count[1] <= free_next[1];
      reserve_ready <= usable_next[0] | usable_next[1];
      reserve_slot <= slot_next;
      reserve_wait <= wait_next[slot_next];
    end
  end

  // Hold each new matrix until its slot comes round
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (start_valid && start_slot == slot[0]) begin
        slot_matrix[slot] <= start_matrix;
      end
    end
  end

  // Decide the issues one cycle ahead, so that the selects leave registers,
  // and copy them for each row entry and each kept row to share the fanout
  always_comb begin
    exit_now = round_valid && round_count == LastRound;
    entry_issue = entry_now[0] | entry_now[1];
    entry_slot = entry_now[1];
    first_issue = continue_issue | entry_issue;
    operand_load = first_issue | second_issue | third_issue;
    for (int slot = 0; slot < 2; slot++) begin
      if (start_valid && start_slot == slot[0]) begin
        loaded_next[slot] = 1'b1;
      end else begin
        loaded_next[slot] = slot_loaded[slot] && !entry_now[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded[0] <= 1'b0;
      slot_loaded[1] <= 1'b0;
      entry_now[0] <= 1'b0;
      entry_now[1] <= 1'b0;
      continue_issue <= 1'b0;
      second_issue <= 1'b0;
      third_issue <= 1'b0;
      for (int index = 0; index < 3; index++) begin
        row_continue[index] <= 1'b0;
        row_second[index] <= 1'b0;
        row_entry[index] <= '{1'b0, 1'b0};
      end
      matrix_entry[0] <= '{1'b0, 1'b0};
      matrix_entry[1] <= '{1'b0, 1'b0};
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_loaded[slot] <= loaded_next[slot];
        entry_now[slot] <= loaded_next[slot] && phase_next == entry_phase(slot[0]);
        for (int index = 0; index < 3; index++) begin
          row_entry[index][slot] <= loaded_next[slot] && phase_next == entry_phase(slot[0]);
        end
        matrix_entry[0][slot] <= loaded_next[slot] && phase_next == entry_phase(slot[0]);
        matrix_entry[1][slot] <= loaded_next[slot] && phase_next == entry_phase(slot[0]);
      end
      continue_issue <= sum_valid && sum_round != LastRound;
      second_issue <= first_issue;
      third_issue <= second_issue;
      for (int index = 0; index < 3; index++) begin
        row_continue[index] <= sum_valid && sum_round != LastRound;
        row_second[index] <= first_issue;
      end
    end
  end

  // Choose the row that the multipliers take next
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      if (row_entry[index][0]) begin
        early_row[index] = 18'(slot_matrix[0][row_zero(index)]);
      end else if (row_entry[index][1]) begin
        early_row[index] = 18'(slot_matrix[1][row_zero(index)]);
      end else if (row_second[index]) begin
        early_row[index] = row1_q[index];
      end else begin
        early_row[index] = row2_q[index];
      end
      // Select the renormalized row last, since it arrives late in the cycle
      if (row_continue[index]) begin
        row_next[index] = renormalized[row_zero(index)];
      end else begin
        row_next[index] = early_row[index];
      end
    end
  end

  // Keep the other two rows for the second and third issue
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < 6; index++) begin
        if (matrix_entry[row][0]) begin
          source_matrix[row][index] = 18'(slot_matrix[0][index]);
        end else if (matrix_entry[row][1]) begin
          source_matrix[row][index] = 18'(slot_matrix[1][index]);
        end else begin
          source_matrix[row][index] = renormalized[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      row1_q[0] <= source_matrix[0][3];
      row1_q[1] <= source_matrix[0][1];
      row1_q[2] <= source_matrix[0][5];
      row2_q[0] <= source_matrix[1][4];
      row2_q[1] <= source_matrix[1][5];
      row2_q[2] <= source_matrix[1][2];
    end
  end

  // Load the operand registers, which hold still between issues
  always_ff @(posedge clk) begin
    if (operand_load) begin
      square_operand <= row_next;
      cross_operand_a[0] <= row_next[0];
      cross_operand_b[0] <= row_next[1];
      cross_operand_a[1] <= row_next[0];
      cross_operand_b[1] <= row_next[2];
      cross_operand_a[2] <= row_next[1];
      cross_operand_b[2] <= row_next[2];
    end
  end

  // Track the operation in each stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      mh_valid <= 1'b0;
      pr_valid <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      op_valid <= operand_load;
      mh_valid <= op_valid;
      pr_valid <= mh_valid;
      sum_valid <= pr_valid && pr_group == 2'd2;
      round_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      op_group <= 2'd0;
      if (entry_issue) begin
        op_slot <= entry_slot;
        op_round <= 3'd0;
      end else begin
        op_slot <= round_slot;
        op_round <= round_count + 3'd1;
      end
    end else if (second_issue) begin
      op_group <= 2'd1;
    end else if (third_issue) begin
      op_group <= 2'd2;
    end
    if (op_valid) begin
      mh_group <= op_group;
      mh_slot <= op_slot;
      mh_round <= op_round;
    end
    if (mh_valid) begin
      pr_group <= mh_group;
      pr_slot <= mh_slot;
      pr_round <= mh_round;
    end
    if (pr_valid) begin
      sum_slot <= pr_slot;
      sum_round <= pr_round;
    end
    if (sum_valid) begin
      round_slot <= sum_slot;
      round_count <= sum_round;
    end
  end

  // Six multipliers, one for each distinct entry of A*A; the diagonal
  // entries are sums of squares and use squarers
  for (genvar index = 0; index < 3; index++) begin : g_square
    squarer_18 u_square (
      .clk           (clk),
      .stage1_enable (op_valid),
      .stage2_enable (mh_valid),
      .operand       (square_operand[index]),
      .result        (square[index])
    );
  end

  for (genvar index = 0; index < 3; index++) begin : g_multiplier
    multiplier_18x18 u_multiplier (
      .clk           (clk),
      .stage1_enable (op_valid),
      .stage2_enable (mh_valid),
      .operand_a     (cross_operand_a[index]),
      .operand_b     (cross_operand_b[index]),
      .stage2_addend (38'sd0),
      .result        (cross_product[index])
    );
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      product[index] = $signed(square[index]);
      product[index + 3] = cross_product[index][34:0];
    end
  end

  // Sum the three products of each entry
  always_ff @(posedge clk) begin
    if (pr_valid) begin
      for (int index = 0; index < 6; index++) begin
        if (pr_group == 2'd0) begin
          accumulator[index] <= product[index];
        end else begin
          accumulator[index] <= accumulator[index] + product[index];
        end
      end
    end
  end

  renormalizer u_renormalizer (
    .clk     (clk),
    .load    (sum_valid),
    .product (accumulator),
    .entry   (renormalized)
  );

  // Hand the fifth square to the normalization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_valid <= 1'b0;
    end else begin
      exit_valid <= exit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (exit_now) begin
      exit_matrix <= renormalized;
      exit_slot <= round_slot;
    end
  end

  // Check the schedule
  always_ff @(posedge clk) begin
    if (rst_n && functional) begin
      slot_free_at_entry: assert (!(continue_issue && entry_issue));
      one_entry_per_cycle: assert (!(entry_now[0] && entry_now[1]));
      one_issue_per_cycle: assert (!(first_issue && (second_issue || third_issue)));
      slot_not_overwritten: assert (!(start_valid && slot_loaded[start_slot]));
      reserved_before_take: assert (!reserve_take || reserve_ready);
    end
  end

endmodule
