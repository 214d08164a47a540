// =============================================================================
// xprop_tb.sv : unknown control outputs after reset, four-state
// =============================================================================

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  RESET_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  DWELL_TIMEOUT = 20000;
  localparam int  STALL_LIMIT   = 1000;
  localparam int  GATES         = 4;
  localparam int  PULSES        = 8;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         clk_in     = 1'b0;
  logic         clk_core   = 1'b0;
  logic         rst_in_n   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         s_valid    = 1'b0;
  logic         s_last     = 1'b0;
  logic [63:0]  s_data     = '0;
  logic         s_ready;
  logic         m_valid;
  logic         m_last;
  logic [127:0] m_data;
  logic         m_ready    = 1'b1;
  logic         st_busy;
  logic         st_error;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  dpm dut (
    .clk_in     (clk_in),
    .rst_in_n   (rst_in_n),
    .s_valid    (s_valid),
    .s_last     (s_last),
    .s_data     (s_data),
    .s_ready    (s_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .m_valid    (m_valid),
    .m_last     (m_last),
    .m_data     (m_data),
    .m_ready    (m_ready),
    .st_busy    (st_busy),
    .st_error   (st_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #6.4 clk_core = ~clk_core;
  always #8.0 clk_in   = ~clk_in;

  // ===========================================================================
  // Unknown check
  // ===========================================================================
  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples  = 0;

  // scan_out shows the last flop of each chain once the chains are stitched,
  // and is defined only while scan_en is high, so it is checked only where it
  // is still driven low (RTL and netlists before the stitch).
  logic check_scan_out = 1'b1;

  initial begin
    if ($test$plusargs("stitched"))
      check_scan_out = 1'b0;
  end

  wire [13:0] controls = {s_ready, m_valid, m_last, st_busy, st_error, check_scan_out ? scan_out : 8'h00};

  task automatic sample(input string domain);
    if (!checking)
      return;
    samples++;
    if ($isunknown(controls)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("XPROP UNKNOWN %t on %s: s_ready %b m_valid %b m_last %b st_busy %b st_error %b scan_out %b",
                 $time, domain, s_ready, m_valid, m_last, st_busy, st_error, scan_out);
    end
  endtask

  always @(negedge clk_core) sample("clk_core");
  always @(negedge clk_in)   sample("clk_in");

  // ===========================================================================
  // Output stream
  // ===========================================================================
  int words_out = 0;
  int rays_out  = 0;

  always @(negedge clk_core) begin
    if (m_valid === 1'b1 && m_ready) begin
      words_out++;
      if (m_last === 1'b1)
        rays_out++;
    end
  end

  // ===========================================================================
  // Input stream
  // ===========================================================================
  // Inputs change at falling edges. s_ready seen at a falling edge is the
  // value at the next rising edge, where the word moves.
  int stalls = 0;

  task automatic send(input logic [63:0] word, input logic last);
    logic ready;
    int   waited;
    if (stalls != 0)
      return;
    @(negedge clk_in);
    s_valid = 1'b1;
    s_data  = word;
    s_last  = last;
    waited  = 0;
    do begin
      ready = s_ready;
      @(negedge clk_in);
      waited++;
    end while (ready !== 1'b1 && waited < STALL_LIMIT);
    if (ready !== 1'b1)
      stalls++;
    s_valid = 1'b0;
    s_last  = 1'b0;
  endtask

  function automatic logic [15:0] sample_value(input int pulse, input int gate, input int lane);
    return 16'(((pulse * 37 + gate * 11 + lane * 5) % 61) * 64 - 1900);
  endfunction

  task automatic send_dwell();
    logic [63:0] word;

    // Descriptor with one KDP pass and a unit centre tap
    send({8'h01, 56'd0}, 1'b0);
    word        = '0;
    word[9:0]   = 10'(GATES);
    word[22:16] = 7'(PULSES);
    word[34:32] = 3'd1;
    word[43:40] = 4'd3;
    word[63:48] = 16'd256;
    send(word, 1'b0);
    for (int index = 2; index <= 13; index++)
      send((index == 7) ? 64'h4000 : 64'd0, index == 13);

    // Data, pulse-major
    send({8'h02, 56'd0}, 1'b0);
    for (int pulse = 0; pulse < PULSES; pulse++)
      for (int gate = 0; gate < GATES; gate++)
        send({sample_value(pulse, gate, 0), sample_value(pulse, gate, 1),
              sample_value(pulse, gate, 2), sample_value(pulse, gate, 3)},
             pulse == PULSES - 1 && gate == GATES - 1);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    int waited;

    $timeformat(-9, 1, " ns", 12);

    // Reset, both clocks running
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_in);
    join
    @(negedge clk_core);
    rst_in_n   = 1'b1;
    rst_core_n = 1'b1;

    // Idle after release
    fork
      repeat (SETTLE_CYCLES) @(posedge clk_core);
      repeat (SETTLE_CYCLES) @(posedge clk_in);
    join
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("XPROP idle: %0d samples, %0d unknown", samples, unknowns);

    // One small dwell
    send_dwell();
    waited = 0;
    while (stalls == 0 && rays_out == 0 && waited < DWELL_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (100) @(posedge clk_core);
    $display("XPROP dwell: %0d output words, %0d rays, st_error %b", words_out, rays_out, st_error);

    // Verdict
    if (unknowns == 0 && stalls == 0 && rays_out == 1 && st_error === 1'b0) begin
      $display("XPROP PASS %0d samples, no unknown control output", samples);
    end
    else begin
      if (stalls != 0)
        $display("XPROP FAIL s_ready stayed low for %0d clk_in cycles", STALL_LIMIT);
      if (rays_out != 1)
        $display("XPROP FAIL the dwell gave %0d rays within %0d cycles", rays_out, DWELL_TIMEOUT);
      if (st_error !== 1'b0)
        $display("XPROP FAIL st_error is %b after the dwell", st_error);
      if (unknowns != 0)
        $display("XPROP FAIL %0d of %0d samples had an unknown control output", unknowns, samples);
      $error("four-state reset check failed");
    end
    $finish;
  end

endmodule
