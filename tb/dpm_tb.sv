// =============================================================================
// dpm_tb.sv : self-checking top-level testbench of the moment processor
// =============================================================================

module dpm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpm_model::*;
  import dpm_tb_scene::*;
  import dpm_tb_stream::*;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         clk_in = 1'b0;
  logic         rst_in_n = 1'b0;
  logic         s_valid = 1'b0;
  logic         s_last = 1'b0;
  logic [63:0]  s_data = '0;
  logic         s_ready;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         m_valid;
  logic         m_last;
  logic [127:0] m_data;
  logic         m_ready = 1'b0;
  logic         st_busy;
  logic         st_error;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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

  stream bench = new();

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real core_half = 6.4;
  longint core_cycles = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // clk_in starts 3.3 ns late, so its edges walk across clk_core's
  initial begin
    #3.3;
    forever #8.0 clk_in = ~clk_in;
  end

  always @(posedge clk_core)
    core_cycles++;

  // ===========================================================================
  // Failures
  // ===========================================================================
  bit checks_on = 0;

  task automatic finish_run();
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", bench.errors);
      $display("BENCH FAIL");
      $error("%0d checks failed", bench.errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Input driver
  // ===========================================================================
  // Stimulus is driven and sampled on falling edges, where every registered
  // output of the block is settled, so gated clocks inside cannot race it.
  in_word_t switch_queue[$];
  in_word_t current;
  bit       switch_pending = 0;
  bit       switch_drop = 0;
  int       gap_percent = 0;
  int       gap_max = 4;
  int       gap_left = 0;

  always @(negedge clk_in) begin
    if (switch_pending && s_ready === 1'b0) begin
      if (switch_drop) begin
        bench.holding = 0;
        bench.input_queue.delete();
      end
      while (switch_queue.size() > 0)
        bench.input_queue.push_back(switch_queue.pop_front());
      switch_pending = 0;
    end

    if (!bench.holding) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (bench.input_queue.size() > 0) begin
        current = bench.input_queue.pop_front();
        bench.holding = 1;
        if (gap_percent > 0 && random_range(0, 99) < gap_percent)
          gap_left = random_range(1, gap_max);
      end
    end

    s_valid = bench.holding;
    s_last = bench.holding ? current.last : 1'b0;
    s_data = bench.holding ? current.data : {$urandom, $urandom};

    if (checks_on && $isunknown(s_ready))
      bench.fail("s_ready unknown");
    if (bench.holding && s_ready === 1'b1) begin
      bench.words_accepted++;
      bench.holding = 0;
      if (current.tag == TAG_FIRST_SAMPLE)
        bench.first_sample_cycles.push_back(core_cycles);
    end
  end

  // ===========================================================================
  // Reset checks
  // ===========================================================================
  // Edges of clk_in counted from each reset's fall. No transfer may be
  // accepted from the third edge after rst_in_n falls or the sixth after
  // rst_core_n falls until release; m_valid must be low from the fourth
  // clk_core edge after rst_core_n falls.
  int in_edges_in_reset = 0;
  int core_edges_in_reset_in = 0;
  int core_edges_in_reset = 0;
  int ready_wait = -1;

  always @(posedge clk_in) begin
    in_edges_in_reset = rst_in_n ? 0 : in_edges_in_reset + 1;
    core_edges_in_reset_in = rst_core_n ? 0 : core_edges_in_reset_in + 1;
  end

  always @(posedge clk_core)
    core_edges_in_reset = rst_core_n ? 0 : core_edges_in_reset + 1;

  always @(negedge clk_in) begin
    if (checks_on) begin
      if ((in_edges_in_reset >= 3 || core_edges_in_reset_in >= 6) && s_ready !== 1'b0)
        bench.fail("s_ready high while a domain is in reset");
      if (ready_wait >= 0) begin
        if (s_ready === 1'b1)
          ready_wait = -1;
        else if (ready_wait == 0)
          bench.fail("s_ready not back within 16 clk_in cycles of reset release");
        else
          ready_wait--;
      end
    end
  end

  // ===========================================================================
  // Output monitor
  // ===========================================================================
  int     ready_low_percent = 0;
  int     ready_hold = 0;
  bit     ready_forced_low = 0;
  bit     out_pending = 0;
  logic [128:0] out_previous;

  // With kdp_hold set, the reader stops for that many cycles after the first
  // KDP word of each ray.
  int     kdp_hold = 0;

  // Received words by ray number, and any st_error, while keep_words is set
  bit         keep_words = 0;
  bit         error_while_kept = 0;
  out_queue_t kept_words[16];

  always @(negedge clk_core) begin
    if (ready_forced_low || ready_hold > 0)
      m_ready = 1'b0;
    else if (ready_low_percent > 0)
      m_ready = (random_range(0, 99) >= ready_low_percent);
    else
      m_ready = 1'b1;
    if (ready_hold > 0)
      ready_hold--;

    if (checks_on) begin
      if ($isunknown(m_valid) || $isunknown(st_busy) || $isunknown(st_error))
        bench.fail("control output unknown");
      if (keep_words && st_error !== 1'b0)
        error_while_kept = 1;
      if (core_edges_in_reset >= 4 && m_valid !== 1'b0)
        bench.fail("m_valid high while clk_core's domain is in reset");
      if (out_pending && rst_core_n && core_edges_in_reset == 0) begin
        if (m_valid !== 1'b1 || {m_last, m_data} !== out_previous)
          bench.fail("output word changed before it moved");
      end
      if (m_valid === 1'b1 && m_ready) begin
        if ($isunknown({m_last, m_data}))
          bench.fail("output word unknown");
        if (st_busy !== 1'b1)
          bench.fail("st_busy low while an output word is delivered");
        bench.receive({m_last, m_data});
        if (keep_words)
          kept_words[int'(m_data[125:122])].push_back({m_last, m_data});
        if (kdp_hold > 0 && bench.last_kind == 2 && bench.last_gate == 0)
          ready_hold = kdp_hold;
      end
    end

    out_pending = (m_valid === 1'b1) && !m_ready;
    out_previous = {m_last, m_data};
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reset_both();
    @(negedge clk_in);
    rst_in_n = 1'b0;
    rst_core_n = 1'b0;
    core_wait(12);
    #0.7;
    bench.forget_all_rays();
    bench.input_queue.delete();
    bench.holding = 0;
    gap_left = 0;
    bench.bench_dwell_valid = 0;
    bench.error_expected = 0;
    rst_in_n = 1'b1;
    #1.9;
    rst_core_n = 1'b1;
    ready_wait = 16;
    core_wait(24);
    checks_on = 1;
    if (st_error !== 1'b0)
      bench.fail("st_error set after reset");
    if (st_busy !== 1'b0)
      bench.fail("st_busy set after reset");
    if (s_ready !== 1'b1)
      bench.fail("s_ready low after reset");
  endtask

  // Everything sent has come out and st_busy has fallen
  task automatic drain(int limit = 40000);
    int waited = 0;

    // Limits are set for two cycles a sample slot
    limit = limit * dpm_pkg::SAMPLE_CYC / 2;
    while ((bench.input_queue.size() > 0 || bench.holding || bench.rays_pending > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    while (st_busy !== 1'b0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      bench.fail($sformatf("not drained after %0d cycles: %0d words to send, %0d rays pending, st_busy %b",
                     limit, bench.input_queue.size() + bench.holding, bench.rays_pending, st_busy));
      for (int n = 0; n < 16; n++)
        if (bench.ray_expected[n])
          $display("  ray %0d: %0d words received", n, bench.ray_received[n].size());
    end
    core_wait(16);
    if (st_busy !== 1'b0)
      bench.fail("st_busy rose again after the block drained");
    if (m_valid !== 1'b0)
      bench.fail("m_valid high after the block drained");
    if (st_error !== bench.error_expected)
      bench.fail($sformatf("st_error is %b, expected %b", st_error, bench.error_expected));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  in_queue_t samples;
  dwell_t    dwell;
  string     test_name = "workload";
  int        seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s", test_name);
    reset_both();

    case (test_name)
      "workload":    run_workload();
      "descriptors": run_descriptors();
      "stalls":      run_stalls();
      "errors":      run_errors();
      "resets":      run_resets();
      "gates":       run_gates();
      "saturation":  run_saturation();
      "rain":        run_rain();
      "rain_gaps":   run_rain_gaps();
      "random":      run_random();
      "bursts":      run_bursts();
      default:       bench.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d rays checked, %0d closed by an abort, %0d ray changes inside a ray, %0d core cycles",
             bench.rays_checked, bench.rays_aborted, bench.interleaved, core_cycles);
    if (bench.rays_checked == 0)
      bench.fail("no ray was checked");
    finish_run();
  end

  // Watchdog
  longint limit_us = 3000;

  initial begin
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000);
    bench.fail("watchdog expired");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint interval;
    longint worst = 0;

    for (int i = 0; i < 4; i++) begin
      dwell = default_dwell(512, 8, 6);
      weather_ray(samples, 512, 8, 40.0);
      bench.send_dwell(dwell, samples, 1);
    end
    drain(60000);

    if (bench.first_sample_cycles.size() != 4)
      bench.fail($sformatf("%0d first samples seen, expected 4", bench.first_sample_cycles.size()));
    for (int i = 1; i < bench.first_sample_cycles.size(); i++) begin
      interval = bench.first_sample_cycles[i] - bench.first_sample_cycles[i-1];
      $display("dwell %0d to %0d: %0d cycles", i - 1, i, interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE dwell_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------
  task automatic run_descriptors();
    dwell_t long_dwell = default_dwell(200, 8, 6);
    dwell_t short_dwell = default_dwell(20, 40, 2);
    dwell_t odd_dwell = random_dwell(37, 9);

    long_dwell.noise_h = 32'd1500;
    long_dwell.z_offset = 16'(-900);

    short_dwell.prescale = 4'd7;
    short_dwell.outlier_run = 4'd2;
    short_dwell.outlier_threshold = 16'd40;
    short_dwell.noise_h = 32'd90;
    short_dwell.noise_v = 32'd70;
    short_dwell.z_offset = 16'd2000;
    short_dwell.zdr_offset = 16'(-400);
    short_dwell.phidp_offset = 16'd40000;
    short_dwell.snr_threshold = 16'(-256);
    short_dwell.rho_threshold = 16'd30000;
    smooth_taps(short_dwell, 1);
    short_dwell.taps[0] = 16'(-300);
    short_dwell.taps[16] = 16'd300;
    rising_gains(short_dwell, 40, 30);

    weather_ray(samples, 200, 8, 40.0);
    bench.send_dwell(long_dwell, samples);
    weather_ray(samples, 20, 40, 25.0);
    bench.send_dwell(short_dwell, samples);
    weather_ray(samples, 200, 8, 60.0);
    bench.send_dwell(long_dwell, samples);
    random_ray(samples, 37, 9);
    bench.send_dwell(odd_dwell, samples);
    weather_ray(samples, 20, 40, 10.0);
    bench.send_dwell(short_dwell, samples);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Stalls
  // ---------------------------------------------------------------------------
  task automatic run_stalls();
    gap_percent = 20;
    gap_max = 6;
    ready_low_percent = 35;
    ready_hold = 600;

    for (int i = 0; i < 3; i++) begin
      dwell = default_dwell(48, 8, 6);
      weather_ray(samples, 48, 8, 30.0);
      bench.send_dwell(dwell, samples);
    end
    dwell = default_dwell(100, 8, 3);
    weather_ray(samples, 100, 8, 30.0);
    bench.send_dwell(dwell, samples);

    fork
      begin
        wait (bench.last_ray == 0 && bench.last_kind == 1 && bench.last_gate == 10);
        ready_hold = 400;
        wait (bench.last_ray == 0 && bench.last_kind == 2);
        ready_hold = 300;
        wait (bench.last_ray == 1 && bench.last_kind == 1 && bench.last_gate == 47);
        ready_hold = 1500;
        wait (bench.last_ray == 3 && bench.last_kind == 1 && bench.last_gate == 50);
        ready_low_percent = 80;
      end
      drain(60000);
    join_any
    disable fork;
    drain(10000);
  endtask

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  // Every case starts from reset and ends with a good dwell, which must come
  // out whole after the drop.
  task automatic error_case(string name, int kind);
    dwell_t good = default_dwell(10, 8, 2);
    dwell_t bad;
    in_queue_t words;

    reset_both();
    $display("error case %s", name);
    weather_ray(samples, 10, 8, 30.0);

    case (kind)
      0: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 4));
      end
      1: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 7 * 10 + 3));
      end
      2: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 4, 1));
      end
      3: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 7 * 10 + 3, 1));
      end
      4: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 7 * 10));
      end
      5: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 7 * 10 + 1));
      end
      6: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, 0));
      end
      10: begin
        bad = good;
        bad.gate_count = 10'd0;
        bench.send_descriptor(bad);
      end
      11: begin
        bad = good;
        bad.gate_count = 10'd513;
        bench.send_descriptor(bad);
      end
      12: begin
        bad = good;
        bad.gate_count = 10'd1023;
        bench.send_descriptor(bad);
      end
      13: begin
        bad = good;
        bad.pulse_count = 7'd7;
        bench.send_descriptor(bad);
      end
      14: begin
        bad = good;
        bad.pulse_count = 7'd65;
        bench.send_descriptor(bad);
      end
      15: begin
        bad = good;
        bad.pulse_count = 7'd0;
        bench.send_descriptor(bad);
      end
      16: begin
        bad = good;
        bad.pulse_count = 7'd127;
        bench.send_descriptor(bad);
      end
      18: begin
        bad = good;
        bad.pass_count = 3'd7;
        bench.send_descriptor(bad);
      end
      19: begin
        bad = good;
        bad.outlier_run = 4'd0;
        bench.send_descriptor(bad);
      end
      20: begin
        words = descriptor_words(good);
        words = words[0:6];
        bench.send_raw(words);
        bench.bench_dwell_valid = 0;
        bench.error_expected = 1;
      end
      21: begin
        words = descriptor_words(good);
        words.push_back(words[1]);
        words.push_back(words[2]);
        bench.send_raw(words);
        bench.bench_dwell_valid = 0;
        bench.error_expected = 1;
      end
      22: begin
        words.push_back(header_word(8'h03));
        words.push_back(64'h0123_4567_89AB_CDEF);
        words.push_back({TYPE_DESCRIPTOR, 56'h0});
        bench.send_raw(words);
        words.delete();
        words.push_back(header_word(8'h00));
        bench.send_raw(words);
        words.delete();
        words.push_back(header_word(8'hFF));
        words.push_back({TYPE_DATA, 56'h0});
        bench.send_raw(words);
        bench.error_expected = 1;
      end
      // Nothing since reset
      23: begin
      end
      24: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples, -1, 0, 3));
      end
      25: begin
        bench.send_descriptor(good);
        void'(bench.send_data(samples));
        bad = good;
        bad.pass_count = 3'd7;
        bench.send_descriptor(bad);
      end
      default: bench.fail("unknown error case");
    endcase

    // Data under the current descriptor, dropped when it is invalid
    weather_ray(samples, 10, 8, 30.0);
    void'(bench.send_data(samples));

    // Good dwell after the drop
    weather_ray(samples, 10, 8, 30.0);
    bench.send_dwell(good, samples);
    drain(20000);
    if (st_error !== 1'b1)
      bench.fail($sformatf("st_error not set by case %s", name));
  endtask

  task automatic run_errors();
    error_case("short packet in the first pulse", 0);
    error_case("short packet in the last pulse", 1);
    error_case("framing error in the first pulse", 2);
    error_case("framing error in the last pulse", 3);
    error_case("short packet ending with the next-to-last pulse", 4);
    error_case("short packet ending on the first gate of the last pulse", 5);
    error_case("data header alone", 6);
    error_case("gate_count 0", 10);
    error_case("gate_count 513", 11);
    error_case("gate_count 1023", 12);
    error_case("pulse_count 7", 13);
    error_case("pulse_count 65", 14);
    error_case("pulse_count 0", 15);
    error_case("pulse_count 127", 16);
    error_case("pass_count 7", 18);
    error_case("outlier_run 0", 19);
    error_case("descriptor cut short by s_last", 20);
    error_case("descriptor word 13 without s_last", 21);
    error_case("unknown types", 22);
    error_case("data with no valid descriptor", 23);
    error_case("long data packet", 24);
    error_case("rejected descriptor after a good one", 25);
    pass_zero_dwells();
  endtask

  // From release 2.1 a descriptor with pass_count 0 is valid and its ray runs
  // one pass. The same dwell goes out with pass_count 1 and then 0, and the
  // two rays must agree word for word apart from the ray number. The pass
  // count 1 ray goes first, so that a block that drops the other one is seen
  // to lose the second ray.
  localparam int PASS_ZERO_GATES = 40;

  task automatic pass_zero_dwells();
    dwell_t one = default_dwell(PASS_ZERO_GATES, 8, 1);
    dwell_t zero = one;
    int words = PASS_ZERO_GATES + (PASS_ZERO_GATES + KDP_PER_WORD - 1) / KDP_PER_WORD;
    int number[2];
    int received[2];
    int differ = 0;
    int kdp_gates = 0;
    out_word_t first;
    out_word_t second;

    zero.pass_count = 3'd0;
    reset_both();
    $display("pass_zero: %0d gates, 8 pulses, pass_count 1 and then 0 on the same samples", PASS_ZERO_GATES);
    foreach (kept_words[n])
      kept_words[n].delete();
    error_while_kept = 0;
    keep_words = 1;

    weather_ray(samples, PASS_ZERO_GATES, 8, 30.0);
    bench.send_descriptor(one, {$urandom, $urandom});
    number[0] = bench.send_data(samples);
    bench.send_descriptor(zero, {$urandom, $urandom});
    number[1] = bench.send_data(samples);
    drain(20000);
    keep_words = 0;

    if (number[0] < 0 || number[1] < 0) begin
      bench.fail("pass_zero: the model rejects the dwell");
      return;
    end

    // Both rays whole, word for word alike
    for (int r = 0; r < 2; r++)
      received[r] = kept_words[number[r]].size();
    for (int i = 0; i < words && i < received[0] && i < received[1]; i++) begin
      first = kept_words[number[0]][i];
      second = kept_words[number[1]][i];
      first[125:122] = '0;
      second[125:122] = '0;
      if (first !== second) begin
        differ++;
        if (differ <= 4)
          bench.fail($sformatf("pass_zero: word %0d is %h with pass_count 1 and %h with pass_count 0",
                               i, first, second));
      end
    end

    for (int i = 0; i < received[0]; i++) begin
      first = kept_words[number[0]][i];
      if (first[127:126] == KIND_KDP)
        for (int k = 0; k < KDP_PER_WORD; k++)
          if (first[111 - 16*k -: 16] != 16'd0)
            kdp_gates++;
    end

    $display("pass_zero: st_error %b, %0d words with pass_count 1 and %0d with pass_count 0 of %0d, %0d differ, %0d gates with nonzero KDP",
             error_while_kept | st_error, received[0], received[1], words, differ, kdp_gates);
    if (error_while_kept || st_error !== 1'b0)
      bench.fail("pass_zero: st_error set by the dwell with pass_count 0");
    if (received[0] != words)
      bench.fail($sformatf("pass_zero: the ray with pass_count 1 has %0d of %0d words", received[0], words));
    if (received[1] != words)
      bench.fail($sformatf("pass_zero: the ray with pass_count 0 has %0d of %0d words", received[1], words));

    // A scene with zero KDP everywhere cannot tell one pass from none
    if (kdp_gates == 0)
      bench.fail("pass_zero: every KDP value of the pass_count 1 ray is zero, so one pass is not told from none");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic release_in_reset();
    core_wait(10);
    #0.45;
    rst_in_n = 1'b1;
    ready_wait = 16;
  endtask

  task automatic release_core_reset();
    core_wait(10);
    #0.85;
    rst_core_n = 1'b1;
    ready_wait = 16;
  endtask

  task automatic queue_descriptor_after_reset(dwell_t d, bit drop);
    in_queue_t words = descriptor_words(d);
    switch_queue.delete();
    for (int i = 0; i < words.size(); i++)
      switch_queue.push_back('{tag: TAG_NONE, last: (i == words.size() - 1), data: words[i]});
    switch_drop = drop;
    switch_pending = 1;
  endtask

  task automatic run_resets();
    dwell_t first = default_dwell(32, 8, 3);
    dwell_t held = default_dwell(100, 8, 2);
    dwell_t second = default_dwell(24, 8, 2);
    longint start;
    int in_last_pulse;
    int number;

    second.z_offset = 16'd500;
    second.noise_h = 32'd300;

    // rst_in_n in the last pulse, with words held in the output FIFO
    weather_ray(samples, 32, 8, 30.0);
    bench.send_dwell(first, samples);
    weather_ray(samples, 100, 8, 30.0);
    bench.send_descriptor(held);
    start = bench.next_word_index() + 1;
    number = bench.send_data(samples);
    wait (bench.last_ray == number && bench.last_kind == 1);
    ready_forced_low = 1;
    core_wait(400);
    in_last_pulse = int'(bench.words_accepted - start) - 7 * 100;
    $display("rst_in_n with %0d words of the last pulse accepted", in_last_pulse);
    bench.ray_aborted_from[number] = -1;
    bench.ray_abort_low[number] = 1;
    bench.ray_abort_high[number] = (in_last_pulse < 99) ? in_last_pulse : 99;
    queue_descriptor_after_reset(second, 1);
    #0.3;
    rst_in_n = 1'b0;
    release_in_reset();
    wait (!switch_pending);
    bench.bench_dwell = second;
    bench.bench_dwell_valid = 1;
    core_wait(30);
    if (bench.rays_pending == 0)
      bench.fail("ray of the aborted dwell delivered while m_ready was low");
    ready_forced_low = 0;
    weather_ray(samples, 24, 8, 30.0);
    number = bench.send_data(samples);
    drain();

    // rst_in_n in accumulation: no ray, and the descriptor stays
    weather_ray(samples, 24, 8, 30.0);
    start = bench.next_word_index();
    number = bench.send_data(samples);
    wait (bench.words_accepted >= start + 60);
    bench.forget_ray(number);
    bench.next_ray = number;
    switch_queue.delete();
    switch_drop = 1;
    switch_pending = 1;
    #0.3;
    rst_in_n = 1'b0;
    release_in_reset();
    wait (!switch_pending);
    weather_ray(samples, 24, 8, 30.0);
    number = bench.send_data(samples);
    drain();

    // rst_core_n in mid-packet with a ray held in the output, after an error
    bench.push_word(header_word(8'h03), 1'b1);
    bench.error_expected = 1;
    weather_ray(samples, 32, 8, 30.0);
    bench.send_descriptor(first);
    number = bench.send_data(samples);
    weather_ray(samples, 32, 8, 30.0);
    start = bench.next_word_index();
    number = bench.send_data(samples);
    wait (bench.last_ray == number - 1 && bench.last_kind == 1 && bench.last_gate == 20);
    ready_forced_low = 1;
    wait (bench.words_accepted >= start + 10);
    core_wait(20);
    if (st_error !== 1'b1)
      bench.fail("st_error not set by an unknown packet type");
    #0.3;
    rst_core_n = 1'b0;
    bench.forget_all_rays();
    bench.bench_dwell_valid = 0;
    bench.error_expected = 0;
    core_wait(6);
    ready_forced_low = 0;
    release_core_reset();
    weather_ray(samples, 24, 8, 30.0);
    bench.send_dwell(second, samples);
    drain();

    // rst_core_n between packets, a descriptor waiting in the first cycle after
    weather_ray(samples, 32, 8, 30.0);
    bench.send_dwell(first, samples);
    wait (bench.input_queue.size() == 0 && !bench.holding);
    core_wait(50);
    ready_forced_low = 1;
    core_wait(2);
    queue_descriptor_after_reset(second, 0);
    #0.3;
    rst_core_n = 1'b0;
    bench.forget_all_rays();
    bench.error_expected = 0;
    core_wait(6);
    ready_forced_low = 0;
    release_core_reset();
    wait (!switch_pending);
    bench.bench_dwell = second;
    bench.bench_dwell_valid = 1;
    weather_ray(samples, 24, 8, 30.0);
    number = bench.send_data(samples);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Gate and pulse counts
  // ---------------------------------------------------------------------------
  task automatic gate_dwell(int gates, int pulses, int passes);
    dwell = default_dwell(gates, pulses, passes);
    weather_ray(samples, gates, pulses, 30.0);
    bench.send_dwell(dwell, samples);
  endtask

  task automatic run_gates();
    gate_dwell(1, 8, 6);
    gate_dwell(8, 64, 1);
    gate_dwell(9, 8, 5);
    gate_dwell(16, 64, 3);
    gate_dwell(1, 64, 2);
    gate_dwell(512, 8, 2);
    gate_dwell(9, 64, 4);
    gate_dwell(16, 8, 6);
    gate_dwell(8, 8, 1);
    drain(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------
  function automatic void extreme_ray(ref in_queue_t ray, input int gates, input int pulses);
    int sign;
    clear_samples(ray, gates, pulses);
    for (int g = 0; g < gates; g++) begin
      for (int p = 0; p < pulses; p++) begin
        sign = (p % 2 == 0) ? 1 : -1;
        case (g % 16)
          0:  ray[p*gates + g] = sample_word(32767, 32767, 32767, 32767);
          1:  ray[p*gates + g] = sample_word(-32768, -32768, -32768, -32768);
          2:  ray[p*gates + g] = (sign > 0) ? sample_word(32767, 32767, 32767, 32767)
                                            : sample_word(-32768, -32768, -32768, -32768);
          3:  ray[p*gates + g] = 64'd0;
          4:  ray[p*gates + g] = sample_word(-32768, -32768, -32768, 32767);
          5:  ray[p*gates + g] = sample_word(-32768, 32767, -32768, -32768);
          6:  ray[p*gates + g] = sample_word(random_range(-2, 1), random_range(-2, 1),
                                             random_range(-2, 1), random_range(-2, 1));
          7:  ray[p*gates + g] = sample_word(1, -1, -1, 1);
          8:  ray[p*gates + g] = (p % 4 == 0) ? sample_word(32767, 0, 32767, 0)
                                 : (p % 4 == 1) ? sample_word(0, 32767, 0, 32767)
                                 : (p % 4 == 2) ? sample_word(-32768, 0, -32768, 0)
                                 : sample_word(0, -32768, 0, -32768);
          9:  ray[p*gates + g] = (p % 4 == 0) ? sample_word(32767, 0, 32767, 0)
                                 : (p % 4 == 1) ? sample_word(0, -32768, 0, -32768)
                                 : (p % 4 == 2) ? sample_word(-32768, 0, -32768, 0)
                                 : sample_word(0, 32767, 0, 32767);
          10: ray[p*gates + g] = sample_word(-32768, -32768, -32768, -32768) ^ ((p == 0) ? 64'd0 : 64'h1);
          11: ray[p*gates + g] = {$urandom, $urandom};
          12: ray[p*gates + g] = sample_word(32767, -32768, 0, 0);
          13: ray[p*gates + g] = sample_word(0, 0, -32768, 32767);
          14: ray[p*gates + g] = sample_word(sign * 20000, 3000, -sign * 20000, -3000);
          // cre reaches 2^31 in pulse 0 alone, so a first sum that wraps
          // instead of saturating ends far from the expected value
          default: ray[p*gates + g] = (p == 0) ? sample_word(-32768, -32768, -32768, -32768)
                                               : sample_word(-1000, 0, 1000, 0);
        endcase
      end
    end
  endfunction

  task automatic run_saturation();
    dwell = default_dwell(16, 8, 2);
    dwell.prescale = 4'd0;
    dwell.noise_h = 32'd0;
    dwell.noise_v = 32'd0;
    extreme_ray(samples, 16, 8);
    bench.send_dwell(dwell, samples);

    dwell.prescale = 4'd15;
    extreme_ray(samples, 16, 8);
    bench.send_dwell(dwell, samples);

    dwell = default_dwell(32, 64, 3);
    dwell.prescale = 4'd0;
    dwell.noise_h = 32'hFFFF_FFFF;
    dwell.noise_v = 32'd1;
    dwell.z_offset = 16'h7FFF;
    dwell.zdr_offset = 16'h8000;
    dwell.snr_threshold = 16'h7FFF;
    dwell.rho_threshold = 16'hFFFF;
    extreme_ray(samples, 32, 64);
    bench.send_dwell(dwell, samples);

    dwell = default_dwell(32, 64, 1);
    dwell.prescale = 4'd15;
    dwell.noise_h = 32'd1;
    dwell.noise_v = 32'hFFFF_FFFE;
    dwell.z_offset = 16'h8000;
    dwell.zdr_offset = 16'h7FFF;
    dwell.snr_threshold = 16'h8000;
    dwell.rho_threshold = 16'h0000;
    dwell.outlier_threshold = 16'hFFFF;
    extreme_ray(samples, 32, 64);
    bench.send_dwell(dwell, samples);

    dwell = default_dwell(64, 8, 6);
    dwell.prescale = 4'd15;
    dwell.outlier_threshold = 16'd0;
    dwell.outlier_run = 4'd15;
    for (int k = 0; k < 17; k++)
      dwell.taps[k] = (k % 2 == 0) ? 16'h7FFF : 16'h8000;
    for (int b = 0; b < 16; b++)
      dwell.gains[b] = 12'hFFF;
    random_ray(samples, 64, 8);
    bench.send_dwell(dwell, samples);
    drain(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Rain cells
  // ---------------------------------------------------------------------------
  // Inside the second cell (40 gates after its start to 20 before its end)
  // the mean KDP must lie within 25% of the true PhiDP slope and every gate
  // within 75%. Replaced gates at the cell start and the tracker's own slope
  // noise keep single gates from a tighter bound.
  localparam int  RAIN_GATES = 300;
  localparam real RAIN_MEAN_TOLERANCE = 0.25;
  localparam real RAIN_GATE_TOLERANCE = 0.75;

  task automatic rain_dwell(string name);
    real first_slope = (1.2 + 0.6 * uniform()) / 360.0;
    real second_slope = (0.4 + 0.3 * uniform()) / 360.0;
    real phase = uniform();
    real truth;
    real error;
    real mean = 0.0;
    real worst = 0.0;
    int worst_gate = 0;
    int kdp;
    int checked_before = bench.rays_checked;

    dwell = default_dwell(RAIN_GATES, 16, 6);
    dwell.prescale = 4'd6;
    dwell.noise_h = 32'd200;
    dwell.noise_v = 32'd200;
    smooth_taps(dwell, 8);
    rising_gains(dwell, 12, 12);

    clear_samples(samples, RAIN_GATES, 16);
    for (int g = 0; g < RAIN_GATES; g++) begin
      if (g >= 20 && g < 120) begin
        phase += first_slope;
        add_gate(samples, RAIN_GATES, 16, g, 3000.0, 1.0, 0.1, phase, 0.995, 0.1, 30.0);
      end else if (g >= 180 && g < 290) begin
        if (g == 180)
          phase = uniform();
        phase += second_slope;
        add_gate(samples, RAIN_GATES, 16, g, 3000.0, 1.0, 0.1, phase, 0.995, 0.1, 30.0);
      end else begin
        add_noise_gate(samples, RAIN_GATES, 16, g, 30.0);
      end
    end
    bench.send_descriptor(dwell);
    void'(bench.send_data(samples));
    drain();

    // Slope of the words that passed the exact comparison, in 2^-20 turn per gate
    if (bench.rays_checked == checked_before)
      return;
    truth = second_slope * 1048576.0;
    for (int g = 220; g < 270; g++) begin
      kdp = int'($signed(bench.last_checked[RAIN_GATES + g / 7][111 - 16 * (g % 7) -: 16]));
      error = (real'(kdp) - truth) / truth;
      mean += error / 50.0;
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_gate = g;
      end
    end
    $display("%s: slopes %0.3f and %0.3f deg per gate, second cell mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
             name, first_slope * 360.0, second_slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
    if (mean > RAIN_MEAN_TOLERANCE || mean < -RAIN_MEAN_TOLERANCE)
      bench.fail($sformatf("%s: mean KDP of the second cell outside its tolerance", name));
    if (worst > RAIN_GATE_TOLERANCE)
      bench.fail($sformatf("%s: KDP of a second-cell gate outside its tolerance", name));
  endtask

  // The run's own scene, then the one that seed 39 draws, so that every run
  // also judges one fixed six-pass scene
  localparam int RAIN_REPLAY_SEED = 39;

  task automatic run_rain();
    rain_dwell("rain");
    void'($urandom(RAIN_REPLAY_SEED));
    rain_dwell($sformatf("rain, seed %0d", RAIN_REPLAY_SEED));
  endtask

  // ---------------------------------------------------------------------------
  // Rain cells with low-SNR gaps
  // ---------------------------------------------------------------------------
  // Each cell holds runs of receiver-noise gates, one of them longer than
  // outlier_run, and a winding run of three echoes too weak for
  // snr_threshold. The echoes step PhiDP by +0.35 turn a gate from the last
  // rain gate, so an unwrap through every gate gains a whole turn there. The
  // rain tolerances apply over each cell, gaps included.
  //
  // The dwell runs six passes, so the cells are judged after five turns of
  // direction and a slope update of the wrong sign in backward passes shows.
  localparam int GAPS_GATES           = 300;
  localparam int GAPS_FIRST[2]        = '{20, 170};
  localparam int GAPS_LAST[2]         = '{150, 290};
  localparam int GAPS_NOISE[4]        = '{70, 115, 240, 255};
  localparam int GAPS_NOISE_LENGTH[4] = '{8, 1, 2, 7};
  localparam int GAPS_WINDING[2]      = '{100, 225};
  localparam int GAPS_WINDING_LENGTH  = 3;
  localparam int GAPS_PHASE_GAIN      = 12;
  localparam int GAPS_SLOPE_GAIN      = 12;
  localparam int GAPS_PASSES          = 6;

  typedef enum int {GATE_RAIN, GATE_NOISE, GATE_WINDING} scene_gate_t;

  function automatic scene_gate_t gaps_kind(int g);
    for (int i = 0; i < 4; i++)
      if (g >= GAPS_NOISE[i] && g < GAPS_NOISE[i] + GAPS_NOISE_LENGTH[i])
        return GATE_NOISE;
    for (int i = 0; i < 2; i++)
      if (g >= GAPS_WINDING[i] && g < GAPS_WINDING[i] + GAPS_WINDING_LENGTH)
        return GATE_WINDING;
    for (int i = 0; i < 2; i++)
      if (g >= GAPS_FIRST[i] && g < GAPS_LAST[i])
        return GATE_RAIN;
    return GATE_NOISE;
  endfunction

  // Words that passed the exact comparison, from 40 gates after the cell's
  // start to 20 before its end
  task automatic check_cell(string name, int number, real slope);
    int first = GAPS_FIRST[number - 1];
    int last = GAPS_LAST[number - 1];
    real truth = slope * 1048576.0;
    real error;
    real mean = 0.0;
    real worst = 0.0;
    int worst_gate = first + 40;
    int kdp;

    for (int g = first + 40; g < last - 20; g++) begin
      kdp = int'($signed(bench.last_checked[GAPS_GATES + g / 7][111 - 16 * (g % 7) -: 16]));
      error = (real'(kdp) - truth) / truth;
      mean += error / real'(last - first - 60);
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_gate = g;
      end
    end
    $display("%s: cell %0d, gates %0d to %0d at %0.3f deg per gate, mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
             name, number, first, last - 1, slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
    if (mean > RAIN_MEAN_TOLERANCE || mean < -RAIN_MEAN_TOLERANCE)
      bench.fail($sformatf("%s: mean KDP of cell %0d outside its tolerance", name, number));
    if (worst > RAIN_GATE_TOLERANCE)
      bench.fail($sformatf("%s: KDP of a gate of cell %0d outside its tolerance", name, number));
  endtask

  task automatic gaps_dwell(string name);
    real  slope[2];
    real  phase = uniform();
    real  echo = 0.0;
    int   cell_index;
    int   steps;
    int   direct;
    bit   low_snr;
    int   checked_before = bench.rays_checked;

    slope[0] = (1.2 + 0.6 * uniform()) / 360.0;
    slope[1] = (0.4 + 0.3 * uniform()) / 360.0;

    dwell = default_dwell(GAPS_GATES, 16, GAPS_PASSES);
    dwell.prescale = 4'd6;
    smooth_taps(dwell, 8);
    rising_gains(dwell, GAPS_PHASE_GAIN, GAPS_SLOPE_GAIN);

    clear_samples(samples, GAPS_GATES, 16);
    for (int g = 0; g < GAPS_GATES; g++) begin
      cell_index = (g < GAPS_FIRST[1]) ? 0 : 1;
      if (g == GAPS_FIRST[1])
        phase = uniform();
      if (g >= GAPS_FIRST[cell_index] && g < GAPS_LAST[cell_index])
        phase += slope[cell_index];
      case (gaps_kind(g))
        GATE_RAIN: begin
          add_gate(samples, GAPS_GATES, 16, g, 3000.0, 1.0, 0.1, phase, 0.995, 0.1, 30.0);
          echo = phase;
        end
        GATE_WINDING: begin
          echo += 0.35;
          add_gate(samples, GAPS_GATES, 16, g, 100.0, 1.0, 0.1, echo, 0.995, 0.1, 30.0);
        end
        default:
          add_noise_gate(samples, GAPS_GATES, 16, g, 30.0);
      endcase
    end
    bench.send_descriptor(dwell);
    void'(bench.send_data(samples));
    drain();

    if (bench.rays_checked == checked_before)
      return;
    $display("%s: %0d passes, outlier_run %0d, gains zero below bin 12, phase gains %0d %0d %0d %0d and slope gains %0d %0d %0d %0d in bins 12 to 15",
             name, dwell.pass_count, dwell.outlier_run,
             dwell.gains[12][5:0], dwell.gains[13][5:0], dwell.gains[14][5:0], dwell.gains[15][5:0],
             dwell.gains[12][11:6], dwell.gains[13][11:6], dwell.gains[14][11:6], dwell.gains[15][11:6]);

    // Scene as built
    for (int g = 0; g < GAPS_GATES; g++) begin
      low_snr = bench.last_checked[g][FLAG_LOW_SNR];
      if (low_snr != (gaps_kind(g) != GATE_RAIN))
        bench.fail($sformatf("%s: gate %0d has LOW_SNR %0b against the scene", name, g, low_snr));
    end

    // Steps through each winding run against the direct step across it
    for (int i = 0; i < 2; i++) begin
      steps = 0;
      for (int g = GAPS_WINDING[i]; g <= GAPS_WINDING[i] + GAPS_WINDING_LENGTH; g++)
        steps += int'($signed(16'(bench.last_checked[g][31:16] - bench.last_checked[g - 1][31:16])));
      direct = int'($signed(16'(bench.last_checked[GAPS_WINDING[i] + GAPS_WINDING_LENGTH][31:16]
                               - bench.last_checked[GAPS_WINDING[i] - 1][31:16])));
      $display("%s: winding run at gate %0d, steps through it exceed the direct step by %0d (one turn is 65536)",
               name, GAPS_WINDING[i], steps - direct);
      if (steps - direct != 65536)
        bench.fail($sformatf("%s: winding run at gate %0d does not gain a turn", name, GAPS_WINDING[i]));
    end

    check_cell(name, 1, slope[0]);
    check_cell(name, 2, slope[1]);
  endtask

  // The run's own scene, then the one that seed 39 draws
  task automatic run_rain_gaps();
    gaps_dwell("rain_gaps");
    void'($urandom(RAIN_REPLAY_SEED));
    gaps_dwell($sformatf("rain_gaps, seed %0d", RAIN_REPLAY_SEED));
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure bursts
  // ---------------------------------------------------------------------------
  // The reader stops for 200 cycles after the first KDP word of each ray, on
  // top of 30% random back-pressure. The output FIFO then fills with KDP words
  // while the next dwell accumulates, so the pipeline stalls in the middle of
  // a pulse that is not the last, between a sample's history write and its
  // advance (section 7.3). Every word must still come out as the model gives.
  task automatic run_bursts();
    int gates;

    ready_low_percent = 30;
    kdp_hold = 200;
    for (int i = 0; i < 14; i++) begin
      gates = random_range(36, 64);
      dwell = default_dwell(gates, 8, random_range(1, 6));
      weather_ray(samples, gates, 8, 30.0);
      bench.send_dwell(dwell, samples);
    end
    drain(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Random scenarios
  // ---------------------------------------------------------------------------
  task automatic run_random();
    int gates;
    int pulses;

    gap_percent = random_range(0, 40);
    ready_low_percent = random_range(0, 60);
    for (int i = 0; i < 8; i++) begin
      gates = (random_range(0, 3) == 0) ? random_range(1, 12) : random_range(13, 90);
      pulses = (random_range(0, 3) == 0) ? random_range(9, 24) : 8;
      dwell = random_dwell(gates, pulses);
      if (random_range(0, 1) == 0)
        random_ray(samples, gates, pulses);
      else
        weather_ray(samples, gates, pulses, 5.0 + 100.0 * uniform());
      bench.send_dwell(dwell, samples);
    end
    drain(60000);
  endtask

endmodule
