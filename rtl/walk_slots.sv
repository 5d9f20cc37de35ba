// Label read slots of the walk

module walk_slots #(
    parameter int DEPTH = 7
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             issue_valid,
    input  logic [3:0][9:0]  issue_index,
    input  logic [3:0]       issue_lane_valid,
    input  logic [3:0][31:0] label_words,
    input  logic [2:0]       component_label,
    output logic             head_ready,
    output logic [3:0][9:0]  head_index,
    output logic [3:0]       head_eligible,
    input  logic             head_take,
    output logic             room_for_point,
    output logic             empty
);

    localparam int PW = $clog2(DEPTH);

    logic [DEPTH-1:0][3:0][9:0] index;
    logic [DEPTH-1:0][3:0]      eligible;
    logic [DEPTH-1:0]           ready;
    logic [PW-1:0]              write_pointer;
    logic [PW-1:0]              return_pointer;
    logic [PW-1:0]              read_pointer;
    logic [PW:0]                used;
    logic [2:0]                 in_flight;
    logic                       returning;
    logic [3:0]                 same;
    logic [3:0][9:0]            return_index;

    function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer);
        if (pointer == PW'(DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    // Track reads in flight; data returns three cycles after issue
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            in_flight <= 3'b000;
        end else begin
            in_flight <= {in_flight[1:0], issue_valid};
        end
    end

    assign returning = in_flight[2];

    // Decode the pointers, which are wider than the slot count, so no read passes the last slot
    always_comb begin
        return_index = '0;
        head_ready = 1'b0;
        head_index = '0;
        head_eligible = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (return_pointer == PW'(entry)) begin
                return_index = index[entry];
            end
            if (read_pointer == PW'(entry)) begin
                head_ready = ready[entry];
                head_index = index[entry];
                head_eligible = eligible[entry];
            end
        end
    end

    // Compare each returned label with the component label
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            same[lane] = label_words[lane][3 * return_index[lane][2:0] +: 3] == component_label;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            write_pointer <= '0;
            return_pointer <= '0;
            read_pointer <= '0;
            used <= '0;
        end else begin
            if (issue_valid) begin
                write_pointer <= advance(write_pointer);
            end
            if (returning) begin
                return_pointer <= advance(return_pointer);
            end
            if (head_take) begin
                read_pointer <= advance(read_pointer);
            end
            used <= used + (PW + 1)'(issue_valid) - (PW + 1)'(head_take);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (issue_valid && write_pointer == PW'(entry)) begin
                index[entry] <= issue_index;
                eligible[entry] <= issue_lane_valid;
            end else if (returning && return_pointer == PW'(entry)) begin
                eligible[entry] <= eligible[entry] & same;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            ready <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (returning && return_pointer == PW'(entry)) begin
                    ready[entry] <= 1'b1;
                end else if (head_take && read_pointer == PW'(entry)) begin
                    ready[entry] <= 1'b0;
                end
            end
        end
    end

    assign room_for_point = used <= (PW + 1)'(DEPTH - 3);
    assign empty = used == '0;

endmodule
