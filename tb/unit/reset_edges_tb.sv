// Reset terms of the clock crossings
`timescale 1ns/1ps

module reset_edges_tb;

  localparam real CLK_NS = 0.938;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int EVENTS = 48;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [16:0] scan_out;

  realtime clk_rise_ns = -1.0;
  realtime pclk_rise_ns = -1.0;
  logic    armed = 1'b0;
  int      errors = 0;
  int      changes_clk = 0;
  int      changes_pclk = 0;

  wadmal_pse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("reset_edges_tb: FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Clocks, pclk at a random phase; each rise is stamped before it reaches the design
  initial begin
    forever begin
      #(CLK_NS / 2.0);
      if (!clk) clk_rise_ns = $realtime;
      clk = ~clk;
    end
  end

  initial begin
    #(real'($urandom_range(0, 9999)) / 1000.0);
    forever begin
      if (!pclk) pclk_rise_ns = $realtime;
      pclk = ~pclk;
      #(PCLK_NS / 2.0);
    end
  end

  // The reset terms that qualify config_apply and ready, and clear the pclk halves of the
  // handshakes, change only at pclk edges
  always @(dut.u_apb_regs.core_active) begin
    if (armed) begin
      changes_pclk++;
      if ($realtime != pclk_rise_ns) begin
        fail($sformatf("u_apb_regs.core_active became %b %0.3f ns after a pclk edge", dut.u_apb_regs.core_active,
                       $realtime - pclk_rise_ns));
      end
    end
  end

  always @(dut.u_config_sync.pclk_remote_rst_n) begin
    if (armed && $realtime != pclk_rise_ns) begin
      fail($sformatf("u_config_sync.pclk_remote_rst_n became %b %0.3f ns after a pclk edge",
                     dut.u_config_sync.pclk_remote_rst_n, $realtime - pclk_rise_ns));
    end
  end

  always @(dut.u_status_sync.pclk_remote_rst_n) begin
    if (armed && $realtime != pclk_rise_ns) begin
      fail($sformatf("u_status_sync.pclk_remote_rst_n became %b %0.3f ns after a pclk edge",
                     dut.u_status_sync.pclk_remote_rst_n, $realtime - pclk_rise_ns));
    end
  end

  // The terms that qualify a first beat and clear the clk halves change only at clk edges
  always @(dut.u_config_sync.usable) begin
    if (armed) begin
      changes_clk++;
      if ($realtime != clk_rise_ns) begin
        fail($sformatf("u_config_sync.usable became %b %0.3f ns after a clk edge", dut.u_config_sync.usable,
                       $realtime - clk_rise_ns));
      end
    end
  end

  always @(dut.u_config_sync.clk_remote_rst_n) begin
    if (armed && $realtime != clk_rise_ns) begin
      fail($sformatf("u_config_sync.clk_remote_rst_n became %b %0.3f ns after a clk edge",
                     dut.u_config_sync.clk_remote_rst_n, $realtime - clk_rise_ns));
    end
  end

  always @(dut.u_status_sync.clk_remote_rst_n) begin
    if (armed && $realtime != clk_rise_ns) begin
      fail($sformatf("u_status_sync.clk_remote_rst_n became %b %0.3f ns after a clk edge",
                     dut.u_status_sync.clk_remote_rst_n, $realtime - clk_rise_ns));
    end
  end

  // One APB write, driven 1 ns after a pclk edge; returns when it completes
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1 && presetn);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // rst_n alone, `ahead_ns` before the pclk edge that ends the setup phase of a CTRL or VIEW write
  task automatic rst_n_during_write(input int number);
    real         ahead_ns;
    logic [11:0] address;
    logic [31:0] data;
    ahead_ns = number % 4 == 0 ? 0.1 : real'($urandom_range(50, 8900)) / 1000.0;
    address = number % 3 == 0 ? 12'h014 : 12'h004;
    data = $urandom & 32'h3FFF_FFFF;
    fork
      apb_write(address, data);
      begin
        @(posedge apb_psel);
        #((pclk_rise_ns + PCLK_NS - ahead_ns) - $realtime);
        rst_n = 1'b0;
        #(RESET_NS + real'($urandom_range(0, 20000)) / 1000.0);
        rst_n = 1'b1;
      end
    join
    $display("reset_edges_tb: rst_n %0.3f ns before the end of a setup phase, write of %08h to %03h", ahead_ns, data,
             address);
  endtask

  // presetn alone at a random point between clk edges, with a first beat offered or not
  task automatic presetn_between_edges(input int number);
    real ahead_ns;
    ahead_ns = number % 4 == 0 ? 0.1 : real'($urandom_range(20, 800)) / 1000.0;
    @(posedge clk);
    #0.1;
    s_axis_tdata = {2'b00, 30'd5, 2'b00, 30'd5};
    s_axis_tlast = 1'b1;
    s_axis_tvalid = number % 2 == 0;
    #((clk_rise_ns + CLK_NS - ahead_ns) - $realtime);
    presetn = 1'b0;
    @(posedge clk);
    #0.2;
    s_axis_tvalid = 1'b0;
    #(RESET_NS + real'($urandom_range(0, 20000)) / 1000.0);
    presetn = 1'b1;
    $display("reset_edges_tb: presetn %0.3f ns before a clk edge, first beat %0s", ahead_ns,
             number % 2 == 0 ? "offered" : "not offered");
  endtask

  initial begin
    // Power-on reset, then the copies after it
    #(3.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(1000.0);
    armed = 1'b1;
    $display("reset_edges_tb: %0d events of each reset alone", EVENTS);

    for (int i = 0; i < EVENTS; i++) begin
      rst_n_during_write(i);
      #(real'($urandom_range(200, 600)));
      presetn_between_edges(i);
      #(real'($urandom_range(200, 600)));
    end

    // Every event must have reached the terms, or the checks saw nothing
    if (changes_pclk < 2 * EVENTS || changes_clk < 2 * EVENTS) begin
      fail($sformatf("the reset terms changed %0d times in pclk and %0d times in clk for %0d events of each reset",
                     changes_pclk, changes_clk, EVENTS));
    end
    if (errors == 0) begin
      $display("RESET EDGES PASS: %0d changes of core_active and %0d of usable, each at an edge", changes_pclk,
               changes_clk);
    end else begin
      $display("RESET EDGES FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
