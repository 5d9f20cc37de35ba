// SRAM wrapper, 256 words of 128 bits

module sram_256x128 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic request_ce;
  logic request_we;
  logic [7:0] request_addr;
  logic [127:0] request_wdata;
  logic macro_ce;
  logic macro_read;
  logic clk_access;
  logic [127:0] macro_rdata;

  // Clock the wrapper and its macro only in the request, access and read-data cycles. request_we
  // adds no cycle, since it is set only with request_ce, but lets each register's hold be proved alone.
  clock_gate u_gate (
    .clk     (clk),
    .enable  (~rst_n | ce | request_ce | request_we | macro_read),
    .scan_en (scan_en),
    .gclk    (clk_access)
  );

  // Register the request
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      request_ce <= 1'b0;
      request_we <= 1'b0;
    end else begin
      request_ce <= ce;
      request_we <= ce & we;
    end
  end

  always_ff @(posedge clk_access) begin
    if (ce) begin
      request_addr <= addr;
    end
  end

  always_ff @(posedge clk_access) begin
    if (ce && we) begin
      request_wdata <= wdata;
    end
  end

  // Hold the macro off in test mode
  assign macro_ce = request_ce & ~test_mode;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (request_addr),
    .we_in   (request_we),
    .wd_in   (request_wdata),
    .clk     (clk_access),
    .ce_in   (macro_ce)
  );

  // Mark the cycle in which the macro drives read data
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= macro_ce & ~request_we;
    end
  end

  // Capture read data, which is unknown in every other cycle
  always_ff @(posedge clk_access) begin
    if (macro_read) begin
      rdata <= macro_rdata;
    end
  end

endmodule
