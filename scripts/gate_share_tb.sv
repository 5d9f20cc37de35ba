// Open share of every clock gate at the workload
`timescale 1ns/1ps

// Count the edges of the gate's input clock, and those at which its enable lets the edge through
module gate_share_probe (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint edges = 0;
  longint open_edges = 0;

  always @(posedge clk) begin
    if (gate_share_tb.counting) begin
      edges++;
      if (enable === 1'b1 || scan_en === 1'b1) begin
        open_edges++;
      end
    end
  end

  final begin
    $display("GATE_SHARE %m %0d %0d", open_edges, edges);
  end

endmodule

module gate_share_tb;

  wadmal_pse_tb bench ();

  // Count once the first reset has been applied and released
  logic reset_seen = 1'b0;
  logic counting = 1'b0;
  longint cycles = 0;

  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    counting <= reset_seen && bench.rst_n === 1'b1;
    if (counting) begin
      cycles++;
    end
  end

  final begin
    $display("GATE_SHARE_CYCLES %0d", cycles);
  end

  bind clock_gate gate_share_probe u_share_probe (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en)
  );

endmodule
