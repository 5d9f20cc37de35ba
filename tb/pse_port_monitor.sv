// Port rules checked on every edge
`timescale 1ns/1ps

module pse_port_monitor (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        s_axis_tready,
  input  logic [31:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic [16:0] scan_out,
  input  logic        shift,
  output int          errors
);

  localparam int PRINT_LIMIT = 20;

  int   error_count = 0;
  int   printed = 0;
  logic clk_reset_seen = 1'b0;
  logic apb_reset_seen = 1'b0;
  logic clk_released = 1'b0;
  logic apb_released = 1'b0;
  logic rst_n_asserted_since_edge = 1'b0;
  logic result_waiting = 1'b0;
  logic [32:0] result_held = '0;
  longint clk_edges = 0;

  assign errors = error_count;

  function automatic void fail(input string message);
    error_count++;
    if (printed < PRINT_LIMIT) begin
      $display("BENCH FAIL [%0.1f ns clk %0d] %s", $realtime, clk_edges, message);
      printed++;
    end
  endfunction

  // Track the resets; outputs count only once a reset has acted
  always @(negedge rst_n) begin
    clk_reset_seen = 1'b1;
    rst_n_asserted_since_edge = 1'b1;
  end

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
  end

  always @(posedge rst_n) begin
    if (clk_reset_seen) begin
      clk_released = 1'b1;
    end
  end

  always @(posedge presetn) begin
    if (apb_reset_seen) begin
      apb_released = 1'b1;
    end
  end

  // Check the clk side; nothing is judged while the bench shifts the scan chains
  always @(posedge clk) begin
    clk_edges++;
    if (shift) begin
      result_waiting = 1'b0;
      rst_n_asserted_since_edge = 1'b0;
    end else begin
      if (clk_reset_seen && !rst_n) begin
        if (s_axis_tready !== 1'b0) begin
          fail("s_axis_tready is not 0 while rst_n is asserted");
        end
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid is not 0 while rst_n is asserted");
        end
      end

      // A waiting result beat stays valid and stable unless rst_n cut it
      if (result_waiting && rst_n && !rst_n_asserted_since_edge) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before the beat was accepted");
        end else if ({m_axis_tlast, m_axis_tdata} !== result_held) begin
          fail($sformatf("m_axis beat changed while waiting: %09h became %09h",
                         result_held, {m_axis_tlast, m_axis_tdata}));
        end
      end
      result_waiting = clk_released && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
      result_held = {m_axis_tlast, m_axis_tdata};
      rst_n_asserted_since_edge = 1'b0;

      if (clk_released && apb_released) begin
        check_known();
      end
    end
  end

  // Check the pclk side
  always @(posedge pclk) begin
    if (!shift) begin
      if (apb_reset_seen && !presetn && apb_pready !== 1'b0) begin
        fail("apb_pready is not 0 while presetn is asserted");
      end
      if (clk_released && apb_released) begin
        check_known();
      end
    end
  end

  // Control outputs are known after reset, and scan outputs are quiet
  function automatic void check_known();
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr})) begin
      fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr));
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out is %05h with scan_en at 0", scan_out));
    end
  endfunction

endmodule
