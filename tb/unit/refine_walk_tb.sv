// Refinement and walk testbench

module refine_walk_tb;

    localparam int MAX_BRICKS = 32;
    localparam int MAX_BEATS = MAX_BRICKS * 1024;
    localparam int PHASE_LIMIT = 200000;

    logic clk;
    logic rst_n;

    // Case and images
    string       case_dir;
    string       image_dir;
    int          stall_percent;
    logic [31:0] meta [7];
    logic [35:0] expect_beats [MAX_BEATS];
    logic [255:0] nb0_image [MAX_BRICKS * 256];
    logic [255:0] nb1_image [MAX_BRICKS * 256];
    logic [127:0] normal_image [MAX_BRICKS * 256];
    logic [31:0]  label_image [MAX_BRICKS * 128];
    logic [31:0]  final_image [MAX_BRICKS * 128];
    int          bricks;
    int          load_brick;
    logic        load_strobe;

    // Refinement ports
    logic               refine_start;
    logic [3:0]         passes;
    logic [7:0]         weight;
    logic               refine_nm_ce;
    logic               refine_nm_we;
    logic [7:0]         refine_nm_addr;
    logic [127:0]       refine_nm_wdata;
    logic               refine_nb0_ce;
    logic               refine_nb0_we;
    logic [7:0]         refine_nb0_addr;
    logic [255:0]       refine_nb0_wdata;
    logic               refine_nb1_ce;
    logic               refine_nb1_we;
    logic [7:0]         refine_nb1_addr;
    logic [255:0]       refine_nb1_wdata;
    logic [3:0]         refine_labels_ce;
    logic [3:0]         refine_labels_we;
    logic [3:0][7:0]    refine_labels_addr;
    logic [3:0][31:0]   refine_labels_wdata;
    logic               refine_done;

    // Walk ports
    logic               walk_start;
    logic               final_bank;
    logic               walk_nb0_ce;
    logic               walk_nb0_we;
    logic [7:0]         walk_nb0_addr;
    logic [255:0]       walk_nb0_wdata;
    logic               walk_nb1_ce;
    logic               walk_nb1_we;
    logic [7:0]         walk_nb1_addr;
    logic [255:0]       walk_nb1_wdata;
    logic [3:0]         walk_labels_ce;
    logic [3:0]         walk_labels_we;
    logic [3:0][7:0]    walk_labels_addr;
    logic [3:0][31:0]   walk_labels_wdata;
    logic               ps_ce;
    logic               ps_we;
    logic [7:0]         ps_addr;
    logic [127:0]       ps_wdata;
    logic               res_valid;
    logic               res_ready;
    logic [31:0]        res_data;
    logic               res_last;
    logic               walk_done;

    // Shared read data
    logic [127:0]       nm_rdata;
    logic [255:0]       nb0_rdata;
    logic [255:0]       nb1_rdata;
    logic [3:0][31:0]   labels_rdata;
    logic [127:0]       ps_rdata;

    // Results
    int          beat_count;
    int          rewind_to;
    logic        rewind;
    int          mismatches;
    int          errors;

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    label_refine u_refine (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (refine_start),
        .passes       (passes),
        .weight       (weight),
        .nm_ce        (refine_nm_ce),
        .nm_we        (refine_nm_we),
        .nm_addr      (refine_nm_addr),
        .nm_wdata     (refine_nm_wdata),
        .nm_rdata     (nm_rdata),
        .nb0_ce       (refine_nb0_ce),
        .nb0_we       (refine_nb0_we),
        .nb0_addr     (refine_nb0_addr),
        .nb0_wdata    (refine_nb0_wdata),
        .nb0_rdata    (nb0_rdata),
        .nb1_ce       (refine_nb1_ce),
        .nb1_we       (refine_nb1_we),
        .nb1_addr     (refine_nb1_addr),
        .nb1_wdata    (refine_nb1_wdata),
        .nb1_rdata    (nb1_rdata),
        .labels_ce    (refine_labels_ce),
        .labels_we    (refine_labels_we),
        .labels_addr  (refine_labels_addr),
        .labels_wdata (refine_labels_wdata),
        .labels_rdata (labels_rdata),
        .done         (refine_done)
    );

    component_walk u_walk (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (walk_start),
        .final_bank   (final_bank),
        .nb0_ce       (walk_nb0_ce),
        .nb0_we       (walk_nb0_we),
        .nb0_addr     (walk_nb0_addr),
        .nb0_wdata    (walk_nb0_wdata),
        .nb0_rdata    (nb0_rdata),
        .nb1_ce       (walk_nb1_ce),
        .nb1_we       (walk_nb1_we),
        .nb1_addr     (walk_nb1_addr),
        .nb1_wdata    (walk_nb1_wdata),
        .nb1_rdata    (nb1_rdata),
        .labels_ce    (walk_labels_ce),
        .labels_we    (walk_labels_we),
        .labels_addr  (walk_labels_addr),
        .labels_wdata (walk_labels_wdata),
        .labels_rdata (labels_rdata),
        .ps_ce        (ps_ce),
        .ps_we        (ps_we),
        .ps_addr      (ps_addr),
        .ps_wdata     (ps_wdata),
        .ps_rdata     (ps_rdata),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_last     (res_last),
        .done         (walk_done)
    );

    // SRAM models: input register, array, output register loaded after a read
    logic [255:0] nb0_mem [256];
    logic [255:0] nb1_mem [256];
    logic [127:0] nm_mem [256];
    logic [127:0] ps_mem [256];
    logic [31:0]  labels_mem [4][256];

    logic         nb0_ce_q;
    logic         nb0_we_q;
    logic [7:0]   nb0_addr_q;
    logic [255:0] nb0_wdata_q;
    logic         nb0_read_q;
    logic [255:0] nb0_out;
    logic         nb1_ce_q;
    logic         nb1_we_q;
    logic [7:0]   nb1_addr_q;
    logic [255:0] nb1_wdata_q;
    logic         nb1_read_q;
    logic [255:0] nb1_out;
    logic         nm_ce_q;
    logic         nm_we_q;
    logic [7:0]   nm_addr_q;
    logic [127:0] nm_wdata_q;
    logic         nm_read_q;
    logic [127:0] nm_out;
    logic         ps_ce_q;
    logic         ps_we_q;
    logic [7:0]   ps_addr_q;
    logic [127:0] ps_wdata_q;
    logic         ps_read_q;
    logic [127:0] ps_out;
    logic [3:0]        labels_ce_q;
    logic [3:0]        labels_we_q;
    logic [3:0][7:0]   labels_addr_q;
    logic [3:0][31:0]  labels_wdata_q;
    logic [3:0]        labels_read_q;
    logic [3:0][31:0]  labels_out;

    always @(posedge clk) begin
        nb0_ce_q <= refine_nb0_ce | walk_nb0_ce;
        nb0_we_q <= refine_nb0_we | walk_nb0_we;
        nb0_addr_q <= refine_nb0_addr | walk_nb0_addr;
        nb0_wdata_q <= refine_nb0_wdata | walk_nb0_wdata;
        nb0_read_q <= nb0_ce_q && !nb0_we_q;
        if (nb0_ce_q && nb0_we_q) begin
            nb0_mem[nb0_addr_q] <= nb0_wdata_q;
        end
        nb0_out <= (nb0_ce_q && !nb0_we_q) ? nb0_mem[nb0_addr_q] : 'x;
        if (nb0_read_q) begin
            nb0_rdata <= nb0_out;
        end
        if (load_strobe) begin
            for (int w = 0; w < 256; w++) begin
                nb0_mem[w] <= nb0_image[load_brick * 256 + w];
            end
        end
    end

    always @(posedge clk) begin
        nb1_ce_q <= refine_nb1_ce | walk_nb1_ce;
        nb1_we_q <= refine_nb1_we | walk_nb1_we;
        nb1_addr_q <= refine_nb1_addr | walk_nb1_addr;
        nb1_wdata_q <= refine_nb1_wdata | walk_nb1_wdata;
        nb1_read_q <= nb1_ce_q && !nb1_we_q;
        if (nb1_ce_q && nb1_we_q) begin
            nb1_mem[nb1_addr_q] <= nb1_wdata_q;
        end
        nb1_out <= (nb1_ce_q && !nb1_we_q) ? nb1_mem[nb1_addr_q] : 'x;
        if (nb1_read_q) begin
            nb1_rdata <= nb1_out;
        end
        if (load_strobe) begin
            for (int w = 0; w < 256; w++) begin
                nb1_mem[w] <= nb1_image[load_brick * 256 + w];
            end
        end
    end

    always @(posedge clk) begin
        nm_ce_q <= refine_nm_ce;
        nm_we_q <= refine_nm_we;
        nm_addr_q <= refine_nm_addr;
        nm_wdata_q <= refine_nm_wdata;
        nm_read_q <= nm_ce_q && !nm_we_q;
        if (nm_ce_q && nm_we_q) begin
            nm_mem[nm_addr_q] <= nm_wdata_q;
        end
        nm_out <= (nm_ce_q && !nm_we_q) ? nm_mem[nm_addr_q] : 'x;
        if (nm_read_q) begin
            nm_rdata <= nm_out;
        end
        if (load_strobe) begin
            for (int w = 0; w < 256; w++) begin
                nm_mem[w] <= normal_image[load_brick * 256 + w];
            end
        end
    end

    always @(posedge clk) begin
        ps_ce_q <= ps_ce;
        ps_we_q <= ps_we;
        ps_addr_q <= ps_addr;
        ps_wdata_q <= ps_wdata;
        ps_read_q <= ps_ce_q && !ps_we_q;
        if (ps_ce_q && ps_we_q) begin
            ps_mem[ps_addr_q] <= ps_wdata_q;
        end
        ps_out <= (ps_ce_q && !ps_we_q) ? ps_mem[ps_addr_q] : 'x;
        if (ps_read_q) begin
            ps_rdata <= ps_out;
        end
        if (load_strobe) begin
            for (int w = 0; w < 256; w++) begin
                ps_mem[w] <= 'x;
            end
        end
    end

    always @(posedge clk) begin
        for (int copy = 0; copy < 4; copy++) begin
            labels_ce_q[copy] <= refine_labels_ce[copy] | walk_labels_ce[copy];
            labels_we_q[copy] <= refine_labels_we[copy] | walk_labels_we[copy];
            labels_addr_q[copy] <= refine_labels_addr[copy] | walk_labels_addr[copy];
            labels_wdata_q[copy] <= refine_labels_wdata[copy] | walk_labels_wdata[copy];
            labels_read_q[copy] <= labels_ce_q[copy] && !labels_we_q[copy];
            if (labels_ce_q[copy] && labels_we_q[copy]) begin
                labels_mem[copy][labels_addr_q[copy]] <= labels_wdata_q[copy];
            end
            labels_out[copy] <= (labels_ce_q[copy] && !labels_we_q[copy]) ? labels_mem[copy][labels_addr_q[copy]] : 'x;
            if (labels_read_q[copy]) begin
                labels_rdata[copy] <= labels_out[copy];
            end
            if (load_strobe) begin
                for (int w = 0; w < 128; w++) begin
                    labels_mem[copy][w] <= label_image[load_brick * 128 + w];
                    labels_mem[copy][128 + w] <= 'x;
                end
            end
        end
    end

    // Check the request convention of both units
    always @(posedge clk) begin
        if (rst_n) begin
            if (!refine_nm_ce && (refine_nm_we || refine_nm_addr != 0 || refine_nm_wdata != 0)) begin
                $error("refinement drives the normals without ce");
            end
            if ((refine_nb0_ce && walk_nb0_ce) || (refine_nb1_ce && walk_nb1_ce) || (refine_labels_ce & walk_labels_ce) != 0) begin
                $error("refinement and walk access one macro in the same cycle");
            end
            if (!refine_nb0_ce && (refine_nb0_we || refine_nb0_addr != 0 || refine_nb0_wdata != 0)) begin
                $error("refinement drives u_neighbors0 without ce");
            end
            if (!refine_nb1_ce && (refine_nb1_we || refine_nb1_addr != 0 || refine_nb1_wdata != 0)) begin
                $error("refinement drives u_neighbors1 without ce");
            end
            if (!walk_nb0_ce && (walk_nb0_we || walk_nb0_addr != 0 || walk_nb0_wdata != 0)) begin
                $error("walk drives u_neighbors0 without ce");
            end
            if (!walk_nb1_ce && (walk_nb1_we || walk_nb1_addr != 0 || walk_nb1_wdata != 0)) begin
                $error("walk drives u_neighbors1 without ce");
            end
            if (!ps_ce && (ps_we || ps_addr != 0 || ps_wdata != 0)) begin
                $error("walk drives the point store without ce");
            end
            for (int copy = 0; copy < 4; copy++) begin
                if (!refine_labels_ce[copy] && (refine_labels_we[copy] || refine_labels_addr[copy] != 0 || refine_labels_wdata[copy] != 0)) begin
                    $error("refinement drives label copy %0d without ce", copy);
                end
                if (!walk_labels_ce[copy] && (walk_labels_we[copy] || walk_labels_addr[copy] != 0 || walk_labels_wdata[copy] != 0)) begin
                    $error("walk drives label copy %0d without ce", copy);
                end
            end
            if (refine_labels_we != 4'd0 && (refine_labels_we != 4'hF || refine_labels_ce != 4'hF
                    || refine_labels_addr[1] != refine_labels_addr[0] || refine_labels_addr[2] != refine_labels_addr[0]
                    || refine_labels_addr[3] != refine_labels_addr[0] || refine_labels_wdata[1] != refine_labels_wdata[0]
                    || refine_labels_wdata[2] != refine_labels_wdata[0] || refine_labels_wdata[3] != refine_labels_wdata[0])) begin
                $error("label write does not reach all four copies alike");
            end
            if ($isunknown({refine_nm_ce, refine_nb0_ce, refine_nb1_ce, refine_labels_ce, refine_done,
                            walk_nb0_ce, walk_nb1_ce, walk_labels_ce, ps_ce, res_valid, walk_done})) begin
                $error("unknown control output");
            end
        end
    end

    // Check the read-after-write hazards at pass boundaries and in the queue
    int           bank_writes [2];
    logic [255:0] queue_written;

    always @(posedge clk) begin
        if (!rst_n || refine_start) begin
            bank_writes[0] <= 0;
            bank_writes[1] <= 0;
        end else begin
            for (int copy = 0; copy < 4; copy++) begin
                if (refine_labels_ce[copy] && !refine_labels_we[copy] && bank_writes[refine_labels_addr[copy][7]] % 128 != 0) begin
                    $error("refinement reads bank %0d before the previous pass has written all its words",
                           refine_labels_addr[copy][7]);
                end
            end
            if (refine_labels_we[0]) begin
                bank_writes[refine_labels_addr[0][7]] <= bank_writes[refine_labels_addr[0][7]] + 1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || walk_start) begin
            queue_written <= '0;
        end else if (ps_ce && ps_we) begin
            if (queue_written[ps_addr]) begin
                $error("queue word %0d written twice", ps_addr);
            end
            queue_written[ps_addr] <= 1'b1;
        end else if (ps_ce && !queue_written[ps_addr]) begin
            $error("queue word %0d read before it is written", ps_addr);
        end
    end

    // Check the limits inside the units that the beats alone may not show
    always @(posedge clk) begin
        if (rst_n) begin
            if (u_refine.label_valid && u_refine.place == 3'd7 && u_refine.pending_valid && !u_refine.write_now) begin
                $error("a finished label word overwrites one not yet written");
            end
            if (u_walk.u_slots.issue_valid && u_walk.u_slots.used == 4'(u_walk.u_slots.DEPTH)) begin
                $error("walk slot buffer overflows");
            end
            if (u_walk.u_slots.head_take && !u_walk.u_slots.head_ready) begin
                $error("walk check stage takes a slot whose labels have not returned");
            end
            if (u_walk.u_queue.pop && !u_walk.u_queue.head_available) begin
                $error("walk pops a queue entry that is not available");
            end
            if (u_walk.u_queue.push_valid && u_walk.u_queue.tail == 10'd1023) begin
                $error("walk queue overflows");
            end
            if (u_walk.accept && u_walk.seed_pending) begin
                $error("walk marks two points in one cycle");
            end
        end
    end

    // Apply random backpressure when asked
    always @(posedge clk) begin
        if (stall_percent > 0) begin
            res_ready <= $urandom_range(99) >= stall_percent;
        end else begin
            res_ready <= 1'b1;
        end
    end

    // Compare every result beat with the case
    always @(posedge clk) begin
        if (rewind) begin
            beat_count <= rewind_to;
        end else if (rst_n && res_valid && res_ready) begin
            if (beat_count >= int'(meta[1])) begin
                $error("result beat %0d beyond the %0d expected", beat_count, meta[1]);
                mismatches <= mismatches + 1;
            end else if ({3'b000, res_last, res_data} !== expect_beats[beat_count]) begin
                if (mismatches < 10) begin
                    $display("MISMATCH beat %0d: got last %0d data %08x, expected %09x",
                             beat_count, res_last, res_data, expect_beats[beat_count]);
                end
                mismatches <= mismatches + 1;
            end
            beat_count <= beat_count + 1;
        end
    end

    // Hold rst_n low for four cycles and rewind the beat count
    task automatic reset_units(input int at, input string phase);
        $display("reset %0d cycles into the %s", at, phase);
        rst_n = 1'b0;
        rewind = 1'b1;
        repeat (4) @(negedge clk);
        rewind = 1'b0;
        rst_n = 1'b1;
    endtask

    initial begin
        int refine_cycles;
        int walk_cycles;
        int refine_total;
        int walk_total;
        int pass_count;
        int label_errors;
        int reset_refine_at;
        int reset_walk_at;
        logic restart;

        rst_n = 1'b0;
        refine_start = 1'b0;
        walk_start = 1'b0;
        load_strobe = 1'b0;
        load_brick = 0;
        final_bank = 1'b0;
        beat_count = 0;
        rewind = 1'b0;
        rewind_to = 0;
        mismatches = 0;
        errors = 0;
        refine_total = 0;
        walk_total = 0;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "no +case=FOLDER given");
        end
        if (!$value$plusargs("images=%s", image_dir)) begin
            $fatal(1, "no +images=FOLDER given");
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
        if (!$value$plusargs("reset_refine=%d", reset_refine_at)) begin
            reset_refine_at = 0;
        end
        if (!$value$plusargs("reset_walk=%d", reset_walk_at)) begin
            reset_walk_at = 0;
        end

        // Read the case and the model's memory images
        $readmemh({case_dir, "/meta.hex"}, meta);
        if ($isunknown(meta[6]) || meta[6] == 0 || meta[6] > MAX_BRICKS || meta[1] != meta[6] * 1024) begin
            $fatal(1, "%s: meta.hex gives %0d bricks and %0d beats", case_dir, meta[6], meta[1]);
        end
        bricks = int'(meta[6]);
        passes = meta[2][3:0];
        weight = meta[2][15:8];
        pass_count = (passes == 4'd0) ? 1 : int'(passes);
        $readmemh({case_dir, "/expect.hex"}, expect_beats, 0, int'(meta[1]) - 1);
        $readmemh({image_dir, "/nb0.hex"}, nb0_image, 0, bricks * 256 - 1);
        $readmemh({image_dir, "/nb1.hex"}, nb1_image, 0, bricks * 256 - 1);
        $readmemh({image_dir, "/normals.hex"}, normal_image, 0, bricks * 256 - 1);
        $readmemh({image_dir, "/labels.hex"}, label_image, 0, bricks * 128 - 1);
        $readmemh({image_dir, "/final.hex"}, final_image, 0, bricks * 128 - 1);
        $display("%s: %0d bricks, passes %0d, weight %0d, backpressure %0d%%",
                 case_dir, bricks, pass_count, weight, stall_percent);

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        for (int brick = 0; brick < bricks; brick++) begin
            restart = 1'b1;
            while (restart) begin
                restart = 1'b0;

                // Preload the brick's lists, normals and initial labels
                @(negedge clk);
                load_brick = brick;
                load_strobe = 1'b1;
                @(negedge clk);
                load_strobe = 1'b0;
                repeat (3) @(negedge clk);

                @(negedge clk);
                refine_start = 1'b1;
                @(negedge clk);
                refine_start = 1'b0;
                refine_cycles = 1;

                // Reset in mid-refinement once when asked, then run the brick again
                if (brick == 0 && reset_refine_at > 0) begin
                    repeat (reset_refine_at) @(negedge clk);
                    rewind_to = brick * 1024;
                    reset_units(reset_refine_at, "refinement");
                    reset_refine_at = 0;
                    restart = 1'b1;
                    continue;
                end

                while (refine_done !== 1'b1) begin
                    @(negedge clk);
                    refine_cycles = refine_cycles + 1;
                    if (refine_cycles > PHASE_LIMIT) begin
                        $fatal(1, "refinement: no done after %0d cycles", PHASE_LIMIT);
                    end
                end
                refine_total = refine_total + refine_cycles;
                if (bank_writes[0] + bank_writes[1] != 128 * pass_count) begin
                    $display("refinement wrote %0d label words, expected %0d", bank_writes[0] + bank_writes[1], 128 * pass_count);
                    errors = errors + 1;
                end

                // Compare the final bank of every copy with the model's labels once the last write is in
                repeat (2) @(negedge clk);
                final_bank = pass_count[0];
                label_errors = 0;
                for (int copy = 0; copy < 4; copy++) begin
                    for (int w = 0; w < 128; w++) begin
                        if (labels_mem[copy][{final_bank, 7'(w)}] !== final_image[brick * 128 + w]) begin
                            if (label_errors < 5) begin
                                $display("MISMATCH label copy %0d word %0d: got %08x, expected %08x",
                                         copy, w, labels_mem[copy][{final_bank, 7'(w)}], final_image[brick * 128 + w]);
                            end
                            label_errors = label_errors + 1;
                        end
                    end
                end
                errors = errors + label_errors;
                @(negedge clk);
                walk_start = 1'b1;
                @(negedge clk);
                walk_start = 1'b0;
                walk_cycles = 1;

                // Reset in mid-walk once when asked, drop the beats sent so far and run the brick again
                if (brick == 0 && reset_walk_at > 0) begin
                    repeat (reset_walk_at) @(negedge clk);
                    rewind_to = brick * 1024;
                    reset_units(reset_walk_at, "walk");
                    reset_walk_at = 0;
                    restart = 1'b1;
                    continue;
                end

                while (walk_done !== 1'b1) begin
                    @(negedge clk);
                    walk_cycles = walk_cycles + 1;
                    if (walk_cycles > PHASE_LIMIT) begin
                        $fatal(1, "walk: no done after %0d cycles", PHASE_LIMIT);
                    end
                end
                walk_total = walk_total + walk_cycles;
                $display("brick %0d: refinement %0d cycles (%0d passes), walk %0d cycles, %0d beats so far",
                         brick, refine_cycles, pass_count, walk_cycles, beat_count);
            end
        end

        repeat (10) @(posedge clk);
        if (beat_count != int'(meta[1])) begin
            $display("expected %0d result beats, got %0d", meta[1], beat_count);
            errors = errors + 1;
        end
        $display("FIGURE refine_cycles_per_brick %0d", refine_total / bricks);
        $display("FIGURE walk_cycles_per_brick %0d", walk_total / bricks);
        if (mismatches == 0 && errors == 0) begin
            $display("%s: %0d result beats match", case_dir, beat_count);
            $display("BENCH PASS");
        end else begin
            $fatal(1, "BENCH FAIL %s: %0d mismatching beats, %0d other errors", case_dir, mismatches, errors);
        end
        $finish;
    end

endmodule
