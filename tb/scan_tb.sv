// =============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// =============================================================================

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS    = 8;
  localparam int MARGIN    = 256;
  localparam int MAX_CYCLE = 4096;
  localparam real HALF     = 20.0;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         scan_clock = 1'b0;
  logic         scan_en    = 1'b1;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;
  logic         s_ready;
  logic         m_valid;
  logic         m_last;
  logic [127:0] m_data;
  logic         st_busy;
  logic         st_error;

  dpm dut (
    .clk_in     (scan_clock),
    .rst_in_n   (1'b1),
    .s_valid    (1'b0),
    .s_last     (1'b0),
    .s_data     (64'd0),
    .s_ready    (s_ready),
    .clk_core   (scan_clock),
    .rst_core_n (1'b1),
    .m_valid    (m_valid),
    .m_last     (m_last),
    .m_data     (m_data),
    .m_ready    (1'b1),
    .st_busy    (st_busy),
    .st_error   (st_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF) scan_clock = ~scan_clock;

  // ===========================================================================
  // Chain lengths and patterns
  // ===========================================================================
  int   length [CHAINS];
  int   cycles;
  logic pattern [CHAINS][MAX_CYCLE];

  initial begin
    int longest;
    int errors;
    int checked [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLE) begin
      $error("SCAN FAIL chain of %0d flops exceeds the pattern store", longest);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1, 0);

    // Shift
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      checked[chain] = 0;

    // Output is read and the next bit driven at each falling edge, away from
    // the rising edge on which every chain moves.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= 20)
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], pattern[chain][cycle - length[chain]]);
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    else begin
      $display("SCAN FAIL %0d mismatches", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
