// Status copy from clk to pclk

module status_sync (
  // clk half, on the free-running clock
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_remote_rst_n,
  input  logic        busy,
  input  logic [31:0] bricks,
  input  logic [31:0] brick_cycles,
  input  logic        status_event,
  input  logic        framing_event,
  input  logic        order_event,
  input  logic        held,
  output logic        pending,

  // pclk half
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_remote_rst_n,
  output logic        take,
  output logic        copy_busy,
  output logic [31:0] copy_bricks,
  output logic [31:0] copy_brick_cycles,
  output logic        copy_framing,
  output logic        copy_order,
  output logic        copy_held
);

  logic clk_clear_n;
  logic request;
  logic dirty;
  logic framing_pending;
  logic order_pending;
  logic acknowledge_seen;
  logic channel_idle;
  logic launch;
  logic pclk_clear_n;
  logic request_seen;
  logic acknowledge;
  logic held_change;

  // Request side
  assign clk_clear_n = clk_rst_n & clk_remote_rst_n;

  synchronizer u_acknowledge_sync (
    .clk   (clk),
    .rst_n (clk_clear_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign channel_idle = ~request & ~acknowledge_seen;
  // HELD is sent on every change of its live value as well as on the events
  assign held_change = held ^ copy_held;
  assign launch = (dirty | held_change) & channel_idle;

  // Send once after either reset and after every change
  always_ff @(posedge clk) begin
    if (!clk_clear_n) begin
      request <= 1'b0;
      dirty <= 1'b1;
      framing_pending <= 1'b0;
      order_pending <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
      dirty <= (dirty & ~launch) | status_event | framing_event | order_event;
      framing_pending <= (framing_pending | framing_event) & ~launch;
      order_pending <= (order_pending | order_event) & ~launch;
    end
  end

  // Hold the snapshot stable while the request is up
  always_ff @(posedge clk) begin
    if (launch) begin
      copy_busy <= busy;
      copy_bricks <= bricks;
      copy_brick_cycles <= brick_cycles;
      copy_framing <= framing_pending | framing_event;
      copy_order <= order_pending | order_event;
      copy_held <= held;
    end
  end

  assign pending = dirty | ~channel_idle;

  // Acknowledge side
  assign pclk_clear_n = pclk_rst_n & pclk_remote_rst_n;

  synchronizer u_request_sync (
    .clk   (pclk),
    .rst_n (pclk_clear_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen & ~acknowledge;

  always_ff @(posedge pclk) begin
    if (!pclk_clear_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
