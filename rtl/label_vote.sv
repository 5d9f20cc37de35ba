// Neighbor label vote

module label_vote (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 slot_valid,
    input  logic                 slot_first,
    input  logic                 slot_last,
    input  logic [3:0]           lane_valid,
    input  logic [3:0][2:0]      lane_select,
    input  logic                 own_read,
    input  logic [5:0]           slot_tag,
    input  logic [3:0][31:0]     label_words,
    output logic                 count_valid,
    output logic [5:0][3:0]      counts,
    output logic [2:0]           own_label,
    output logic [5:0]           count_tag
);

    logic            pick_valid;
    logic            pick_first;
    logic            pick_last;
    logic            pick_own;
    logic [3:0]      pick_lane_valid;
    logic [3:0][2:0] pick_label;
    logic [5:0]      pick_tag;
    logic [3:0][2:0] extracted;
    logic [5:0][2:0] slot_count;

    // Pick each lane's label out of its word
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            extracted[lane] = label_words[lane][3 * lane_select[lane] +: 3];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= slot_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_valid) begin
            pick_first <= slot_first;
            pick_last <= slot_last;
            pick_own <= own_read;
            pick_lane_valid <= lane_valid;
            pick_label <= extracted;
            pick_tag <= slot_tag;
        end
    end

    // Count the votes of one slot per plane
    always_comb begin
        for (int plane = 0; plane < 6; plane++) begin
            slot_count[plane] = 3'd0;
            for (int lane = 0; lane < 4; lane++) begin
                if (pick_lane_valid[lane] && pick_label[lane] == 3'(plane)) begin
                    slot_count[plane] = slot_count[plane] + 3'd1;
                end
            end
        end
    end

    // Accumulate over the slots of a point
    always_ff @(posedge clk) begin
        if (pick_valid) begin
            for (int plane = 0; plane < 6; plane++) begin
                if (pick_first) begin
                    counts[plane] <= {1'b0, slot_count[plane]};
                end else begin
                    counts[plane] <= counts[plane] + {1'b0, slot_count[plane]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid && pick_own) begin
            own_label <= pick_label[0];
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid && pick_last) begin
            count_tag <= pick_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= pick_valid && pick_last;
        end
    end

endmodule
