// Label refinement

module label_refine (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic [3:0]          passes,
    input  logic [7:0]          weight,
    output logic                nm_ce,
    output logic                nm_we,
    output logic [7:0]          nm_addr,
    output logic [127:0]        nm_wdata,
    input  logic [127:0]        nm_rdata,
    output logic                nb0_ce,
    output logic                nb0_we,
    output logic [7:0]          nb0_addr,
    output logic [255:0]        nb0_wdata,
    input  logic [255:0]        nb0_rdata,
    output logic                nb1_ce,
    output logic                nb1_we,
    output logic [7:0]          nb1_addr,
    output logic [255:0]        nb1_wdata,
    input  logic [255:0]        nb1_rdata,
    output logic [3:0]          labels_ce,
    output logic [3:0]          labels_we,
    output logic [3:0][7:0]     labels_addr,
    output logic [3:0][31:0]    labels_wdata,
    input  logic [3:0][31:0]    labels_rdata,
    output logic                done
);

    typedef enum logic [2:0] {
        IDLE,
        PRIME,
        READ,
        WRITE,
        DRAIN
    } phase_t;

    typedef struct packed {
        logic            first;
        logic            last;
        logic [3:0]      lane_valid;
        logic [3:0][2:0] lane_select;
        logic            own_read;
        logic [5:0]      tag;
    } slot_t;

    phase_t          phase;
    logic [1:0]      prime_wait;
    logic [3:0]      pass_index;
    logic [3:0]      pass_total;
    logic            last_pass;
    logic            source_bank;
    logic [9:0]      point;
    logic [1:0]      slot;
    logic [9:0]      next_point;
    logic            reading;
    logic            write_now;
    logic [6:0]      write_word;

    // List of the point being read
    logic [255:0]    list_word;
    logic [127:0]    list;
    logic [3:0]      neighbor_count;
    logic [3:0][9:0] neighbor;
    logic [3:0]      lane_valid;
    logic            own_read;
    slot_t           issue;

    // Read latency stages
    logic [2:0]      delay_valid;
    slot_t [2:0]     delay;

    // Vote, score and select
    logic            count_valid;
    logic [5:0][3:0] counts;
    logic [2:0]      own_label;
    logic [5:0]      count_tag;
    logic [29:0]     normal;
    logic             score_valid;
    logic [5:0][16:0] scores;
    logic            score_keep;
    logic [2:0]      score_own;
    logic            label_valid;
    logic [2:0]      label;

    // Word assembly
    logic [2:0]      place;
    logic [20:0]     assembly;
    logic [23:0]     pending;
    logic            pending_valid;

    assign pass_total = (passes == 4'd0) ? 4'd1 : passes;
    assign last_pass = (pass_index + 4'd1) == pass_total;
    assign source_bank = pass_index[0];
    assign next_point = point + 10'd1;
    assign reading = phase == READ;
    assign write_now = (phase == WRITE || phase == DRAIN) && pending_valid;

    // Sequence the passes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            prime_wait <= 2'd0;
            pass_index <= 4'd0;
            point <= 10'd0;
            slot <= 2'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= PRIME;
                        prime_wait <= 2'd0;
                        pass_index <= 4'd0;
                        point <= 10'd0;
                        slot <= 2'd0;
                    end
                end
                PRIME: begin
                    prime_wait <= prime_wait + 2'd1;
                    if (prime_wait == 2'd2) begin
                        phase <= READ;
                    end
                end
                READ: begin
                    if (slot == 2'd2) begin
                        slot <= 2'd0;
                        if (point[2:0] == 3'd7) begin
                            phase <= WRITE;
                        end else begin
                            point <= next_point;
                        end
                    end else begin
                        slot <= slot + 2'd1;
                    end
                end
                WRITE: begin
                    if (point == 10'd1023) begin
                        phase <= DRAIN;
                    end else begin
                        point <= next_point;
                        phase <= READ;
                    end
                end
                DRAIN: begin
                    if (pending_valid) begin
                        point <= 10'd0;
                        prime_wait <= 2'd0;
                        if (last_pass) begin
                            phase <= IDLE;
                        end else begin
                            pass_index <= pass_index + 4'd1;
                            phase <= PRIME;
                        end
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= phase == DRAIN && pending_valid && last_pass;
        end
    end

    // Select the neighbor list of the point
    assign list_word = point[9] ? nb1_rdata : nb0_rdata;
    assign list = point[0] ? list_word[255:128] : list_word[127:0];
    assign neighbor_count = list[123:120];
    assign own_read = reading && slot == 2'd0 && neighbor_count == 4'd0;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            case (slot)
                2'd1: neighbor[lane] = list[10 * (4 + lane) +: 10];
                2'd2: neighbor[lane] = list[10 * (8 + lane) +: 10];
                default: neighbor[lane] = list[10 * lane +: 10];
            endcase
            lane_valid[lane] = reading && {2'b00, slot, 2'(lane)} < {2'b00, neighbor_count};
        end
    end

    // Request neighbor lists one point ahead
    always_comb begin
        nb0_ce = 1'b0;
        nb0_addr = 8'd0;
        nb1_ce = 1'b0;
        nb1_addr = 8'd0;
        if (phase == PRIME && prime_wait == 2'd0) begin
            nb0_ce = 1'b1;
        end else if (reading && slot == 2'd0 && point != 10'd1023) begin
            if (next_point[9]) begin
                nb1_ce = 1'b1;
                nb1_addr = next_point[8:1];
            end else begin
                nb0_ce = 1'b1;
                nb0_addr = next_point[8:1];
            end
        end
    end

    assign nb0_we = 1'b0;
    assign nb0_wdata = '0;
    assign nb1_we = 1'b0;
    assign nb1_wdata = '0;

    // Request the normal with the last slot so that it holds until scoring
    assign nm_ce = reading && slot == 2'd2;
    assign nm_addr = nm_ce ? point[9:2] : 8'd0;
    assign nm_we = 1'b0;
    assign nm_wdata = '0;

    // Read neighbor labels, or write a finished word to all copies
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            labels_ce[lane] = 1'b0;
            labels_we[lane] = 1'b0;
            labels_addr[lane] = 8'd0;
            labels_wdata[lane] = 32'd0;
            if (write_now) begin
                labels_ce[lane] = 1'b1;
                labels_we[lane] = 1'b1;
                labels_addr[lane] = {~source_bank, write_word};
                labels_wdata[lane] = {8'd0, pending};
            end else if (lane == 0 && own_read) begin
                labels_ce[lane] = 1'b1;
                labels_addr[lane] = {source_bank, point[9:3]};
            end else if (lane_valid[lane]) begin
                labels_ce[lane] = 1'b1;
                labels_addr[lane] = {source_bank, neighbor[lane][9:3]};
            end
        end
    end

    // Carry the slot through the read latency
    always_comb begin
        issue.first = slot == 2'd0;
        issue.last = slot == 2'd2;
        issue.lane_valid = lane_valid;
        issue.own_read = own_read;
        issue.tag = {neighbor_count, point[1:0]};
        for (int lane = 0; lane < 4; lane++) begin
            issue.lane_select[lane] = neighbor[lane][2:0];
        end
        if (own_read) begin
            issue.lane_select[0] = point[2:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= 3'b000;
        end else begin
            delay_valid <= {delay_valid[1:0], reading};
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            delay[0] <= issue;
        end
        for (int stage = 1; stage < 3; stage++) begin
            if (delay_valid[stage - 1]) begin
                delay[stage] <= delay[stage - 1];
            end
        end
    end

    label_vote u_vote (
        .clk         (clk),
        .rst_n       (rst_n),
        .slot_valid  (delay_valid[2]),
        .slot_first  (delay[2].first),
        .slot_last   (delay[2].last),
        .lane_valid  (delay[2].lane_valid),
        .lane_select (delay[2].lane_select),
        .own_read    (delay[2].own_read),
        .slot_tag    (delay[2].tag),
        .label_words (labels_rdata),
        .count_valid (count_valid),
        .counts      (counts),
        .own_label   (own_label),
        .count_tag   (count_tag)
    );

    assign normal = nm_rdata[32 * count_tag[1:0] +: 30];

    plane_score u_score (
        .clk            (clk),
        .rst_n          (rst_n),
        .count_valid    (count_valid),
        .counts         (counts),
        .neighbor_count (count_tag[5:2]),
        .normal         (normal),
        .weight         (weight),
        .keep_in        (count_tag[5:2] == 4'd0),
        .own_in         (own_label),
        .score_valid    (score_valid),
        .scores         (scores),
        .keep_out       (score_keep),
        .own_out        (score_own)
    );

    plane_select u_select (
        .clk         (clk),
        .rst_n       (rst_n),
        .score_valid (score_valid),
        .scores      (scores),
        .keep        (score_keep),
        .own_label   (score_own),
        .label_valid (label_valid),
        .label       (label)
    );

    // Assemble eight labels into a word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            place <= 3'd0;
        end else if (phase == IDLE) begin
            place <= 3'd0;
        end else if (label_valid) begin
            place <= place + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 7; entry++) begin
            if (label_valid && place == 3'(entry)) begin
                assembly[3 * entry +: 3] <= label;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (label_valid && place == 3'd7) begin
            pending <= {label, assembly};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (label_valid && place == 3'd7) begin
            pending_valid <= 1'b1;
        end else if (write_now) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_word <= 7'd0;
        end else if (phase == IDLE) begin
            write_word <= 7'd0;
        end else if (write_now) begin
            write_word <= write_word + 7'd1;
        end
    end

endmodule
