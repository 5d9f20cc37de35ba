// Engine sequencer and wake logic

module engine_control (
  input  logic        clk,
  input  logic        clk_root,
  input  logic        rst_n,
  input  logic        scan_en,

  // Wake sources
  input  logic        input_active,
  input  logic        result_waiting,
  input  logic        config_busy,
  input  logic        status_pending,

  // Port events
  input  logic        first_beat_accepted,
  input  logic        last_result_accepted,

  // Configuration copy
  input  logic [3:0]  config_passes,
  input  logic [7:0]  config_weight,
  input  logic        config_point_order,
  input  logic [29:0] config_view,

  // Units
  output logic        clear_start,
  input  logic        clear_busy,
  input  logic        brick_loaded,
  input  logic        framing_error_event,
  input  logic        order_error_event,
  output logic        search_start,
  input  logic        search_done,
  input  logic        normal_idle,
  output logic        refine_start,
  input  logic        refine_done,
  output logic        walk_start,
  input  logic        walk_done,
  output logic        final_bank,
  output logic [3:0]  passes,
  output logic [7:0]  weight,
  output logic        point_order,
  output logic [29:0] view,

  // Input control
  output logic        accept_first,
  output logic        hold_input,

  // Status
  output logic        busy,
  output logic [31:0] bricks,
  output logic [31:0] brick_cycles,
  output logic        status_event,

  // Clock gate enables
  output logic        root_enable,
  output logic        loader_enable,
  output logic        search_enable,
  output logic        normal_enable,
  output logic        refine_enable,
  output logic        walk_enable
);

  typedef enum logic [2:0] {
    PHASE_CLEAR,
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_DROP,
    PHASE_SEARCH,
    PHASE_REFINE,
    PHASE_WALK
  } phase_t;

  phase_t      phase;
  logic        clear_wait;
  logic        clear_seen;
  logic        clear_done;
  logic        error_event;
  logic        search_finished;
  logic        refine_finished;
  logic        walk_finished;
  logic        results_finished;
  logic        brick_complete;
  logic        count_enable;
  logic        brick_start;
  logic [31:0] cycle_count;
  logic        engine_active;
  logic        wake;
  logic        phase_event;
  logic        sequence_event;
  logic        clk_sequence;
  logic        clk_config;
  logic        clk_brick_cycles;

  // Follow a hash grid clear of the loader until clear_busy has risen and fallen
  assign clear_done = clear_wait & clear_seen & ~clear_busy;
  assign error_event = framing_error_event | order_error_event;
  assign brick_complete = (phase == PHASE_WALK) & walk_finished & results_finished;

  // Find the edges on which a register of the sequencer changes: a pulse that ends, a step of
  // clear_seen (which also covers clear_done), or an event of the current phase
  always_comb begin
    case (phase)
      PHASE_IDLE: phase_event = first_beat_accepted;
      PHASE_LOAD: phase_event = error_event | brick_loaded;
      PHASE_SEARCH: phase_event = search_done | (search_finished & normal_idle);
      PHASE_REFINE: phase_event = refine_done | (refine_finished & ~clear_wait);
      PHASE_WALK: phase_event = walk_done | last_result_accepted | brick_complete;
      PHASE_CLEAR, PHASE_DROP: phase_event = 1'b0;
      default: phase_event = 1'b1;
    endcase
    sequence_event = ~rst_n | phase_event | (clear_busy ^ clear_seen) | clear_start | search_start | refine_start
                     | walk_start | status_event;
  end

  // Clock the sequencer only on those edges, so that the root clock drives no register directly
  clock_gate u_sequence_gate (
    .clk     (clk_root),
    .enable  (sequence_event),
    .scan_en (scan_en),
    .gclk    (clk_sequence)
  );

  // Step through the phases of a brick
  always_ff @(posedge clk_sequence) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      clear_start <= 1'b1;
      clear_wait <= 1'b1;
      clear_seen <= 1'b0;
      search_start <= 1'b0;
      refine_start <= 1'b0;
      walk_start <= 1'b0;
      search_finished <= 1'b0;
      refine_finished <= 1'b0;
      walk_finished <= 1'b0;
      results_finished <= 1'b0;
      busy <= 1'b0;
      status_event <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      search_start <= 1'b0;
      refine_start <= 1'b0;
      walk_start <= 1'b0;
      status_event <= 1'b0;

      if (clear_busy) begin
        clear_seen <= 1'b1;
      end
      if (clear_done) begin
        clear_wait <= 1'b0;
        clear_seen <= 1'b0;
      end

      case (phase)
        PHASE_CLEAR: begin
          if (clear_done) begin
            phase <= PHASE_IDLE;
          end
        end

        PHASE_IDLE: begin
          if (first_beat_accepted) begin
            phase <= PHASE_LOAD;
            busy <= 1'b1;
            status_event <= 1'b1;
          end
        end

        PHASE_LOAD: begin
          if (error_event) begin
            phase <= PHASE_DROP;
            busy <= 1'b0;
            status_event <= 1'b1;
            clear_wait <= 1'b1;
            clear_seen <= 1'b0;
          end else if (brick_loaded) begin
            phase <= PHASE_SEARCH;
            search_start <= 1'b1;
          end
        end

        PHASE_DROP: begin
          if (clear_done) begin
            phase <= PHASE_IDLE;
          end
        end

        PHASE_SEARCH: begin
          if (search_done) begin
            search_finished <= 1'b1;
          end
          if (search_finished && normal_idle) begin
            phase <= PHASE_REFINE;
            search_finished <= 1'b0;
            refine_start <= 1'b1;
            clear_start <= 1'b1;
            clear_wait <= 1'b1;
            clear_seen <= 1'b0;
          end
        end

        PHASE_REFINE: begin
          if (refine_done) begin
            refine_finished <= 1'b1;
          end
          if (refine_finished && !clear_wait) begin
            phase <= PHASE_WALK;
            refine_finished <= 1'b0;
            walk_start <= 1'b1;
          end
        end

        PHASE_WALK: begin
          if (walk_done) begin
            walk_finished <= 1'b1;
          end
          if (last_result_accepted) begin
            results_finished <= 1'b1;
          end
          if (brick_complete) begin
            phase <= PHASE_IDLE;
            walk_finished <= 1'b0;
            results_finished <= 1'b0;
            busy <= 1'b0;
            status_event <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_CLEAR;
        end
      endcase
    end
  end

  // Latch the working configuration with the first beat
  clock_gate u_config_gate (
    .clk     (clk_root),
    .enable  (~rst_n | brick_start),
    .scan_en (scan_en),
    .gclk    (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!rst_n) begin
      passes <= 4'd10;
      weight <= 8'h60;
      point_order <= 1'b0;
      view <= {10'd512, 10'd512, 10'd512};
    end else if (brick_start) begin
      passes <= config_passes;
      weight <= config_weight;
      point_order <= config_point_order;
      view <= config_view;
    end
  end

  // Pass 0 runs once; an odd count of passes leaves the labels in bank B
  assign final_bank = (passes == 4'd0) | passes[0];

  // Count cycles from the first beat to the last result beat
  assign count_enable = busy & ~results_finished & ~last_result_accepted;
  assign brick_start = (phase == PHASE_IDLE) & first_beat_accepted;

  split_counter u_cycle_counter (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (brick_start),
    .increment (count_enable),
    .count     (cycle_count)
  );

  split_counter u_brick_counter (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (1'b0),
    .increment (brick_complete),
    .count     (bricks)
  );

  // Take the cycle count of each finished brick
  clock_gate u_brick_cycles_gate (
    .clk     (clk_root),
    .enable  (~rst_n | brick_complete),
    .scan_en (scan_en),
    .gclk    (clk_brick_cycles)
  );

  always_ff @(posedge clk_brick_cycles) begin
    if (!rst_n) begin
      brick_cycles <= 32'd0;
    end else if (brick_complete) begin
      brick_cycles <= cycle_count;
    end
  end

  // Open the input to a new brick only when idle and the grid is clean. Beats of a
  // dropped brick stop only while the loader clears, because it may discard them first.
  assign accept_first = (phase == PHASE_IDLE) & ~clear_wait & ~clear_busy;
  assign hold_input = clear_busy;

  // Wake the root clock on the free-running clock
  assign engine_active = (phase != PHASE_IDLE) | clear_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b1;
    end else begin
      wake <= input_active | result_waiting | config_busy | status_pending | clear_busy | engine_active;
    end
  end

  // Hold every gate open while the reset is asserted
  assign root_enable = wake | ~rst_n;
  assign loader_enable = ~rst_n | clear_wait | clear_start | (phase == PHASE_IDLE) | (phase == PHASE_LOAD);
  assign search_enable = ~rst_n | ((phase == PHASE_SEARCH) & ~search_finished);
  assign normal_enable = ~rst_n | (phase == PHASE_SEARCH);
  assign refine_enable = ~rst_n | ((phase == PHASE_REFINE) & ~refine_finished);
  assign walk_enable = ~rst_n | ((phase == PHASE_WALK) & ~walk_finished);

endmodule
