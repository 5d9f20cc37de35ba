// APB requester for the testbench
`timescale 1ns/1ps

module pse_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          errors
);

  localparam real DRIVE_NS = 1.0;
  localparam int WAIT_LIMIT = 100;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  int          error_count = 0;
  realtime     released_at = -1.0;
  realtime     completed_at = -1.0;

  assign apb_paddr = paddr;
  assign apb_psel = psel;
  assign apb_penable = penable;
  assign apb_pwrite = pwrite;
  assign apb_pwdata = pwdata;
  assign errors = error_count;

  // One transfer; start_now drives the setup phase at once instead of after the next edge
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                        input logic start_now, output logic [31:0] read_data, output logic slave_error,
                        output int waits, output logic aborted);
    read_data = '0;
    slave_error = 1'b0;
    waits = 0;
    aborted = 1'b0;

    // Setup phase, back to back when the previous transfer ended in this time step
    if (!start_now && $realtime != released_at) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : $urandom;

    // Access phase
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #(DRIVE_NS);
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          completed_at = $realtime;
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          break;
        end
        waits++;
        if (waits >= WAIT_LIMIT) begin
          error_count++;
          $display("BENCH FAIL [%0.1f ns] apb: no pready within %0d cycles, %s of offset 0x%03h",
                   $realtime, WAIT_LIMIT, write ? "write" : "read", address);
          aborted = 1'b1;
          break;
        end
      end
    end

    // Idle bus with noise on the address and data
    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = $urandom;
    paddr = $urandom;
    pwdata = $urandom;
    released_at = $realtime;
  endtask

endmodule
