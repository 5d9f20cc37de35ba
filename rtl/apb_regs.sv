// APB registers

module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_active,

  // APB completer
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // No register holds write data bits 31:30
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Configuration and its copy
  output logic [3:0]  passes,
  output logic [7:0]  weight,
  output logic        point_order,
  output logic        hold,
  output logic [29:0] view,
  output logic        config_send,
  input  logic        config_idle,
  input  logic        config_taken,

  // Status copy
  input  logic        status_take,
  input  logic        status_busy,
  input  logic [31:0] status_bricks,
  input  logic [31:0] status_brick_cycles,
  input  logic        status_framing,
  input  logic        status_order,
  input  logic        status_held
);

  localparam logic [31:0] IDENTIFIER = 32'h5053_0104;

  logic        setup;
  logic        access;
  logic        ready;
  logic        prepared;
  logic        applied;
  logic        prepare;
  logic        complete;
  logic        waiting;
  logic        address_ok;
  logic [2:0]  register_index;
  logic        select_ctrl;
  logic        select_status;
  logic        select_view;
  logic        config_write;
  logic        config_apply;
  logic        status_clear;
  logic        busy;
  logic        framing_error;
  logic        order_error;
  logic        held;
  logic [31:0] bricks;
  logic [31:0] brick_cycles;
  logic [31:0] read_value;

  // Decode the access
  assign setup = psel & ~penable;
  assign access = psel & penable;
  assign complete = access & ready;
  assign prepare = setup | (access & ~prepared);
  assign waiting = access & prepared & ~ready;

  assign register_index = paddr[4:2];
  assign address_ok = (paddr[11:5] == 7'd0) & (paddr[1:0] == 2'd0) & (register_index <= 3'd5);
  assign select_ctrl = address_ok & (register_index == 3'd1);
  assign select_status = address_ok & (register_index == 3'd2);
  assign select_view = address_ok & (register_index == 3'd5);
  assign config_write = pwrite & (select_ctrl | select_view);

  // Select read data
  always_comb begin
    case (register_index)
      3'd0: read_value = IDENTIFIER;
      3'd1: read_value = {14'd0, hold, point_order, weight, 4'd0, passes};
      3'd2: read_value = {22'd0, order_error, framing_error, 6'd0, held, busy};
      3'd3: read_value = bricks;
      3'd4: read_value = brick_cycles;
      3'd5: read_value = {2'd0, view};
      default: read_value = 32'd0;
    endcase
  end

  // Prepare the registered response, usually in the setup phase
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      prepared <= 1'b0;
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      if (prepare) begin
        prepared <= 1'b1;
        ready <= ~(config_write & core_active);
        prdata <= (~pwrite & address_ok) ? read_value : 32'd0;
        pslverr <= ~address_ok;
      end else if (complete) begin
        prepared <= 1'b0;
        ready <= 1'b0;
        prdata <= 32'd0;
        pslverr <= 1'b0;
      end else if (waiting) begin
        ready <= ~core_active | (applied & config_taken);
      end
    end
  end

  // Apply a configuration write as soon as the copy channel is free, from the setup phase on
  assign config_apply = ~applied & ((complete & config_write) | (prepare & config_write & core_active & config_idle) | (waiting & (config_idle | ~core_active)));
  assign config_send = config_apply;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      applied <= 1'b0;
    end else begin
      if (complete) begin
        applied <= 1'b0;
      end else if (config_apply) begin
        applied <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      passes <= 4'd10;
      weight <= 8'h60;
      point_order <= 1'b0;
      hold <= 1'b0;
      view <= {10'd512, 10'd512, 10'd512};
    end else if (config_apply) begin
      if (select_ctrl) begin
        passes <= pwdata[3:0];
        weight <= pwdata[15:8];
        point_order <= pwdata[16];
        hold <= pwdata[17];
      end
      if (select_view) begin
        view <= pwdata[29:0];
      end
    end
  end

  // Take status copies; a new error event wins over a clear in the same cycle
  assign status_clear = complete & pwrite & select_status;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      held <= 1'b0;
      framing_error <= 1'b0;
      order_error <= 1'b0;
      bricks <= 32'd0;
      brick_cycles <= 32'd0;
    end else begin
      framing_error <= (framing_error & ~(status_clear & pwdata[8])) | (status_take & status_framing);
      order_error <= (order_error & ~(status_clear & pwdata[9])) | (status_take & status_order);
      if (status_take) begin
        busy <= status_busy;
        held <= status_held;
        bricks <= status_bricks;
        brick_cycles <= status_brick_cycles;
      end
    end
  end

  // Hold pready low from the assertion of reset
  assign pready = ready & rst_n;

endmodule
