// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 100000;
  localparam real PERIOD_NS = 10.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axis_tready;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  logic        polarity [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          longest;
  int          broken;
  int          seed;
  string       chain_file;

  wadmal_pse dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .apb_paddr(12'h0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift period
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    pclk = ~pclk;
  end

  initial begin
    // Read each chain's length and polarity: one word a chain, length * 2 + polarity
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int i = 0; i < CHAINS; i++) begin
      chain_words[i] = 'x;
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_words[i]) || chain_words[i][31:1] == 0 || chain_words[i][31:1] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %s", i, chain_file);
        $finish;
      end
      length[i] = int'(chain_words[i][31:1]);
      polarity[i] = chain_words[i][0];
      longest = length[i] > longest ? length[i] : longest;
    end

    // Draw a pattern for each chain
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[i][bit_index] = 1'($urandom);
      end
      mismatches[i] = 0;
      first_mismatch[i] = -1;
    end
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d pattern bits, seed %0d",
             CHAINS, longest, PATTERN_BITS, seed);

    // Shift: drive a bit at each falling edge, and check the bit that entered length cycles ago
    // A bit driven before rising edge c+1 reaches the chain's last flop at edge c+length.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle - length[i] < PATTERN_BITS) begin
          if (scan_out[i] !== (pattern[i][cycle - length[i]] ^ polarity[i])) begin
            if (first_mismatch[i] < 0) begin
              first_mismatch[i] = cycle - length[i];
            end
            mismatches[i]++;
          end
        end
        scan_in[i] = cycle < PATTERN_BITS ? pattern[i][cycle] : 1'b0;
      end
      if (cycle % 200 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, longest + PATTERN_BITS);
      end
    end

    // Report each chain
    broken = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift_tb: chain %0d, %0d flops, polarity %0d, %0d bits checked, %0d mismatches%s",
               i, length[i], polarity[i], PATTERN_BITS, mismatches[i],
               mismatches[i] > 0 ? $sformatf(", first at bit %0d", first_mismatch[i]) : "");
      if (mismatches[i] > 0) begin
        broken++;
      end
    end
    if (broken == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", broken, CHAINS);
    end
    $finish;
  end

endmodule
