// Component walk

module component_walk (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                start,
    input  logic                final_bank,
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
    output logic                ps_ce,
    output logic                ps_we,
    output logic [7:0]          ps_addr,
    output logic [127:0]        ps_wdata,
    input  logic [127:0]        ps_rdata,
    output logic                res_valid,
    input  logic                res_ready,
    output logic [31:0]         res_data,
    output logic                res_last,
    output logic                done
);

    logic            active;
    logic [10:0]     beats;
    logic            all_sent;
    logic [9:0]      component;
    logic [2:0]      component_label;

    // Point whose list is being fetched
    logic            fetch_valid;
    logic [9:0]      fetch_point;
    logic            fetch_first;
    logic [1:0]      fetch_age;
    logic            list_ready;
    logic            fetch_free;
    logic            pop;
    logic [9:0]      request_point;
    logic            request;

    // Slot issue
    logic            start_point;
    logic [1:0]      issue_slot;
    logic [1:0]      issue_select;
    logic [1:0]      slot;
    logic [1:0]      select;
    logic            issuing;
    logic [255:0]    list_word;
    logic [127:0]    list;
    logic [3:0]      neighbor_count;
    logic [3:0][9:0] neighbor;
    logic [3:0]      lane_valid;
    logic [2:0]      seed_label;
    logic [2:0]      beat_label;

    // Slot buffer and check stage
    logic            head_ready;
    logic [3:0][9:0] head_index;
    logic [3:0]      head_eligible;
    logic            room_for_point;
    logic            slots_empty;
    logic            check_valid;
    logic [3:0][9:0] check_index;
    logic [3:0]      check_remaining;
    logic [3:0]      check_lowest;
    logic            check_finishing;
    logic            check_load;
    logic            accept;
    logic [9:0]      accept_index;
    logic [3:0]      bypass;

    // Visited bitmap and seed scan
    logic            idle;
    logic [7:0]      scan_group;
    logic            seed_found;
    logic [1:0]      seed_lane;
    logic            seed_pending;
    logic [9:0]      seed_point;
    logic [3:0][9:0] lookup_index;
    logic [3:0]      lookup_visited;
    logic            mark_valid;
    logic [9:0]      mark_index;

    // Queue
    logic            queue_available;
    logic [9:0]      queue_head;
    logic            queue_empty;

    logic            finish;
    logic [23:0]     beat;

    assign all_sent = beats[10];

    // Run from start until the last beat has left and the pipeline is empty
    assign finish = active && all_sent && !res_valid && issue_slot == 2'd0 && slots_empty && !check_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (finish) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finish;
        end
    end

    // Fetch the list of the next point, a seed or the queue head
    assign list_ready = fetch_valid && fetch_age == 2'd3;
    assign start_point = list_ready && issue_slot == 2'd0 && room_for_point && !res_valid;
    assign fetch_free = !fetch_valid || start_point;
    assign pop = fetch_free && queue_available && !seed_pending;
    assign request = seed_pending || pop;
    assign request_point = seed_pending ? seed_point : queue_head;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            fetch_valid <= 1'b0;
            fetch_age <= 2'd0;
        end else if (request) begin
            fetch_valid <= 1'b1;
            fetch_age <= 2'd1;
        end else if (start_point) begin
            fetch_valid <= 1'b0;
        end else if (fetch_valid && fetch_age != 2'd3) begin
            fetch_age <= fetch_age + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            fetch_point <= request_point;
            fetch_first <= seed_pending;
        end
    end

    always_comb begin
        nb0_ce = 1'b0;
        nb0_addr = 8'd0;
        nb1_ce = 1'b0;
        nb1_addr = 8'd0;
        if (request) begin
            if (request_point[9]) begin
                nb1_ce = 1'b1;
                nb1_addr = request_point[8:1];
            end else begin
                nb0_ce = 1'b1;
                nb0_addr = request_point[8:1];
            end
        end
    end

    assign nb0_we = 1'b0;
    assign nb0_wdata = '0;
    assign nb1_we = 1'b0;
    assign nb1_wdata = '0;

    // Issue one slot of four neighbor labels for each four neighbors, none for a point without
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            issue_slot <= 2'd0;
        end else if (start_point && neighbor_count > 4'd4) begin
            issue_slot <= 2'd1;
        end else if (issue_slot == 2'd1 && neighbor_count > 4'd8) begin
            issue_slot <= 2'd2;
        end else begin
            issue_slot <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_point) begin
            issue_select <= {fetch_point[9], fetch_point[0]};
        end
    end

    assign issuing = (start_point && neighbor_count != 4'd0) || issue_slot != 2'd0;
    assign slot = issue_slot;
    assign select = start_point ? {fetch_point[9], fetch_point[0]} : issue_select;
    assign list_word = select[1] ? nb1_rdata : nb0_rdata;
    assign list = select[0] ? list_word[255:128] : list_word[127:0];
    assign neighbor_count = list[123:120];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            case (slot)
                2'd1: neighbor[lane] = list[10 * (4 + lane) +: 10];
                2'd2: neighbor[lane] = list[10 * (8 + lane) +: 10];
                default: neighbor[lane] = list[10 * lane +: 10];
            endcase
            lane_valid[lane] = issuing && {2'b00, slot, 2'(lane)} < {2'b00, neighbor_count};
        end
    end

    // Read the seed label with the seed list; other reads are neighbor labels
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            labels_ce[lane] = lane_valid[lane];
            labels_addr[lane] = lane_valid[lane] ? {final_bank, neighbor[lane][9:3]} : 8'd0;
        end
        if (seed_pending) begin
            labels_ce[0] = 1'b1;
            labels_addr[0] = {final_bank, seed_point[9:3]};
        end
    end

    assign labels_we = 4'd0;
    assign labels_wdata = '0;

    // Send the result beat as the point starts
    assign seed_label = labels_rdata[0][3 * fetch_point[2:0] +: 3];
    assign beat_label = fetch_first ? seed_label : component_label;

    always_ff @(posedge clk) begin
        if (start_point && fetch_first) begin
            component_label <= seed_label;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            res_valid <= 1'b0;
        end else if (start_point) begin
            res_valid <= 1'b1;
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_point) begin
            beat <= {fetch_first, component, beat_label, fetch_point};
            res_last <= beats == 11'd1023;
        end
    end

    assign res_data = {8'd0, beat};

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            beats <= 11'd0;
        end else if (start_point) begin
            beats <= beats + 11'd1;
        end
    end

    walk_slots u_slots (
        .clk              (clk),
        .rst_n            (rst_n),
        .clear            (start),
        .issue_valid      (issuing),
        .issue_index      (neighbor),
        .issue_lane_valid (lane_valid),
        .label_words      (labels_rdata),
        .component_label  (component_label),
        .head_ready       (head_ready),
        .head_index       (head_index),
        .head_eligible    (head_eligible),
        .head_take        (check_load),
        .room_for_point   (room_for_point),
        .empty            (slots_empty)
    );

    // Accept one unvisited neighbor of the component's label a cycle
    assign check_lowest = check_remaining & (~check_remaining + 4'd1);
    assign accept = check_valid && check_remaining != 4'd0;
    assign check_finishing = check_valid && (check_remaining & ~check_lowest) == 4'd0;
    assign check_load = head_ready && (!check_valid || check_finishing);

    always_comb begin
        accept_index = 10'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (check_lowest[lane]) begin
                accept_index = check_index[lane];
            end
        end
    end

    // Compare with this cycle's mark, which the bitmap shows only next cycle
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            bypass[lane] = accept && accept_index == head_index[lane];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            check_valid <= 1'b0;
        end else if (check_load) begin
            check_valid <= 1'b1;
        end else if (check_finishing) begin
            check_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (check_load) begin
            check_index <= head_index;
            check_remaining <= head_eligible & ~lookup_visited & ~bypass;
        end else if (accept) begin
            check_remaining <= check_remaining & ~check_lowest;
        end
    end

    // Scan four points a cycle for the next seed when the walk is idle
    assign idle = active && !all_sent && !fetch_valid && issue_slot == 2'd0 && slots_empty
        && !check_valid && queue_empty && !seed_pending;

    always_comb begin
        seed_lane = 2'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (!lookup_visited[lane]) begin
                seed_lane = 2'(lane);
            end
        end
    end

    assign seed_found = idle && lookup_visited != 4'b1111;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            scan_group <= 8'd0;
        end else if (idle && !seed_found) begin
            scan_group <= scan_group + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            seed_pending <= 1'b0;
        end else begin
            seed_pending <= seed_found;
        end
    end

    always_ff @(posedge clk) begin
        if (seed_found) begin
            seed_point <= {scan_group, seed_lane};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            component <= 10'd1023;
        end else if (seed_pending) begin
            component <= component + 10'd1;
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lookup_index[lane] = idle ? {scan_group, 2'(lane)} : head_index[lane];
        end
    end

    assign mark_valid = accept || seed_pending;
    assign mark_index = seed_pending ? seed_point : accept_index;

    visited_map u_visited (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (start),
        .lookup_index   (lookup_index),
        .lookup_visited (lookup_visited),
        .mark_valid     (mark_valid),
        .mark_index     (mark_index)
    );

    walk_queue u_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (start),
        .push_valid     (accept),
        .push_index     (accept_index),
        .pop            (pop),
        .head_available (queue_available),
        .head_index     (queue_head),
        .empty          (queue_empty),
        .ps_ce          (ps_ce),
        .ps_we          (ps_we),
        .ps_addr        (ps_addr),
        .ps_wdata       (ps_wdata),
        .ps_rdata       (ps_rdata)
    );

endmodule
