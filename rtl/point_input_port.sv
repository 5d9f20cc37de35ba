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
  output logic        first_beat_accepted,
  output logic        active
);

  logic        ready;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        first_next;
  logic        accept;
  logic        consume;
  logic        output_free;
  logic        load_from_skid;
  logic        load_from_port;
  logic        load_skid;
  logic        in_valid_next;
  logic        skid_valid_next;
  logic        first_next_next;
  logic        first_flag_next;
  logic        first_allowed_next;
  logic        ready_next;

  // Gate the registered ready with the copy state and the reset
  assign s_axis_tready = ready & rst_n & ~config_pending & (~first_next | config_usable);
  assign accept = s_axis_tvalid & s_axis_tready;

  // Count a beat as taken only on an edge that reaches the loader
  assign consume = in_valid & in_ready & loader_ticks;
  assign output_free = ~in_valid | consume;

  // Move beats through the output and skid registers
  always_comb begin
    load_from_skid = skid_valid & output_free;
    load_from_port = ~skid_valid & output_free & accept;
    load_skid = accept & ~output_free;
    in_valid_next = (in_valid & ~consume) | skid_valid | accept;
    skid_valid_next = (skid_valid & ~output_free) | load_skid;
    first_next_next = accept ? s_axis_tlast : first_next;
    first_flag_next = (first_beat_accepted & ~engine_ticks) | (accept & first_next);
  end

  // Admit a first beat only into an empty buffer of an idle engine
  always_comb begin
    first_allowed_next = accept_first & loader_expect_first & ~in_valid_next & ~skid_valid_next & ~first_flag_next;
    ready_next = ~skid_valid_next & ~hold_input & (~first_next_next | first_allowed_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      first_next <= 1'b1;
      first_beat_accepted <= 1'b0;
    end else begin
      ready <= ready_next;
      in_valid <= in_valid_next;
      skid_valid <= skid_valid_next;
      first_next <= first_next_next;
      first_beat_accepted <= first_flag_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      in_data <= skid_data;
      in_last <= skid_last;
    end else if (load_from_port) begin
      in_data <= s_axis_tdata;
      in_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
    end
  end

  assign active = s_axis_tvalid | in_valid | skid_valid;

  // Check that the loader agrees that an admitted first beat starts a brick
  a_loader_expects_first: assert property (@(posedge clk) disable iff (!rst_n)
    (accept & first_next) |-> loader_expect_first);

endmodule
