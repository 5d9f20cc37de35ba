// Result output port

module result_output_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Result stream from the walk
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_data,
  input  logic        res_last,
  input  logic        walk_ticks,

  // AXI4-Stream master
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Engine control
  input  logic        engine_ticks,
  output logic        last_result_accepted,
  output logic        waiting
);

  logic        output_valid;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        transfer;
  logic        take;
  logic        output_free;
  logic        load_from_skid;
  logic        load_from_walk;
  logic        load_skid;
  logic        output_valid_next;
  logic        skid_valid_next;
  logic        last_flag_next;
  logic        clk_data;
  logic        clk_skid;

  // Hold tvalid low from the assertion of reset
  assign m_axis_tvalid = output_valid & rst_n;
  assign transfer = m_axis_tvalid & m_axis_tready;

  // Count a beat as handed over only on an edge that reaches the walk
  assign take = res_valid & res_ready & walk_ticks;
  assign output_free = ~output_valid | transfer;

  // Move beats through the output and skid registers
  always_comb begin
    load_from_skid = skid_valid & output_free;
    load_from_walk = ~skid_valid & output_free & take;
    load_skid = take & ~output_free;
    output_valid_next = (output_valid & ~transfer) | skid_valid | take;
    skid_valid_next = (skid_valid & ~output_free) | load_skid;
    last_flag_next = (last_result_accepted & ~engine_ticks) | (transfer & m_axis_tlast);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      res_ready <= 1'b0;
      last_result_accepted <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      skid_valid <= skid_valid_next;
      res_ready <= ~skid_valid_next;
      last_result_accepted <= last_flag_next;
    end
  end

  // Gate the data registers beside the port on their own enables. m_axis_tready reaches these
  // enables in the same cycle, so they must not be registered.
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (~rst_n | load_from_skid | load_from_walk),
    .scan_en (scan_en),
    .gclk    (clk_data)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (load_skid),
    .scan_en (scan_en),
    .gclk    (clk_skid)
  );

  // Clear the outputs at reset so they are never unknown
  always_ff @(posedge clk_data) begin
    if (!rst_n) begin
      m_axis_tdata <= 32'd0;
      m_axis_tlast <= 1'b0;
    end else if (load_from_skid) begin
      m_axis_tdata <= skid_data;
      m_axis_tlast <= skid_last;
    end else if (load_from_walk) begin
      m_axis_tdata <= res_data;
      m_axis_tlast <= res_last;
    end
  end

  always_ff @(posedge clk_skid) begin
    if (load_skid) begin
      skid_data <= res_data;
      skid_last <= res_last;
    end
  end

  assign waiting = output_valid | skid_valid;

endmodule
