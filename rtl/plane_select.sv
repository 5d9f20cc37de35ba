// Best plane of six scores

module plane_select (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    score_valid,
    input  logic [5:0][16:0]        scores,
    input  logic                    keep,
    input  logic [2:0]              own_label,
    output logic                    label_valid,
    output logic [2:0]              label
);

    logic                    pair_valid;
    logic [2:0][16:0]        pair_score;
    logic [2:0]              pair_upper;
    logic                    pair_keep;
    logic [2:0]              pair_own;
    logic                    second_beats_first;
    logic                    third_beats_first;
    logic                    third_beats_second;
    logic [2:0]              best;

    // Compare the planes in pairs, ties to the lower plane
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= score_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (score_valid) begin
            for (int pair = 0; pair < 3; pair++) begin
                if ($signed(scores[2 * pair + 1]) > $signed(scores[2 * pair])) begin
                    pair_score[pair] <= scores[2 * pair + 1];
                    pair_upper[pair] <= 1'b1;
                end else begin
                    pair_score[pair] <= scores[2 * pair];
                    pair_upper[pair] <= 1'b0;
                end
            end
            pair_keep <= keep;
            pair_own <= own_label;
        end
    end

    // Pick among the three pair winners
    assign second_beats_first = $signed(pair_score[1]) > $signed(pair_score[0]);
    assign third_beats_first = $signed(pair_score[2]) > $signed(pair_score[0]);
    assign third_beats_second = $signed(pair_score[2]) > $signed(pair_score[1]);

    always_comb begin
        if (!second_beats_first && !third_beats_first) begin
            best = {2'd0, pair_upper[0]};
        end else if (second_beats_first && !third_beats_second) begin
            best = {2'd1, pair_upper[1]};
        end else begin
            best = {2'd2, pair_upper[2]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            label_valid <= 1'b0;
        end else begin
            label_valid <= pair_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            if (pair_keep) begin
                label <= pair_own;
            end else begin
                label <= best;
            end
        end
    end

endmodule
