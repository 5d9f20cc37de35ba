// Neighbor list writer

module list_writer #(
  parameter int QUERIES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  input  logic [QUERIES-1:0] result_valid,
  input  logic [18:0]  result_entry [QUERIES][12],
  input  logic [3:0]   result_count [QUERIES],
  input  logic [9:0]   result_index [QUERIES],
  input  logic [29:0]  result_coord [QUERIES],

  input  logic [1:0]   reserve_count,
  output logic         list_room,

  output logic         list_valid,
  input  logic         list_ready,
  output logic         list_last,
  output logic         list_empty,
  output logic [8:0]   list_offset,
  output logic [9:0]   list_point,
  output logic [29:0]  list_coord,
  output logic         done,

  output logic         nb0_ce,
  output logic         nb0_we,
  output logic [7:0]   nb0_addr,
  output logic [255:0] nb0_wdata,
  output logic         nb1_ce,
  output logic         nb1_we,
  output logic [7:0]   nb1_addr,
  output logic [255:0] nb1_wdata
);

  localparam int SLOTS = QUERIES + 1;

  // Finished lists waiting for the normal pipeline, streamed from slot 0
  logic [SLOTS-1:0] slot_valid;
  logic [9:0]   slot_index [SLOTS];
  logic [29:0]  slot_coord [SLOTS];
  logic [3:0]   slot_count [SLOTS];
  logic [8:0]   slot_offset [SLOTS][12];

  logic [3:0]   beat;
  logic [2:0]   reserved;

  // Neighbor word halves, written the cycle after the odd point's list arrives
  logic [123:0] even_half;
  logic [123:0] word_low;
  logic [123:0] word_high;
  logic         word_write;
  logic [8:0]   word_addr;

  logic         pop;
  logic [1:0]   occupied;
  logic [1:0]   base;
  logic [123:0] result_half [QUERIES];
  logic         store_even [QUERIES];
  logic         write_odd [QUERIES];
  logic         any_odd;
  logic [123:0] low_mask;
  logic [123:0] high_mask;

  assign list_room = 3'(reserved) + 3'(QUERIES) <= 3'(SLOTS);

  // Stream the head list, one beat per neighbor or one empty beat
  assign list_valid = slot_valid[0];
  assign list_empty = slot_count[0] == 4'd0;
  assign list_last = list_empty || (beat == slot_count[0] - 4'd1);
  assign list_point = slot_index[0];
  assign list_coord = slot_coord[0];
  assign pop = list_valid && list_ready && list_last;

  // Pick the offset of the beat by decoding its number, so no read passes the twelfth entry
  always_comb begin
    list_offset = 9'd0;
    for (int entry = 0; entry < 12; entry++) begin
      if (!list_empty && beat == 4'(entry)) begin
        list_offset = slot_offset[0][entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || pop) begin
      beat <= '0;
    end else if (list_valid && list_ready) begin
      beat <= beat + 4'd1;
    end
  end

  always_comb begin
    occupied = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i]) begin
        occupied = occupied + 2'd1;
      end
    end
    base = occupied - 2'(pop);
  end

  // Shift on a pop and append finished lists behind the waiting ones
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (pop) begin
          slot_valid[i] <= (i + 1 < SLOTS) ? slot_valid[(i + 1) % SLOTS] : 1'b0;
        end
        for (int q = 0; q < QUERIES; q++) begin
          if (result_valid[q] && (base + 2'(q) == 2'(i))) begin
            slot_valid[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (pop && (i + 1 < SLOTS)) begin
        slot_index[i] <= slot_index[(i + 1) % SLOTS];
        slot_coord[i] <= slot_coord[(i + 1) % SLOTS];
        slot_count[i] <= slot_count[(i + 1) % SLOTS];
        slot_offset[i] <= slot_offset[(i + 1) % SLOTS];
      end
      for (int q = 0; q < QUERIES; q++) begin
        if (result_valid[q] && (base + 2'(q) == 2'(i))) begin
          slot_index[i] <= result_index[q];
          slot_coord[i] <= result_coord[q];
          slot_count[i] <= result_count[q];
          for (int j = 0; j < 12; j++) begin
            slot_offset[i][j] <= result_entry[q][j][8:0];
          end
        end
      end
    end
  end

  // Count lists from the reservation of their last fetch until they leave
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(reserve_count) - 3'(pop);
    end
  end

  // Neighbor words: an even point's half waits for its odd partner. Eight lanes can
  // finish an odd point and the next even one together, so the word takes the old
  // even half while the new one is stored.
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      result_half[q] = {result_count[q], 120'd0};
      for (int j = 0; j < 12; j++) begin
        result_half[q][10*j +: 10] = result_entry[q][j][18:9];
      end
      store_even[q] = result_valid[q] && !result_index[q][0];
      write_odd[q] = result_valid[q] && result_index[q][0];
    end
    any_odd = 1'b0;
    for (int q = 0; q < QUERIES; q++) begin
      any_odd = any_odd || write_odd[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUERIES; q++) begin
      if (store_even[q]) begin
        even_half <= result_half[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUERIES; q++) begin
      if (write_odd[q]) begin
        word_high <= result_half[q];
        word_addr <= result_index[q][9:1];
      end
    end
  end

  // With one query a group, the even half stays still until the word is written
  if (QUERIES == 1) begin : g_single
    assign word_low = even_half;
  end else begin : g_pair
    always_ff @(posedge clk) begin
      if (write_odd[0]) begin
        word_low <= even_half;
      end else if (write_odd[1]) begin
        word_low <= store_even[0] ? result_half[0] : even_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_write <= 1'b0;
    end else begin
      word_write <= any_odd;
    end
  end

  // Write indices past the count as zero
  always_comb begin
    low_mask = {4'b1111, 120'd0};
    high_mask = {4'b1111, 120'd0};
    for (int j = 0; j < 12; j++) begin
      if (4'(j) < word_low[123:120]) begin
        low_mask[10*j +: 10] = '1;
      end
      if (4'(j) < word_high[123:120]) begin
        high_mask[10*j +: 10] = '1;
      end
    end
  end

  assign nb0_ce = word_write && !word_addr[8];
  assign nb0_we = nb0_ce;
  assign nb0_addr = word_addr[7:0] & {8{nb0_ce}};
  assign nb0_wdata = {4'd0, word_high & high_mask, 4'd0, word_low & low_mask} & {256{nb0_ce}};
  assign nb1_ce = word_write && word_addr[8];
  assign nb1_we = nb1_ce;
  assign nb1_addr = word_addr[7:0] & {8{nb1_ce}};
  assign nb1_wdata = {4'd0, word_high & high_mask, 4'd0, word_low & low_mask} & {256{nb1_ce}};

  // Finish after the last point leaves
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else begin
      done <= pop && (slot_index[0] == 10'd1023);
    end
  end

endmodule
