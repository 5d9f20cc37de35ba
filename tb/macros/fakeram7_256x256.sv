// Single-port SRAM model, 256 words of 256 bits

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [256];
  logic request_known;

  assign request_known = (ce_in === 1'b0) || ((we_in !== 1'bx) && (^addr_in !== 1'bx));

  // Store whole words; an unknown request spoils the whole array
  always @(posedge clk) begin
    if (!request_known) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Drive read data only in the cycle after a read
  always @(posedge clk) begin
    if (request_known && ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
