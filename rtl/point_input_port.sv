// Point input port

module point_input_port (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Stream slave
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Beat stream to the loader
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic        in_last,
  input  logic        loader_ticks,
  input  logic        loader_expect_first,

  // Engine control
  input  logic        engine_ticks,
  input  logic        accept_first,
  input  logic        hold_input,
  input  logic        config_pending,
  input  logic        config_usable,
  input  logic        config_hold,
  output logic        first_beat_accepted,
  output logic        active,
  output logic        empty
);

  logic        ready;
  logic [1:0]  slot_valid;
  logic [63:0] slot_data [2];
  logic [1:0]  slot_last;
  logic        write_slot;
  logic        read_slot;
  logic        first_next;
  logic        accept;
  logic        consume;
  logic [1:0]  slot_valid_next;
  logic        empty_next;
  logic        full_next;
  logic        first_next_next;
  logic        first_flag_next;
  logic        first_allowed_next;
  logic        ready_next;

  // Gate the registered ready with the copy state and the reset; HOLD admits no first beat
  assign s_axis_tready = ready & rst_n & ~config_pending & (~first_next | (config_usable & ~config_hold));
  assign accept = s_axis_tvalid & s_axis_tready;

  // Count a beat as taken only on an edge that reaches the loader
  assign in_valid = slot_valid[read_slot];
  assign in_data = slot_data[read_slot];
  assign in_last = slot_last[read_slot];
  assign consume = in_valid & in_ready & loader_ticks;

  // Track the two slots; s_axis_tvalid and in_ready reach only these few bits
  always_comb begin
    slot_valid_next = slot_valid;
    if (consume) begin
      slot_valid_next[read_slot] = 1'b0;
    end
    if (accept) begin
      slot_valid_next[write_slot] = 1'b1;
    end
    empty_next = slot_valid_next == 2'b00;
    full_next = slot_valid_next == 2'b11;
    first_next_next = accept ? s_axis_tlast : first_next;
    first_flag_next = (first_beat_accepted & ~engine_ticks) | (accept & first_next);
  end

  // Admit a first beat only into an empty buffer of an idle engine that has no first-beat event
  // still to take: the engine leaves idle one edge after first_beat_accepted, so accept_first and
  // loader_expect_first still read idle in that cycle
  always_comb begin
    first_allowed_next = accept_first & loader_expect_first & empty_next & ~first_flag_next & ~first_beat_accepted;
    ready_next = ~full_next & ~hold_input & (~first_next_next | first_allowed_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      first_next <= 1'b1;
      first_beat_accepted <= 1'b0;
    end else begin
      ready <= ready_next;
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ consume;
      first_next <= first_next_next;
      first_beat_accepted <= first_flag_next;
    end
  end

  // Load any offered beat into the free slot at the write pointer; only an accepted beat
  // marks it valid, so the late s_axis_tvalid passes one gate to the slot enables
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (s_axis_tvalid && !slot_valid[slot] && write_slot == 1'(slot)) begin
        slot_data[slot] <= s_axis_tdata;
        slot_last[slot] <= s_axis_tlast;
      end
    end
  end

  assign active = s_axis_tvalid | (slot_valid != 2'b00);
  assign empty = slot_valid == 2'b00;

endmodule
