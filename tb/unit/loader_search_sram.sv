// Behavioural SRAM for the loader and search bench

module loader_search_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] memory [256];
  logic             read_valid [2];
  logic [7:0]       read_addr;
  logic [WIDTH-1:0] read_data;

  // Read presented in cycle t returns in t+3 and holds until the next read returns
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
    end
    read_valid[0] <= ce && !we;
    read_addr <= addr;
    read_valid[1] <= read_valid[0];
    if (read_valid[0]) begin
      read_data <= memory[read_addr];
    end
    if (read_valid[1]) begin
      rdata <= read_data;
    end
  end

  // Requests of idle units are zero, so every field is known when enabled
  always_ff @(posedge clk) begin
    if (rst_n && ce) begin
      assert (!$isunknown({we, addr})) else $error("%m: unknown request");
    end
    if (rst_n && ce && we) begin
      assert (!$isunknown(wdata)) else $error("%m: unknown write data at %0d", addr);
    end
  end

endmodule
