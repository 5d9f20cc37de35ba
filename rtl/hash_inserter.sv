// Hash grid inserter

module hash_inserter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear_start,
  output logic         clear_busy,

  input  logic [1:0]   push_count,
  input  logic [38:0]  push_first,
  input  logic [38:0]  push_second,
  output logic         room_for_beat,
  output logic         room_for_run,
  output logic         idle,
  output logic [7:0]   max_displacement,

  output logic         hg_ce,
  output logic         hg_we,
  output logic [7:0]   hg_addr,
  output logic [127:0] hg_wdata,
  input  logic [127:0] hg_rdata
);

  // Run queue (bucket 38:31, tag 30:13, start 12:3, count-1 2:0)
  logic [38:0] queue [8];
  logic [3:0]  write_ptr;
  logic [3:0]  head_ptr;
  logic [3:0]  issue_ptr;
  logic [3:0]  used;
  logic [7:0]  head_displacement;
  logic [7:0]  displacement_max;

  // Read tracking, stage n valid n cycles after the issue and data back at stage 4.
  // The bucket rides along so that the returning read needs no queue lookup.
  logic [4:1]  read_stage;
  logic [7:0]  read_bucket [4:1];

  // Slots written in the last three cycles, not yet visible to a returning read
  logic [2:0]  recent_valid;
  logic [7:0]  recent_bucket [3];
  logic [1:0]  recent_slot [3];
  logic [30:0] recent_value [3];

  // Request register
  logic        request_ce;
  logic        request_we;
  logic        request_data;
  logic [7:0]  request_addr;
  logic [127:0] request_wdata;

  // Clear sequence
  logic        clearing;
  logic [7:0]  clear_addr;

  logic [7:0]  head_bucket;
  logic [30:0] head_value;
  logic        returning;
  logic        issue;
  logic [31:0] merged_slot [4];
  logic [3:0]  slot_free;
  logic        any_free;
  logic [1:0]  free_slot;
  logic        commit;
  logic        probe;
  logic [127:0] insert_word;
  logic [3:0]  next_write_ptr;

  assign used = write_ptr - head_ptr;
  assign room_for_beat = used <= 4'd4;
  assign room_for_run = used <= 4'd7;
  assign idle = (used == 4'd0) && !clearing;
  assign max_displacement = displacement_max;
  assign clear_busy = clearing;

  assign head_bucket = read_bucket[4];
  assign head_value = queue[head_ptr[2:0]][30:0];
  assign returning = read_stage[4];

  // Issue a read when the request register is not needed by a returning read
  assign issue = !clearing && !returning && (issue_ptr != write_ptr);

  // Merge the returned bucket with the writes it has not seen, oldest first
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      merged_slot[s] = hg_rdata[32*s +: 32];
      for (int r = 2; r >= 0; r--) begin
        if (recent_valid[r] && (recent_bucket[r] == head_bucket) && (recent_slot[r] == 2'(s))) begin
          merged_slot[s] = {1'b1, recent_value[r]};
        end
      end
      slot_free[s] = !merged_slot[s][31];
    end
  end

  // Pick the lowest free slot
  always_comb begin
    any_free = |slot_free;
    free_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  assign commit = returning && any_free;
  assign probe = returning && !any_free;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      insert_word[32*s +: 32] = merged_slot[s];
      if (free_slot == 2'(s)) begin
        insert_word[32*s +: 32] = {1'b1, head_value};
      end
    end
  end

  assign next_write_ptr = write_ptr + {2'b00, push_count};

  // Queue pointers, displacement and read tracking
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      write_ptr <= '0;
      head_ptr <= '0;
      issue_ptr <= '0;
      head_displacement <= '0;
      displacement_max <= '0;
      read_stage <= '0;
      recent_valid <= '0;
    end else begin
      write_ptr <= next_write_ptr;
      read_stage[1] <= issue && !probe;
      read_stage[2] <= read_stage[1] && !probe;
      read_stage[3] <= read_stage[2] && !probe;
      read_stage[4] <= read_stage[3] && !probe;
      recent_valid <= {recent_valid[1:0], commit};
      if (commit) begin
        head_ptr <= head_ptr + 4'd1;
        head_displacement <= '0;
        if (head_displacement > displacement_max) begin
          displacement_max <= head_displacement;
        end
      end
      // Restart the reads behind a full bucket so that runs stay in order
      if (probe) begin
        head_displacement <= head_displacement + 8'd1;
        issue_ptr <= head_ptr;
      end else if (issue) begin
        issue_ptr <= issue_ptr + 4'd1;
      end
    end
  end

  // Queue contents
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if ((push_count != 2'd0) && (write_ptr[2:0] == 3'(i))) begin
        queue[i] <= push_first;
      end else if ((push_count == 2'd2) && (3'(write_ptr[2:0] + 3'd1) == 3'(i))) begin
        queue[i] <= push_second;
      end else if (probe && (head_ptr[2:0] == 3'(i))) begin
        queue[i][38:31] <= queue[i][38:31] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 2; s <= 4; s++) begin
      if (read_stage[s-1]) begin
        read_bucket[s] <= read_bucket[s-1];
      end
    end
    if (issue) begin
      read_bucket[1] <= queue[issue_ptr[2:0]][38:31];
    end
  end

  // Recent writes for forwarding
  always_ff @(posedge clk) begin
    recent_bucket[2] <= recent_bucket[1];
    recent_slot[2] <= recent_slot[1];
    recent_value[2] <= recent_value[1];
    recent_bucket[1] <= recent_bucket[0];
    recent_slot[1] <= recent_slot[0];
    recent_value[1] <= recent_value[0];
    if (commit) begin
      recent_bucket[0] <= head_bucket;
      recent_slot[0] <= free_slot;
      recent_value[0] <= head_value;
    end
  end

  // Clear sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // Load the request register with clear writes, then bucket writes, then reads
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      request_ce <= 1'b0;
      request_we <= 1'b0;
      request_data <= 1'b0;
    end else begin
      request_ce <= clearing || commit || issue;
      request_we <= clearing || commit;
      request_data <= !clearing && commit;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      request_addr <= clear_addr;
    end else if (commit) begin
      request_addr <= head_bucket;
    end else if (issue) begin
      request_addr <= queue[issue_ptr[2:0]][38:31];
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      request_wdata <= insert_word;
    end
  end

  // Drive zeros when idle so that the requests of all units can be ORed
  assign hg_ce = request_ce;
  assign hg_we = request_we;
  assign hg_addr = request_addr & {8{request_ce}};
  assign hg_wdata = request_wdata & {128{request_data}};

endmodule
