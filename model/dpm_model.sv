// =============================================================================
// dpm_model.sv : bit-exact reference model of the moment processor
// =============================================================================

package dpm_model;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------
  localparam int TAP_COUNT     = 17;
  localparam int BIN_COUNT     = 16;
  localparam int KDP_PER_WORD  = 7;

  localparam logic [7:0] TYPE_DESCRIPTOR = 8'h01;
  localparam logic [7:0] TYPE_DATA       = 8'h02;

  localparam logic [1:0] KIND_MOMENT = 2'd1;
  localparam logic [1:0] KIND_KDP    = 2'd2;

  localparam int FLAG_LOW_SNR   = 0;
  localparam int FLAG_LOW_RHO   = 1;
  localparam int FLAG_SATURATED = 2;
  localparam int FLAG_ABORTED   = 3;
  localparam int FLAG_CLIP_H    = 4;
  localparam int FLAG_CLIP_V    = 5;

  localparam int RAY_LOW_SNR  = 0;
  localparam int RAY_REPLACED = 2;

  // Descriptor fields at their encoded widths, so that out-of-range values fit
  typedef struct packed {
    logic [9:0]   gate_count;
    logic [6:0]   pulse_count;
    logic [3:0]   prescale;
    logic [2:0]   pass_count;
    logic [3:0]   outlier_run;
    logic [15:0]  outlier_threshold;
    logic [31:0]  noise_h;
    logic [31:0]  noise_v;
    logic [15:0]  z_offset;
    logic [15:0]  zdr_offset;
    logic [15:0]  phidp_offset;
    logic [15:0]  snr_threshold;
    logic [15:0]  rho_threshold;
    logic [TAP_COUNT-1:0][15:0] taps;
    logic [BIN_COUNT-1:0][11:0] gains;
  } dwell_t;

  // Output word with m_last in bit 128
  typedef logic [128:0] out_word_t;
  typedef out_word_t    out_queue_t[$];
  typedef logic [63:0]  in_queue_t[$];

  // Final sums of one gate
  typedef struct packed {
    logic [31:0] ph;
    logic [31:0] pv;
    logic [31:0] r1re;
    logic [31:0] r1im;
    logic [31:0] cre;
    logic [31:0] cim;
    logic        aborted;
  } sums_t;

  // Base moments of one gate
  typedef struct packed {
    logic [15:0] z;
    logic [15:0] zdr;
    logic [15:0] velocity;
    logic [15:0] width;
    logic [15:0] rho;
    logic [15:0] phidp;
    logic [15:0] flags;
  } moments_t;

  // ===========================================================================
  // Packet building
  // ===========================================================================

  function automatic logic [63:0] header_word(logic [7:0] kind, logic [55:0] filler = '0);
    /* verilator no_inline_task */
    return {kind, filler};
  endfunction

  function automatic logic [63:0] sample_word(int hi, int hq, int vi, int vq);
    /* verilator no_inline_task */
    logic [15:0] a = 16'(hi);
    logic [15:0] b = 16'(hq);
    logic [15:0] c = 16'(vi);
    logic [15:0] d = 16'(vq);
    return {a, b, c, d};
  endfunction

  // Header and 13 field words; junk fills every bit that the format ignores
  function automatic in_queue_t descriptor_words(dwell_t d, logic [63:0] junk = '0);
    /* verilator no_inline_task */
    in_queue_t words;
    logic [63:0] word;

    words.push_back({TYPE_DESCRIPTOR, junk[55:0]});

    word = junk & 64'h0000_F0F8_F080_FC00;
    word[9:0]   = d.gate_count;
    word[22:16] = d.pulse_count;
    word[27:24] = d.prescale;
    word[34:32] = d.pass_count;
    word[43:40] = d.outlier_run;
    word[63:48] = d.outlier_threshold;
    words.push_back(word);

    words.push_back({d.noise_v, d.noise_h});

    word = junk & 64'hFFFF_0000_0000_0000;
    word[15:0]  = d.z_offset;
    word[31:16] = d.zdr_offset;
    word[47:32] = d.phidp_offset;
    words.push_back(word);

    word = junk & 64'hFFFF_FFFF_0000_0000;
    word[15:0]  = d.snr_threshold;
    word[31:16] = d.rho_threshold;
    words.push_back(word);

    for (int w = 0; w < 5; w++) begin
      word = (w == 4) ? (junk & 64'hFFFF_FFFF_FFFF_0000) : '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * w + lane < TAP_COUNT)
          word[16*lane +: 16] = d.taps[4*w + lane];
      end
      words.push_back(word);
    end

    for (int w = 0; w < 4; w++) begin
      word = junk & 64'hF000_F000_F000_F000;
      for (int lane = 0; lane < 4; lane++)
        word[16*lane +: 12] = d.gains[4*w + lane];
      words.push_back(word);
    end

    return words;
  endfunction

  // From release 2.1 a pass_count of 0 is valid and read as one pass, since
  // the ray descriptor loads 1 where the descriptor holds 0
  function automatic int ray_passes(dwell_t d);
    return (d.pass_count == 3'd0) ? 1 : int'(d.pass_count);
  endfunction

  function automatic bit descriptor_in_range(dwell_t d);
    /* verilator no_inline_task */
    return d.gate_count >= 1 && d.gate_count <= 512
        && d.pulse_count >= 8 && d.pulse_count <= 64
        && ray_passes(d) >= 1 && ray_passes(d) <= 6
        && d.outlier_run >= 1;
  endfunction

  // ===========================================================================
  // Tables
  // ===========================================================================
  // Every entry lies at least 0.0004 away from a rounding tie, so double
  // precision gives the exact integers.

  function automatic int log_correction(int i);
    real x = (real'(i) + 0.5) / 32.0;
    return int'(2048.0 * ($ln(1.0 + x) / $ln(2.0) - x));
  endfunction

  function automatic int atan_step(int i);
    return int'(1048576.0 * $atan(1.0 / real'(longint'(1) << i)) / (2.0 * 3.14159265358979323846));
  endfunction

  function automatic int width_table(int i);
    real value = ($sqrt(2.0) / 3.14159265358979323846) * $sqrt($ln(2.0) * real'(32 * i + 16) / 2048.0);
    if (value > 1.0)
      value = 1.0;
    return int'(65535.0 * value);
  endfunction

  function automatic int rho_table(int j);
    return int'(65535.0 * $pow(2.0, -real'(8 * j + 4) / 2048.0));
  endfunction

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint wrap_signed(longint value, int bits);
    longint span = longint'(1) << bits;
    longint result = value & (span - 1);
    if (result >= (span >> 1))
      result -= span;
    return result;
  endfunction

  // The formula reaches 65,544 for x near 2^32, beyond the 16 bits that the
  // format names; the value is kept whole.
  function automatic int log2_q(longint x);
    int e;
    longint m;
    int f;
    if (x <= 0)
      return 0;
    e = 31;
    while (((x >> e) & 1) == 0)
      e--;
    m = (x << (31 - e)) & 64'h7FFF_FFFF;
    f = int'(m >> 20);
    return 2048 * e + f + log_correction(f >> 6);
  endfunction

  function automatic longint to_db(longint d);
    return (d * 6165) >>> 14;
  endfunction

  // Vectoring CORDIC, returns the 16-bit angle and the magnitude
  function automatic void cordic(longint x, longint y, output int angle, output longint magnitude);
    longint cx = x;
    longint cy = y;
    longint nx;
    longint ny;
    int a = 0;
    if (cx < 0) begin
      cx = -cx;
      cy = -cy;
      a = 1 << 19;
    end
    for (int i = 0; i < 16; i++) begin
      if (cy >= 0) begin
        nx = cx + (cy >>> i);
        ny = cy - (cx >>> i);
        a = a + atan_step(i);
      end else begin
        nx = cx - (cy >>> i);
        ny = cy + (cx >>> i);
        a = a - atan_step(i);
      end
      cx = wrap_signed(nx, 34);
      cy = wrap_signed(ny, 34);
      a = int'(wrap_signed(a, 20));
    end
    angle = ((a + 8) >>> 4) & 16'hFFFF;
    magnitude = cx;
  endfunction

  function automatic int log_magnitude(longint magnitude);
    longint half = magnitude >> 1;
    if (half < 1)
      half = 1;
    return log2_q(half) + 2048 - 1474;
  endfunction

  // ===========================================================================
  // Lag array
  // ===========================================================================

  function automatic longint lane(logic [63:0] word, int index);
    return longint'($signed(word[63 - 16*index -: 16]));
  endfunction

  // Sums of every gate; gates from aborted_from on in the last pulse are zero
  function automatic void accumulate(dwell_t d, in_queue_t samples, int aborted_from, ref sums_t sums[$]);
    int gates = int'(d.gate_count);
    int pulses = int'(d.pulse_count);
    int shift = int'(d.prescale);
    longint acc[6];
    longint term[6];
    longint hi, hq, vi, vq;
    longint hi0, hq0, vi0, vq0;
    logic [63:0] word;
    logic [63:0] previous;
    bit zero;

    sums.delete();
    for (int g = 0; g < gates; g++) begin
      for (int k = 0; k < 6; k++)
        acc[k] = 0;
      previous = '0;
      zero = 0;

      for (int p = 0; p < pulses; p++) begin
        zero = (p == pulses - 1) && (g >= aborted_from);
        word = zero ? 64'd0 : samples[p * gates + g];
        hi = lane(word, 0);
        hq = lane(word, 1);
        vi = lane(word, 2);
        vq = lane(word, 3);
        hi0 = lane(previous, 0);
        hq0 = lane(previous, 1);
        vi0 = lane(previous, 2);
        vq0 = lane(previous, 3);

        term[0] = hi * hi + hq * hq;
        term[1] = vi * vi + vq * vq;
        term[2] = hi * hi0 + hq * hq0 + vi * vi0 + vq * vq0;
        term[3] = hq * hi0 - hi * hq0 + vq * vi0 - vi * vq0;
        term[4] = hi * vi + hq * vq;
        term[5] = hq * vi - hi * vq;
        if (p == 0) begin
          term[2] = 0;
          term[3] = 0;
        end
        for (int k = 0; k < 6; k++)
          term[k] = term[k] >>> shift;

        // Pulse 0 loads the shifted term through the same saturation
        for (int k = 0; k < 6; k++) begin
          acc[k] = (p == 0) ? term[k] : acc[k] + term[k];
          if (k < 2)
            acc[k] = saturate(acc[k], 0, 64'd4294967295);
          else
            acc[k] = saturate(acc[k], -64'sd2147483648, 64'sd2147483647);
        end
        previous = word;
      end

      sums.push_back('{ph: acc[0][31:0], pv: acc[1][31:0], r1re: acc[2][31:0], r1im: acc[3][31:0],
                       cre: acc[4][31:0], cim: acc[5][31:0], aborted: zero});
    end
  endfunction

  // ===========================================================================
  // Moment unit
  // ===========================================================================

  function automatic moments_t moments(dwell_t d, sums_t s);
    moments_t result;
    longint ph = longint'(s.ph);
    longint pv = longint'(s.pv);
    longint noise_h = longint'(d.noise_h);
    longint noise_v = longint'(d.noise_v);
    longint signal_h;
    longint signal_v;
    longint sum_half;
    int lh;
    int lv;
    int ls;
    int lc;
    int lp;
    int y;
    int shift;
    int index;
    int velocity;
    int phase;
    longint r1_magnitude;
    longint c_magnitude;
    longint value;
    int rho;
    logic [15:0] flags = '0;

    // Signal powers
    if (ph > noise_h) begin
      signal_h = ph - noise_h;
    end else begin
      signal_h = 1;
      flags[FLAG_CLIP_H] = 1;
    end
    if (pv > noise_v) begin
      signal_v = pv - noise_v;
    end else begin
      signal_v = 1;
      flags[FLAG_CLIP_V] = 1;
    end
    lh = log2_q(signal_h);
    lv = log2_q(signal_v);

    // Reflectivity and differential reflectivity
    value = to_db(lh) + longint'($signed(d.z_offset));
    result.z = 16'(saturate(value, -32768, 32767));
    value = to_db(lh - lv) + longint'($signed(d.zdr_offset));
    result.zdr = 16'(saturate(value, -32768, 32767));

    // Velocity and spectrum width
    cordic(longint'($signed(s.r1re)), longint'($signed(s.r1im)), velocity, r1_magnitude);
    result.velocity = 16'(velocity);
    sum_half = (signal_h + signal_v) >> 1;
    if (sum_half < 1)
      sum_half = 1;
    ls = log2_q(sum_half) + 2048;
    index = ls - log_magnitude(r1_magnitude);
    if (index < 0)
      index = 0;
    index = index >> 5;
    if (index > 255)
      index = 255;
    result.width = 16'(width_table(index));

    // Copolar correlation and differential phase
    cordic(longint'($signed(s.cre)), longint'($signed(s.cim)), phase, c_magnitude);
    lc = log_magnitude(c_magnitude);
    lp = (lh + lv) >> 1;
    if (flags[FLAG_CLIP_H] || flags[FLAG_CLIP_V]) begin
      rho = 0;
    end else if (lc >= lp) begin
      rho = 65535;
    end else begin
      y = lp - lc;
      shift = y >> 11;
      rho = (shift >= 16) ? 0 : (rho_table((y >> 3) & 255) >> shift);
    end
    result.rho = 16'(rho);
    result.phidp = 16'(phase + int'(d.phidp_offset));

    // Flags
    if (to_db(lh - log2_q(noise_h)) < longint'($signed(d.snr_threshold)))
      flags[FLAG_LOW_SNR] = 1;
    if (rho < int'(d.rho_threshold))
      flags[FLAG_LOW_RHO] = 1;
    if (s.ph == 32'hFFFF_FFFF || s.pv == 32'hFFFF_FFFF
        || s.r1re == 32'h8000_0000 || s.r1re == 32'h7FFF_FFFF
        || s.r1im == 32'h8000_0000 || s.r1im == 32'h7FFF_FFFF
        || s.cre == 32'h8000_0000 || s.cre == 32'h7FFF_FFFF
        || s.cim == 32'h8000_0000 || s.cim == 32'h7FFF_FFFF)
      flags[FLAG_SATURATED] = 1;
    flags[FLAG_ABORTED] = s.aborted;
    result.flags = flags;

    return result;
  endfunction

  // ===========================================================================
  // Range stage
  // ===========================================================================

  function automatic void range_filter(dwell_t d, moments_t m[$], ref logic [31:0] ray[$]);
    int gates = int'(d.gate_count);
    longint unwrapped[$];
    longint u;
    longint y;
    longint f;
    logic [15:0] previous;
    int position;

    // Gate 0 is unwrapped whatever its flags
    u = longint'(m[0].phidp);
    previous = m[0].phidp;
    unwrapped.push_back(u);

    // A low-SNR gate holds u and is not kept as the previous phase, so the
    // next gate without LOW_SNR steps from the last one without it
    for (int g = 1; g < gates; g++) begin
      if (!m[g].flags[FLAG_LOW_SNR]) begin
        u = wrap_signed(u + longint'($signed(16'(m[g].phidp - previous))), 20);
        previous = m[g].phidp;
      end
      unwrapped.push_back(u);
    end

    ray.delete();
    for (int g = 0; g < gates; g++) begin
      y = 0;
      for (int k = 0; k < TAP_COUNT; k++) begin
        position = g + k - 8;
        if (position < 0)
          position = 0;
        if (position > gates - 1)
          position = gates - 1;
        y += longint'($signed(d.taps[k])) * unwrapped[position];
      end
      f = (y + (longint'(1) << 17)) >>> 18;
      ray.push_back({16'(f), m[g].rho[15:8], 5'd0, 1'b0, m[g].flags[FLAG_LOW_RHO], m[g].flags[FLAG_LOW_SNR]});
    end
  endfunction

  // ===========================================================================
  // KDP estimator
  // ===========================================================================

  function automatic void kdp_track(dwell_t d, ref logic [31:0] ray[$], ref logic [15:0] kdp[$]);
    int gates = int'(d.gate_count);
    int passes = ray_passes(d);
    int run = int'(d.outlier_run);
    longint threshold = longint'(d.outlier_threshold) << 8;
    longint phi = 0;
    longint slope = 0;
    longint predicted;
    longint z;
    longint error;
    longint magnitude;
    int count;
    int gate;
    int direction;
    int bin;
    int gain_phase;
    int gain_slope;
    bit last_pass;
    logic [31:0] word;

    kdp.delete();
    for (int g = 0; g < gates; g++)
      kdp.push_back('0);

    for (int pass = 0; pass < passes; pass++) begin
      direction = ((passes - 1 - pass) % 2 == 0) ? 1 : -1;
      last_pass = (pass == passes - 1);
      count = 0;

      for (int step = 0; step < gates; step++) begin
        gate = (direction > 0) ? step : gates - 1 - step;
        word = ray[gate];
        z = longint'($signed(word[31:16])) <<< 8;
        bin = int'(word[15:12]);
        gain_phase = int'(d.gains[bin][5:0]);
        gain_slope = int'(d.gains[bin][11:6]);

        predicted = wrap_signed(phi + direction * (slope >>> 8), 24);
        error = wrap_signed(z - predicted, 24);
        magnitude = (error < 0) ? -error : error;

        if (pass == 0 && step == 0) begin
          // The first gate of pass 0 seeds the track whatever its flags
          phi = z;
          slope = 0;
          count = 0;
        end else if (word[RAY_REPLACED] || word[RAY_LOW_SNR]) begin
          phi = predicted;
          word[31:16] = 16'(predicted >>> 8);
          word[RAY_REPLACED] = 1'b1;
          ray[gate] = word;
        end else if (magnitude > threshold) begin
          count++;
          if (count == run) begin
            phi = z;
            slope = 0;
            count = 0;
          end else begin
            phi = predicted;
            word[31:16] = 16'(predicted >>> 8);
            word[RAY_REPLACED] = 1'b1;
            ray[gate] = word;
          end
        end else begin
          // The direction's sign goes on the product before the shift, since
          // the two orders round differently in a backward pass
          phi = wrap_signed(predicted + ((gain_phase * error) >>> 6), 24);
          slope = wrap_signed(slope + ((direction * gain_slope * error) >>> 2), 24);
          count = 0;
        end

        if (last_pass)
          kdp[gate] = 16'(slope >>> 8);
      end
    end
  endfunction

  // ===========================================================================
  // Whole ray
  // ===========================================================================

  // Words of one ray; aborted_from is the first last-pulse gate issued as a
  // zero sample (gate_count when the dwell completes).
  function automatic out_queue_t expected_ray(dwell_t d, in_queue_t samples, int aborted_from, int ray_number);
    /* verilator no_inline_task */
    out_queue_t words;
    sums_t sums[$];
    moments_t m[$];
    logic [31:0] ray[$];
    logic [15:0] kdp[$];
    int gates = int'(d.gate_count);
    int kdp_words = (gates + KDP_PER_WORD - 1) / KDP_PER_WORD;
    logic [127:0] word;
    int gate;

    accumulate(d, samples, aborted_from, sums);
    for (int g = 0; g < gates; g++)
      m.push_back(moments(d, sums[g]));
    range_filter(d, m, ray);
    kdp_track(d, ray, kdp);

    for (int g = 0; g < gates; g++) begin
      word = {KIND_MOMENT, 4'(ray_number), 10'(g),
              m[g].z, m[g].zdr, m[g].velocity, m[g].width, m[g].rho, m[g].phidp, m[g].flags};
      words.push_back({1'b0, word});
    end

    for (int k = 0; k < kdp_words; k++) begin
      word = '0;
      word[127:112] = {KIND_KDP, 4'(ray_number), 10'(KDP_PER_WORD * k)};
      for (int i = 0; i < KDP_PER_WORD; i++) begin
        gate = KDP_PER_WORD * k + i;
        if (gate < gates)
          word[111 - 16*i -: 16] = kdp[gate];
      end
      words.push_back({k == kdp_words - 1, word});
    end

    return words;
  endfunction

endpackage
