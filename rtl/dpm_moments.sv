// =============================================================================
// dpm_moments.sv : base moments of one gate from its sums
// =============================================================================

module dpm_moments
  import dpm_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       adv,
  input  ray_t [1:0] rays,
  input  sums_t      sums,
  output moment_t    moment,
  output logic       busy
);

  // Register group n is loaded on the nth advancing edge after the gate's sums
  // arrive and is read in the two cycles that follow. Gates come at least two
  // advancing cycles apart, so a group holds its gate until both reads are done.
  localparam int Groups = 15;

  // ---------------------------------------------------------------------------
  // Fixed values
  // ---------------------------------------------------------------------------
  localparam logic [16:0] MagnitudeOffset = 17'd574;     // 2048 - 1474
  localparam logic [16:0] SumOffset       = 17'd1474;    // 2048 - 574

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------
  // Levels are below 2^17 in magnitude, so every result fits 16 bits
  function automatic logic signed [15:0] decibel(logic signed [17:0] level);
    logic signed [30:0] product;
    product = level * 31'sd6165;
    return product[29:14];
  endfunction

  function automatic logic [15:0] saturate(logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7fff;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // A power saturates only at its top; zero is an ordinary value
  function automatic logic at_bound(logic [31:0] value, logic is_signed);
    if (is_signed)
      return (value == 32'h8000_0000) || (value == 32'h7fff_ffff);
    else
      return value == 32'hffff_ffff;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and gate tokens
  // ---------------------------------------------------------------------------
  logic              rst_q;
  logic [Groups-2:0] token;
  logic              out_valid;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      token     <= '0;
      out_valid <= 1'b0;
    end else if (adv) begin
      token     <= {token[Groups-3:0], sums.valid};
      out_valid <= token[Groups-2];
    end
  end

  assign busy = (|token) | out_valid;

  // ---------------------------------------------------------------------------
  // Group clocks
  // ---------------------------------------------------------------------------
  logic [Groups-1:0] load;
  logic [Groups-1:0] group_clk;

  assign load = {token, sums.valid} & {Groups{adv}};

  for (genvar n = 0; n < Groups; n++) begin : g_gate
    dpm_clock_gate u_cg (
      .clk         (clk),
      .enable      (load[n] | rst_q),
      .test_enable (scan_en),
      .gated_clk   (group_clk[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Gate information carried to the output
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0] gate;
    logic       ray_end;
    logic       ray;
    logic       aborted;
    logic       saturated;
    logic       clip_h;
    logic       clip_v;
  } gate_info_t;

  typedef struct packed {
    gate_info_t  info;
    logic        low_snr;
    logic [15:0] z;
    logic [15:0] zdr;
  } gate_result_t;

  // ---------------------------------------------------------------------------
  // Group 0: capture
  // ---------------------------------------------------------------------------
  sums_t sums_q;

  always_ff @(posedge group_clk[0]) begin
    sums_q.gate    <= sums.gate;
    sums_q.ray_end <= sums.ray_end;
    sums_q.aborted <= sums.aborted;
    sums_q.ray     <= sums.ray;
    sums_q.ph      <= sums.ph;
    sums_q.pv      <= sums.pv;
    sums_q.r1_re   <= sums.r1_re;
    sums_q.r1_im   <= sums.r1_im;
    sums_q.c_re    <= sums.c_re;
    sums_q.c_im    <= sums.c_im;
  end

  assign sums_q.valid = token[0];

  // ---------------------------------------------------------------------------
  // Group 1: signal powers and sum flags
  // ---------------------------------------------------------------------------
  desc_t       desc_0;
  logic        clip_h;
  logic        clip_v;
  gate_info_t  info_1;
  logic [31:0] signal_h_1;
  logic [31:0] signal_v_1;

  assign desc_0 = rays[sums_q.ray].desc;
  assign clip_h = sums_q.ph <= desc_0.noise_h;
  assign clip_v = sums_q.pv <= desc_0.noise_v;

  always_ff @(posedge group_clk[1]) begin
    info_1.gate      <= sums_q.gate;
    info_1.ray_end   <= sums_q.ray_end;
    info_1.ray       <= sums_q.ray;
    info_1.aborted   <= sums_q.aborted;
    info_1.saturated <= at_bound(sums_q.ph, 1'b0) | at_bound(sums_q.pv, 1'b0) |
                        at_bound(sums_q.r1_re, 1'b1) | at_bound(sums_q.r1_im, 1'b1) |
                        at_bound(sums_q.c_re, 1'b1) | at_bound(sums_q.c_im, 1'b1);
    info_1.clip_h    <= clip_h;
    info_1.clip_v    <= clip_v;
    signal_h_1       <= clip_h ? 32'd1 : sums_q.ph - desc_0.noise_h;
    signal_v_1       <= clip_v ? 32'd1 : sums_q.pv - desc_0.noise_v;
  end

  // ---------------------------------------------------------------------------
  // Group 2: mean power
  // ---------------------------------------------------------------------------
  logic [31:0] noise_h_1;
  logic [32:0] signal_sum;
  logic [31:0] half_sum_2;
  logic        noise_zero_2;

  assign noise_h_1 = rays[info_1.ray].desc.noise_h;
  assign signal_sum = {1'b0, signal_h_1} + {1'b0, signal_v_1};

  always_ff @(posedge group_clk[2]) begin
    half_sum_2   <= signal_sum[32:1];
    noise_zero_2 <= ~|noise_h_1;
  end

  // ---------------------------------------------------------------------------
  // Power logarithms
  // ---------------------------------------------------------------------------
  // Each log2 unit takes two inputs of one gate in consecutive cycles: H power
  // then V power, and noise_h then the mean power. The units return L(1) for a
  // zero input, which only noise_h can be, so group 3 forces L(0) = 0 there.
  logic        log_first;
  logic [31:0] power_value;
  logic [31:0] noise_value;
  logic [16:0] power_log;
  logic [16:0] noise_log;

  assign log_first = token[1];
  assign power_value = log_first ? signal_h_1 : signal_v_1;
  assign noise_value = log_first ? noise_h_1 : half_sum_2;

  dpm_log2 u_log_power (
    .clk     (clk),
    .rst     (rst_q),
    .scan_en (scan_en),
    .enable  (load[2] | load[3]),
    .value   (power_value),
    .log     (power_log)
  );

  dpm_log2 u_log_noise (
    .clk     (clk),
    .rst     (rst_q),
    .scan_en (scan_en),
    .enable  (load[2] | load[3]),
    .value   (noise_value),
    .log     (noise_log)
  );

  // ---------------------------------------------------------------------------
  // Groups 3 and 4: logarithms
  // ---------------------------------------------------------------------------
  gate_info_t  info_3;
  logic [16:0] log_h_3;
  logic [16:0] log_noise_3;
  logic [16:0] log_v_4;
  logic [16:0] log_sum_4;

  always_ff @(posedge group_clk[3]) begin
    info_3      <= info_1;
    log_h_3     <= power_log;
    log_noise_3 <= noise_zero_2 ? 17'd0 : noise_log;
  end

  always_ff @(posedge group_clk[4]) begin
    log_v_4   <= power_log;
    log_sum_4 <= noise_log;
  end

  // ---------------------------------------------------------------------------
  // Group 5: decibels and mean levels
  // ---------------------------------------------------------------------------
  logic signed [17:0] level_h;
  logic signed [15:0] db_z;
  logic signed [17:0] ratio_hv;
  logic signed [17:0] ratio_noise;
  logic        [17:0] level_pair;
  gate_info_t         info_5;
  logic        [14:0] db_z_5;
  logic signed [15:0] db_zdr_5;
  logic signed [15:0] db_snr_5;
  logic signed [16:0] level_p_5;
  logic        [16:0] level_s_5;

  assign level_h = {1'b0, log_h_3};
  assign ratio_hv = {1'b0, log_h_3} - {1'b0, log_v_4};
  assign ratio_noise = {1'b0, log_h_3} - {1'b0, log_noise_3};
  assign level_pair = {1'b0, log_h_3} + {1'b0, log_v_4};
  assign db_z = decibel(level_h);

  always_ff @(posedge group_clk[5]) begin
    info_5    <= info_3;
    db_z_5    <= db_z[14:0];
    db_zdr_5  <= decibel(ratio_hv);
    db_snr_5  <= decibel(ratio_noise);
    level_p_5 <= level_pair[17:1] - MagnitudeOffset;
    level_s_5 <= log_sum_4 + SumOffset;
  end

  // ---------------------------------------------------------------------------
  // Group 6: offsets and LOW_SNR
  // ---------------------------------------------------------------------------
  desc_t        desc_5;
  gate_result_t result_6;

  assign desc_5 = rays[info_5.ray].desc;

  always_ff @(posedge group_clk[6]) begin
    result_6.info    <= info_5;
    result_6.low_snr <= db_snr_5 < signed'(desc_5.snr_threshold);
    result_6.z       <= saturate({3'd0, db_z_5} + 18'(signed'(desc_5.z_offset)));
    result_6.zdr     <= saturate(18'(db_zdr_5) + 18'(signed'(desc_5.zdr_offset)));
  end

  // ---------------------------------------------------------------------------
  // Groups 7 to 10: levels and results wait for the CORDIC
  // ---------------------------------------------------------------------------
  logic signed [16:0] level_p_7;
  logic        [16:0] level_s_7;
  gate_result_t       result_8;
  logic signed [16:0] level_p_9;
  logic        [16:0] level_s_9;

  always_ff @(posedge group_clk[7]) begin
    level_p_7 <= level_p_5;
    level_s_7 <= level_s_5;
  end

  always_ff @(posedge group_clk[8]) begin
    result_8 <= result_6;
  end

  always_ff @(posedge group_clk[9]) begin
    level_p_9 <= level_p_7;
    level_s_9 <= level_s_7;
  end

  // ---------------------------------------------------------------------------
  // Shared CORDIC
  // ---------------------------------------------------------------------------
  // The lag-1 vector enters in the capture cycle and the cross vector in the
  // cycle after, so each result leaves one cycle after the other.
  logic [31:0] vector_x;
  logic [31:0] vector_y;
  logic [31:0] half_magnitude;
  logic [15:0] angle;

  assign vector_x = sums_q.valid ? sums_q.r1_re : sums_q.c_re;
  assign vector_y = sums_q.valid ? sums_q.r1_im : sums_q.c_im;

  dpm_cordic u_cordic (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .adv            (adv),
    .in_valid       (sums_q.valid | token[1]),
    .x              (vector_x),
    .y              (vector_y),
    .half_magnitude (half_magnitude),
    .angle          (angle)
  );

  // ---------------------------------------------------------------------------
  // Magnitude logarithm
  // ---------------------------------------------------------------------------
  logic [16:0] magnitude_log;

  dpm_log2 u_log_magnitude (
    .clk     (clk),
    .rst     (rst_q),
    .scan_en (scan_en),
    .enable  (load[10] | load[11]),
    .value   (half_magnitude),
    .log     (magnitude_log)
  );

  // ---------------------------------------------------------------------------
  // Group 10: velocity
  // ---------------------------------------------------------------------------
  gate_result_t       result_10;
  logic signed [16:0] level_p_10;
  logic        [15:0] velocity_10;

  always_ff @(posedge group_clk[10]) begin
    result_10   <= result_8;
    level_p_10  <= level_p_9;
    velocity_10 <= angle;
  end

  // ---------------------------------------------------------------------------
  // Group 11: width index and PhiDP
  // ---------------------------------------------------------------------------
  logic signed [17:0] width_level;
  logic        [7:0]  width_index_11;
  logic        [15:0] phidp_11;

  assign width_level = {1'b0, level_s_9} - {1'b0, magnitude_log};

  always_ff @(posedge group_clk[11]) begin
    if (width_level < 0)
      width_index_11 <= 8'd0;
    else if (width_level[17:5] > 13'd255)
      width_index_11 <= 8'd255;
    else
      width_index_11 <= width_level[12:5];
    phidp_11 <= angle + rays[result_10.info.ray].desc.phidp_offset;
  end

  // ---------------------------------------------------------------------------
  // Group 12: width and rhoHV decay
  // ---------------------------------------------------------------------------
  logic        [15:0] width_value;
  logic signed [17:0] decay;
  gate_result_t       result_12;
  logic        [15:0] velocity_12;
  logic        [15:0] width_12;
  logic               rho_full_12;
  logic               rho_zero_12;
  logic        [7:0]  rho_index_12;
  logic        [3:0]  rho_shift_12;

  dpm_tables_width u_width (
    .index (width_index_11),
    .width (width_value)
  );

  assign decay = 18'(level_p_10) - {1'b0, magnitude_log};

  // A clipped channel carries no signal to correlate
  logic clip_10;

  assign clip_10 = result_10.info.clip_h | result_10.info.clip_v;

  always_ff @(posedge group_clk[12]) begin
    result_12    <= result_10;
    velocity_12  <= velocity_10;
    width_12     <= width_value;
    rho_full_12  <= (decay <= 0) & ~clip_10;
    rho_zero_12  <= (decay[17:15] != 3'd0) | clip_10;
    rho_index_12 <= decay[10:3];
    rho_shift_12 <= decay[14:11];
  end

  // ---------------------------------------------------------------------------
  // Group 13: rhoHV
  // ---------------------------------------------------------------------------
  logic [15:0] rho_value;
  logic [15:0] rho_13;
  logic [15:0] phidp_13;

  dpm_tables_rho u_rho (
    .index (rho_index_12),
    .rho   (rho_value)
  );

  always_ff @(posedge group_clk[13]) begin
    if (rho_full_12)
      rho_13 <= 16'hffff;
    else if (rho_zero_12)
      rho_13 <= 16'd0;
    else
      rho_13 <= rho_value >> rho_shift_12;
    phidp_13 <= phidp_11;
  end

  // ---------------------------------------------------------------------------
  // Group 14: moment word
  // ---------------------------------------------------------------------------
  gate_result_t result_14;
  logic [15:0]  velocity_14;
  logic [15:0]  width_14;
  logic [15:0]  rho_14;
  logic [15:0]  phidp_14;
  logic         low_rho_14;

  always_ff @(posedge group_clk[14]) begin
    result_14   <= result_12;
    velocity_14 <= velocity_12;
    width_14    <= width_12;
    rho_14      <= rho_13;
    phidp_14    <= phidp_13;
    low_rho_14  <= rho_13 < rays[result_12.info.ray].desc.rho_threshold;
  end

  // Valid is shown only in advancing cycles, so a stalled word is taken once
  always_comb begin
    moment          = '0;
    moment.valid    = out_valid & adv;
    moment.gate     = result_14.info.gate;
    moment.ray_end  = result_14.info.ray_end;
    moment.ray      = result_14.info.ray;
    moment.z        = result_14.z;
    moment.zdr      = result_14.zdr;
    moment.velocity = velocity_14;
    moment.width    = width_14;
    moment.rho      = rho_14;
    moment.phidp    = phidp_14;
    moment.flags[FLAG_LOW_SNR]   = result_14.low_snr;
    moment.flags[FLAG_LOW_RHO]   = low_rho_14;
    moment.flags[FLAG_SATURATED] = result_14.info.saturated;
    moment.flags[FLAG_ABORTED]   = result_14.info.aborted;
    moment.flags[FLAG_CLIP_H]    = result_14.info.clip_h;
    moment.flags[FLAG_CLIP_V]    = result_14.info.clip_v;
  end

endmodule
