// Plane scores of one point

module plane_score (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    count_valid,
    input  logic [5:0][3:0]         counts,
    input  logic [3:0]              neighbor_count,
    input  logic [29:0]             normal,
    input  logic [7:0]              weight,
    input  logic                    keep_in,
    input  logic [2:0]              own_in,
    output logic                    score_valid,
    output logic [5:0][16:0]        scores,
    output logic                    keep_out,
    output logic [2:0]              own_out
);

    logic                    product_valid;
    logic [5:0][11:0]        weighted;
    logic [2:0][14:0]        along;
    logic [2:0][16:0]        along_wide;
    logic                    product_keep;
    logic [2:0]              product_own;
    logic signed [4:0]       count_signed;
    logic [2:0][9:0]         component;

    assign count_signed = $signed({1'b0, neighbor_count});

    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            component[axis] = normal[10 * axis +: 10];
        end
    end

    // Form the neighbor and normal products
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= count_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (count_valid) begin
            for (int plane = 0; plane < 6; plane++) begin
                weighted[plane] <= {4'b0000, weight} * {8'b00000000, counts[plane]};
            end
            for (int axis = 0; axis < 3; axis++) begin
                along[axis] <= $signed(component[axis]) * count_signed;
            end
            product_keep <= keep_in;
            product_own <= own_in;
        end
    end

    always_comb begin
        for (int axis = 0; axis < 3; axis++) begin
            along_wide[axis] = {{2{along[axis][14]}}, along[axis]};
        end
    end

    // Add them into six scores
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            score_valid <= 1'b0;
        end else begin
            score_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            for (int axis = 0; axis < 3; axis++) begin
                scores[axis] <= {1'b0, weighted[axis], 4'b0000} + along_wide[axis];
                scores[axis + 3] <= {1'b0, weighted[axis + 3], 4'b0000} - along_wide[axis];
            end
            keep_out <= product_keep;
            own_out <= product_own;
        end
    end

endmodule
