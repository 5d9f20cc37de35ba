// Configuration copy from pclk to clk

module config_sync (
  // pclk half
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_remote_rst_n,
  input  logic        send,
  input  logic [3:0]  source_passes,
  input  logic [7:0]  source_weight,
  input  logic        source_point_order,
  input  logic        source_hold,
  input  logic [29:0] source_view,
  output logic        channel_idle,
  output logic        taken,

  // clk half, on the free-running clock
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        clk_remote_rst_n,
  output logic [3:0]  copy_passes,
  output logic [7:0]  copy_weight,
  output logic        copy_point_order,
  output logic        copy_hold,
  output logic [29:0] copy_view,
  output logic        pending,
  output logic        usable,
  output logic        busy
);

  logic pclk_clear_n;
  logic request;
  logic resend;
  logic launch;
  logic acknowledge_seen;
  logic clk_clear_n;
  logic request_seen;
  logic acknowledge;
  logic take;
  logic valid;

  // Request side
  assign pclk_clear_n = pclk_rst_n & pclk_remote_rst_n;

  synchronizer u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_clear_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign channel_idle = ~request & ~acknowledge_seen;
  assign launch = (resend | send) & channel_idle;
  assign taken = request & acknowledge_seen;

  // Send once after either reset and after every write
  always_ff @(posedge pclk) begin
    if (!pclk_clear_n) begin
      request <= 1'b0;
      resend <= 1'b1;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (taken) begin
        request <= 1'b0;
      end
      resend <= (resend | send) & ~launch;
    end
  end

  // Acknowledge side
  assign clk_clear_n = clk_rst_n & clk_remote_rst_n;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (clk_clear_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!clk_clear_n) begin
      acknowledge <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
        valid <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Take the copy, held stable by the request
  always_ff @(posedge clk) begin
    if (take) begin
      copy_passes <= source_passes;
      copy_weight <= source_weight;
      copy_point_order <= source_point_order;
      copy_hold <= source_hold;
      copy_view <= source_view;
    end
  end

  assign pending = take;
  assign usable = valid & clk_remote_rst_n;
  assign busy = request_seen | acknowledge;

endmodule
