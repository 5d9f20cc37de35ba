// Workload run cut at the end of a power window
`timescale 1ns/1ps

module power_window_tb;

  real stop_ns;

  wadmal_pse_tb bench ();

  // End the run at +stop_ns; without it the bench runs to its own end
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power window: run stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
