// Walk queue in the point store

module walk_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,
    input  logic         push_valid,
    input  logic [9:0]   push_index,
    input  logic         pop,
    output logic         head_available,
    output logic [9:0]   head_index,
    output logic         empty,
    output logic         ps_ce,
    output logic         ps_we,
    output logic [7:0]   ps_addr,
    output logic [127:0] ps_wdata,
    input  logic [127:0] ps_rdata
);

    logic [9:0]      head;
    logic [9:0]      tail;
    logic [3:0][9:0] tail_word;
    logic [3:0][9:0] head_word;
    logic [7:0]      head_tag;
    logic            head_hold;
    logic            head_hit;
    logic            head_in_tail;
    logic            completing;
    logic [8:0]      target;
    logic            read_start;
    logic            read_busy;
    logic [1:0]      read_age;
    logic [7:0]      read_tag;
    logic            fetched;
    logic            data_waiting;
    logic            take_fetched;
    logic [3:0][9:0] fetched_word;

    assign completing = push_valid && tail[1:0] == 2'd3;
    assign head_in_tail = head[9:2] == tail[9:2];
    assign head_hit = head_hold && head_tag == head[9:2];
    assign empty = head == tail;
    assign head_available = !empty && (head_in_tail || head_hit);
    assign head_index = head_in_tail ? tail_word[head[1:0]] : head_word[head[1:0]];

    // Append at the tail and write each completed word
    always_ff @(posedge clk) begin
        if (push_valid) begin
            tail_word[tail[1:0]] <= push_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            tail <= 10'd0;
            head <= 10'd0;
        end else begin
            if (push_valid) begin
                tail <= tail + 10'd1;
            end
            if (pop) begin
                head <= head + 10'd1;
            end
        end
    end

    // Fetch the head word, or the next one while the head word is held
    assign target = head_hit ? {1'b0, head[9:2]} + 9'd1 : {1'b0, head[9:2]};
    assign read_start = !read_busy && !fetched && !completing && target < {1'b0, tail[9:2]};

    always_comb begin
        ps_ce = 1'b0;
        ps_we = 1'b0;
        ps_addr = 8'd0;
        ps_wdata = '0;
        if (completing) begin
            ps_ce = 1'b1;
            ps_we = 1'b1;
            ps_addr = tail[9:2];
            for (int entry = 0; entry < 3; entry++) begin
                ps_wdata[32 * entry +: 10] = tail_word[entry];
            end
            ps_wdata[105:96] = push_index;
        end else if (read_start) begin
            ps_ce = 1'b1;
            ps_addr = target[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            read_busy <= 1'b0;
            read_age <= 2'd0;
        end else if (read_start) begin
            read_busy <= 1'b1;
            read_age <= 2'd1;
        end else if (read_busy && read_age == 2'd3) begin
            read_busy <= 1'b0;
        end else if (read_busy) begin
            read_age <= read_age + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (read_start) begin
            read_tag <= target[7:0];
        end
    end

    // Keep returned data in the read register until the head reaches it
    assign data_waiting = fetched || (read_busy && read_age == 2'd3);
    assign take_fetched = data_waiting && read_tag == head[9:2] && !head_hit;

    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            fetched_word[entry] = ps_rdata[32 * entry +: 10];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            fetched <= 1'b0;
        end else begin
            fetched <= data_waiting && !take_fetched;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            head_hold <= 1'b0;
        end else if (take_fetched || (completing && head_in_tail)) begin
            head_hold <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_fetched) begin
            head_word <= fetched_word;
            head_tag <= read_tag;
        end else if (completing && head_in_tail) begin
            head_word <= {push_index, tail_word[2], tail_word[1], tail_word[0]};
            head_tag <= tail[9:2];
        end
    end

endmodule
