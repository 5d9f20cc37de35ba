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

  // Request and response of one transfer; the testbench sets request and waits for it to fall.
  // start_now drives the setup phase at once instead of after the next edge.
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        request_now = 1'b0;
  logic [31:0] response_data = '0;
  logic        response_error = 1'b0;
  int          response_waits = 0;
  logic        response_aborted = 1'b0;

  assign apb_paddr = paddr;
  assign apb_psel = psel;
  assign apb_penable = penable;
  assign apb_pwrite = pwrite;
  assign apb_pwdata = pwdata;
  assign errors = error_count;

  initial begin
    forever begin
      wait (request);
      response_data = '0;
      response_error = 1'b0;
      response_waits = 0;
      response_aborted = 1'b0;

      // Setup phase, back to back when the previous transfer ended in this time step
      if (!request_now && $realtime != released_at) begin
        @(posedge pclk);
        #(DRIVE_NS);
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : $urandom;

      // Access phase
      @(posedge pclk);
      if (!presetn) begin
        response_aborted = 1'b1;
      end else begin
        #(DRIVE_NS);
        penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            response_aborted = 1'b1;
            break;
          end
          if (apb_pready) begin
            completed_at = $realtime;
            response_data = apb_prdata;
            response_error = apb_pslverr;
            break;
          end
          response_waits++;
          if (response_waits >= WAIT_LIMIT) begin
            error_count++;
            $display("BENCH FAIL [%0.1f ns] apb: no pready within %0d cycles, access to offset 0x%03h",
                     $realtime, WAIT_LIMIT, request_address);
            response_aborted = 1'b1;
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
      request = 1'b0;
    end
  end

endmodule
