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

  // Finished lists waiting for the normal pipeline; slot 0 is streamed
  logic [SLOTS-1:0] slot_valid;
  logic [9:0]   slot_index [SLOTS];
  logic [29:0]  slot_coord [SLOTS];
  logic [3:0]   slot_count [SLOTS];
  logic [9:0]   slot_neighbor [SLOTS][12];
  logic [8:0]   slot_offset [SLOTS][12];

  logic [3:0]   beat;
  logic         head_written;
  logic [2:0]   reserved;
  logic [123:0] even_half;

  logic         pop;
  logic [1:0]   occupied;
  logic [1:0]   base;
  logic [123:0] head_half;
  logic         neighbor_write;

  assign list_room = 3'(reserved) + 3'(QUERIES) <= 3'(SLOTS);

  // Stream the head list, one beat per neighbor or one empty beat
  assign list_valid = slot_valid[0];
  assign list_empty = slot_count[0] == 4'd0;
  assign list_last = list_empty || (beat == slot_count[0] - 4'd1);
  assign list_offset = list_empty ? 9'd0 : slot_offset[0][beat];
  assign list_point = slot_index[0];
  assign list_coord = slot_coord[0];
  assign pop = list_valid && list_ready && list_last;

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
        slot_neighbor[i] <= slot_neighbor[(i + 1) % SLOTS];
        slot_offset[i] <= slot_offset[(i + 1) % SLOTS];
      end
      for (int q = 0; q < QUERIES; q++) begin
        if (result_valid[q] && (base + 2'(q) == 2'(i))) begin
          slot_index[i] <= result_index[q];
          slot_coord[i] <= result_coord[q];
          slot_count[i] <= result_count[q];
          for (int j = 0; j < 12; j++) begin
            slot_neighbor[i][j] <= result_entry[q][j][18:9];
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

  // Neighbor words: an even point waits for its odd partner
  always_comb begin
    head_half = {slot_count[0], 120'd0};
    for (int j = 0; j < 12; j++) begin
      if (4'(j) < slot_count[0]) begin
        head_half[10*j +: 10] = slot_neighbor[0][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || pop) begin
      head_written <= 1'b0;
    end else if (slot_valid[0]) begin
      head_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[0] && !head_written && !slot_index[0][0]) begin
      even_half <= head_half;
    end
  end

  assign neighbor_write = slot_valid[0] && !head_written && slot_index[0][0];

  assign nb0_ce = neighbor_write && !slot_index[0][9];
  assign nb0_we = nb0_ce;
  assign nb0_addr = slot_index[0][8:1] & {8{nb0_ce}};
  assign nb0_wdata = {4'd0, head_half, 4'd0, even_half} & {256{nb0_ce}};
  assign nb1_ce = neighbor_write && slot_index[0][9];
  assign nb1_we = nb1_ce;
  assign nb1_addr = slot_index[0][8:1] & {8{nb1_ce}};
  assign nb1_wdata = {4'd0, head_half, 4'd0, even_half} & {256{nb1_ce}};

  // Finish after the last point leaves
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else begin
      done <= pop && (slot_index[0] == 10'd1023);
    end
  end

endmodule
