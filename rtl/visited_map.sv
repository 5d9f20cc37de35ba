// Visited bitmap of the walk

module visited_map (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            clear,
    input  logic [3:0][9:0] lookup_index,
    output logic [3:0]      lookup_visited,
    input  logic            mark_valid,
    input  logic [9:0]      mark_index
);

    logic [31:0][31:0] rows;
    logic [31:0]       column;

    assign column = 32'd1 << mark_index[4:0];

    // Mark one point a cycle, row by row
    for (genvar row = 0; row < 32; row++) begin : g_row
        always_ff @(posedge clk) begin
            if (!rst_n || clear) begin
                rows[row] <= 32'd0;
            end else if (mark_valid && mark_index[9:5] == 5'(row)) begin
                rows[row] <= rows[row] | column;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lookup_visited[lane] = rows[lookup_index[lane][9:5]][lookup_index[lane][4:0]];
        end
    end

endmodule
