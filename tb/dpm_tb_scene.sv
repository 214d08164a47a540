// =============================================================================
// dpm_tb_scene.sv : radar sample generator for the testbench
// =============================================================================

package dpm_tb_scene;

  timeunit 1ns;
  timeprecision 1ps;

  import dpm_model::*;

  localparam real PI = 3.14159265358979323846;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  function automatic real uniform();
    /* verilator no_inline_task */
    return real'($urandom) / 4294967296.0;
  endfunction

  // Sum of four uniforms, unit variance
  function automatic real gaussian();
    /* verilator no_inline_task */
    real total = 0.0;
    for (int i = 0; i < 4; i++)
      total += uniform();
    return (total - 2.0) * 1.7320508075688772;
  endfunction

  function automatic int clamp16(real value);
    /* verilator no_inline_task */
    if (value > 32767.0)
      return 32767;
    if (value < -32768.0)
      return -32768;
    return int'(value);
  endfunction

  function automatic int random_range(int low, int high);
    /* verilator no_inline_task */
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Samples
  // ---------------------------------------------------------------------------

  function automatic void clear_samples(ref in_queue_t samples, input int gates, input int pulses);
    /* verilator no_inline_task */
    samples.delete();
    for (int i = 0; i < gates * pulses; i++)
      samples.push_back('0);
  endfunction

  // One gate of a weather echo. Power sets the H amplitude in counts, zdr_db
  // the H to V power ratio, velocity the phase step per pulse in turns,
  // phidp the H minus V phase in turns, rho the H-V correlation, width the
  // relative amplitude of a random pulse-to-pulse component, and noise the
  // receiver noise per component in counts.
  function automatic void add_gate(ref in_queue_t samples, input int gates, input int pulses, input int gate,
                                   input real amplitude, input real zdr_db, input real velocity,
                                   input real phidp, input real rho, input real width, input real noise);
    /* verilator no_inline_task */
    real start = uniform();
    real ratio = $pow(10.0, -zdr_db / 20.0);
    real mix = $sqrt(1.0 - rho * rho);
    real angle;
    real signal_i;
    real signal_q;
    real own_i;
    real own_q;
    real h_i;
    real h_q;
    real v_i;
    real v_q;
    real turn = -2.0 * PI * phidp;
    real rotated_i;
    real rotated_q;

    for (int p = 0; p < pulses; p++) begin
      angle = 2.0 * PI * (start + velocity * real'(p));
      signal_i = amplitude * ($cos(angle) + width * gaussian() * 0.7071);
      signal_q = amplitude * ($sin(angle) + width * gaussian() * 0.7071);
      own_i = amplitude * gaussian() * 0.7071;
      own_q = amplitude * gaussian() * 0.7071;

      h_i = signal_i + noise * gaussian();
      h_q = signal_q + noise * gaussian();

      rotated_i = rho * signal_i + mix * own_i;
      rotated_q = rho * signal_q + mix * own_q;
      v_i = ratio * (rotated_i * $cos(turn) - rotated_q * $sin(turn)) + noise * gaussian();
      v_q = ratio * (rotated_i * $sin(turn) + rotated_q * $cos(turn)) + noise * gaussian();

      samples[p * gates + gate] = sample_word(clamp16(h_i), clamp16(h_q), clamp16(v_i), clamp16(v_q));
    end
  endfunction

  // Receiver noise alone
  function automatic void add_noise_gate(ref in_queue_t samples, input int gates, input int pulses,
                                         input int gate, input real noise);
    /* verilator no_inline_task */
    for (int p = 0; p < pulses; p++)
      samples[p * gates + gate] = sample_word(clamp16(noise * gaussian()), clamp16(noise * gaussian()),
                                              clamp16(noise * gaussian()), clamp16(noise * gaussian()));
  endfunction

  // Mixed scene: random cells of weather over noise
  function automatic void weather_ray(ref in_queue_t samples, input int gates, input int pulses, input real noise);
    /* verilator no_inline_task */
    real amplitude;
    real phidp = uniform();
    real velocity = uniform() - 0.5;
    real slope = 0.002 * uniform();

    clear_samples(samples, gates, pulses);
    for (int g = 0; g < gates; g++) begin
      if ((g / 32) % 3 == 2) begin
        add_noise_gate(samples, gates, pulses, g, noise);
      end else begin
        amplitude = noise * $pow(10.0, 3.0 * uniform());
        phidp += slope;
        velocity += 0.02 * gaussian();
        add_gate(samples, gates, pulses, g, amplitude, 4.0 * uniform() - 1.0, velocity,
                 phidp, 0.9 + 0.099 * uniform(), 0.3 * uniform(), noise);
      end
    end
  endfunction

  // Fully random words
  function automatic void random_ray(ref in_queue_t samples, input int gates, input int pulses);
    /* verilator no_inline_task */
    clear_samples(samples, gates, pulses);
    for (int i = 0; i < gates * pulses; i++)
      samples[i] = {$urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  // Smoothing filter whose taps sum to 16384 (Q1.14 unity)
  function automatic void smooth_taps(ref dwell_t d, input int span);
    /* verilator no_inline_task */
    int total = 0;
    int weight[17];
    for (int k = 0; k < 17; k++) begin
      weight[k] = (k >= 8 - span && k <= 8 + span) ? (span + 1 - ((k > 8) ? k - 8 : 8 - k)) : 0;
      total += weight[k];
    end
    for (int k = 0; k < 17; k++)
      d.taps[k] = 16'(16384 * weight[k] / total);

    // Rounding remainder goes to the centre tap
    total = 0;
    for (int k = 0; k < 17; k++)
      total += int'($signed(d.taps[k]));
    d.taps[8] = 16'(int'($signed(d.taps[8])) + 16384 - total);
  endfunction

  // Gains rise with the rhoHV bin; bins below 12 coast
  function automatic void rising_gains(ref dwell_t d, input int phase_gain, input int slope_gain);
    /* verilator no_inline_task */
    for (int b = 0; b < 16; b++) begin
      if (b < 12)
        d.gains[b] = '0;
      else
        d.gains[b] = {6'(slope_gain * (b - 10) / 5), 6'(phase_gain * (b - 10) / 5)};
    end
  endfunction

  function automatic dwell_t default_dwell(int gates, int pulses, int passes);
    /* verilator no_inline_task */
    dwell_t d = '0;
    d.gate_count = 10'(gates);
    d.pulse_count = 7'(pulses);
    d.prescale = 4'd4;
    d.pass_count = 3'(passes);
    d.outlier_run = 4'd6;
    d.outlier_threshold = 16'd200;
    d.noise_h = 32'd2000;
    d.noise_v = 32'd2100;
    d.z_offset = 16'(-1200);
    d.zdr_offset = 16'(35);
    d.phidp_offset = 16'(1000);
    d.snr_threshold = 16'(3 * 256);
    d.rho_threshold = 16'd52000;
    smooth_taps(d, 4);
    rising_gains(d, 16, 12);
    return d;
  endfunction

  function automatic dwell_t random_dwell(int gates, int pulses);
    /* verilator no_inline_task */
    dwell_t d = '0;
    d.gate_count = 10'(gates);
    d.pulse_count = 7'(pulses);
    d.prescale = 4'($urandom % 16);
    d.pass_count = 3'(random_range(1, 6));
    d.outlier_run = 4'(random_range(1, 15));
    d.outlier_threshold = 16'($urandom % 2048);
    d.noise_h = $urandom >> ($urandom % 32);
    d.noise_v = $urandom >> ($urandom % 32);
    d.z_offset = 16'($urandom);
    d.zdr_offset = 16'($urandom);
    d.phidp_offset = 16'($urandom);
    d.snr_threshold = 16'($urandom % 8192);
    d.rho_threshold = 16'($urandom);
    for (int k = 0; k < 17; k++)
      d.taps[k] = 16'($urandom);
    for (int b = 0; b < 16; b++)
      d.gains[b] = 12'($urandom);
    return d;
  endfunction

endpackage
