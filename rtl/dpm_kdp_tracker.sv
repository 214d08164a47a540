// =============================================================================
// dpm_kdp_tracker.sv : two-stage phase and slope tracker
// =============================================================================

module dpm_kdp_tracker
  import dpm_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        stage1_valid,
  input  logic [31:0]                 word,
  input  logic                        forward,
  input  logic                        seed,
  input  logic                        pass_end,
  input  logic [15:0]                 outlier_threshold,
  input  logic [3:0]                  outlier_run,
  input  logic [GAIN_BINS-1:0][11:0]  gains,
  input  logic                        stage2_valid,
  output logic                        write_back,
  output logic [31:0]                 write_word,
  output logic [15:0]                 kdp
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [23:0] phase;
  logic [23:0] slope;
  logic [3:0]  outliers;
  logic        run_hit;

  // ---------------------------------------------------------------------------
  // Stage 1: prediction, innovation and outlier decision
  // ---------------------------------------------------------------------------
  logic [23:0] measured;
  logic        replaced;
  logic [23:0] slope_step;
  logic [23:0] predicted;
  logic [23:0] step_term;
  logic [23:0] step_carry;
  logic [23:0] innovation;
  logic [25:0] innovation_wide;
  logic [25:0] threshold_wide;
  logic        outlier;
  logic        reseed;
  logic        coast;
  logic [11:0] gain;
  logic [3:0]  outliers_next;

  assign measured   = {word[31:16], 8'h00};
  // A gate whose stored REPLACED or LOW_SNR flag is set coasts
  assign replaced   = word[2] | word[0];
  assign slope_step = {{8{slope[23]}}, slope[23:8]};
  assign predicted  = forward ? phase + slope_step : phase - slope_step;

  // The innovation is summed from the measurement, the complemented phase and
  // the signed step in one adder, not from the prediction, which would put two
  // carry chains in series before the outlier compare.
  assign step_term  = forward ? ~slope_step : slope_step;
  assign step_carry = forward ? 24'd2 : 24'd1;
  assign innovation = measured + ~phase + step_term + step_carry;

  assign innovation_wide = {{2{innovation[23]}}, innovation};
  assign threshold_wide  = {2'b00, outlier_threshold, 8'h00};
  assign outlier         = ($signed(innovation_wide) > $signed(threshold_wide))
                         | ($signed(innovation_wide + threshold_wide) < 0);

  // The first gate of pass 0 seeds phase from the measurement with zero slope,
  // which is the re-seed outcome
  assign reseed     = seed | (~replaced & outlier & run_hit);
  assign coast      = ~seed & (replaced | outlier);
  assign write_back = stage1_valid & ~seed & (replaced | (outlier & ~run_hit));
  assign write_word = {predicted[23:8], word[15:3], 1'b1, word[1:0]};
  assign gain       = gains[word[15:12]];

  always_comb begin
    if (seed || pass_end) begin
      outliers_next = '0;
    end else if (replaced) begin
      outliers_next = outliers;
    end else if (outlier && !run_hit) begin
      outliers_next = outliers + 4'd1;
    end else begin
      outliers_next = '0;
    end
  end

  logic [23:0] stage1_predicted;
  logic [23:0] stage1_innovation;
  logic [15:0] stage1_measured;
  logic        stage1_reseed;
  logic        stage1_coast;
  logic [5:0]  stage1_phase_gain;
  logic [5:0]  stage1_slope_gain;
  logic        stage1_forward;

  // Stage 2 always follows stage 1 by one cycle, so these registers load in
  // every cycle and need no enable multiplexer.
  always_ff @(posedge clk) begin
    stage1_predicted  <= predicted;
    stage1_innovation <= innovation;
    stage1_measured   <= word[31:16];
    stage1_reseed     <= reseed;
    stage1_coast      <= coast;
    stage1_phase_gain <= gain[5:0];
    stage1_slope_gain <= gain[11:6];
    stage1_forward    <= forward;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      outliers <= outliers_next;
    end
  end

  // The count compare is one cycle ahead of its use, outside the loop
  always_ff @(posedge clk) begin
    run_hit <= (outliers + 4'd1) == outlier_run;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: gains
  // ---------------------------------------------------------------------------
  logic [29:0] phase_sum;
  logic [25:0] slope_sum;
  logic [25:0] slope_product;
  logic [23:0] slope_innovation;

  // A backward pass negates the slope product before the shift. The
  // innovation is complemented and g2 added once, which gives -(g2 * e)
  // exactly and keeps the sign off the slope register's own path. The
  // direction is the one that stage 1 predicted under, since the live one
  // has already turned for the last gate of a pass.
  assign slope_innovation = stage1_forward ? stage1_innovation : ~stage1_innovation;

  // Each 6 x 24 product is six shifted, masked copies of the innovation. A
  // coasting gate selects the prediction after the sum, which keeps the
  // outlier decision off the multiplier inputs.
  always_comb begin
    phase_sum     = {stage1_predicted, 6'h00};
    slope_product = stage1_forward ? 26'd0 : 26'(stage1_slope_gain);
    for (int i = 0; i < 6; i++) begin
      phase_sum     = phase_sum + ({30{stage1_phase_gain[i]}} & (30'($signed(stage1_innovation)) << i));
      slope_product = slope_product + ({26{stage1_slope_gain[i]}} & (26'($signed(slope_innovation)) << i));
    end
    slope_sum = {slope, 2'b00} + slope_product;
  end

  // Phase and slope take their clock only in stage 2 cycles, which keeps the
  // stage 2 enable out of their input multiplexers. The gate is not forced on
  // in reset, since neither register has one.
  logic state_clk;

  dpm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (stage1_reseed) begin
      phase <= {stage1_measured, 8'h00};
      slope <= '0;
    end else if (stage1_coast) begin
      phase <= stage1_predicted;
    end else begin
      phase <= phase_sum[29:6];
      slope <= slope_sum[25:2];
    end
  end

  assign kdp = slope[23:8];

endmodule
