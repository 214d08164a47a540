// =============================================================================
// dpm_lag_terms.sv : product sums, prescale shift and term registers
// =============================================================================

module dpm_lag_terms
  import dpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   adv,
  input  logic [SAMPLE_CYC-1:0]  step,
  input  logic [3:0]             prescale,
  input  logic signed [31:0]     products [LANES],
  output logic signed [33:0]     terms    [6]
);

  // ---------------------------------------------------------------------------
  // Product sums of each group of four lanes
  // ---------------------------------------------------------------------------
  localparam int GROUPS = LANES / 4;

  logic signed [33:0] low_sum   [GROUPS];
  logic signed [33:0] high_sum  [GROUPS];
  logic signed [33:0] high_diff [GROUPS];
  logic signed [33:0] real_sum  [GROUPS];
  logic signed [33:0] imag_sum  [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic signed [33:0] p0;
    logic signed [33:0] p1;
    logic signed [33:0] p2;
    logic signed [33:0] p3;

    assign p0 = 34'(products[4*g]);
    assign p1 = 34'(products[4*g + 1]);
    assign p2 = 34'(products[4*g + 2]);
    assign p3 = 34'(products[4*g + 3]);

    assign low_sum[g]   = p0 + p1;
    assign high_sum[g]  = p2 + p3;
    assign high_diff[g] = p3 - p2;
    assign real_sum[g]  = low_sum[g] + high_sum[g];
    assign imag_sum[g]  = (p0 - p1) + (p2 - p3);
  end

  // ---------------------------------------------------------------------------
  // Prescale shifters
  // ---------------------------------------------------------------------------
  localparam int SHIFTERS = LANES / 2;

  logic signed [33:0] shift_in  [SHIFTERS];
  logic signed [33:0] shift_out [SHIFTERS];

  if (LANES == 8) begin : g_shift_eight
    assign shift_in[0] = step[1] ? real_sum[0] : low_sum[0];
    assign shift_in[1] = step[1] ? imag_sum[1] : high_sum[0];
    assign shift_in[2] = low_sum[1];
    assign shift_in[3] = high_diff[1];
  end else begin : g_shift_four
    always_comb begin
      if (step[2])
        shift_in[0] = real_sum[0];
      else if (step[3])
        shift_in[0] = imag_sum[0];
      else
        shift_in[0] = low_sum[0];
    end
    assign shift_in[1] = step[1] ? high_diff[0] : high_sum[0];
  end

  for (genvar s = 0; s < SHIFTERS; s++) begin : g_shift
    assign shift_out[s] = shift_in[s] >>> prescale;
  end

  // ---------------------------------------------------------------------------
  // Term registers, one clock gate per step
  // ---------------------------------------------------------------------------
  logic [SAMPLE_CYC-1:0] step_clk;

  for (genvar j = 0; j < SAMPLE_CYC; j++) begin : g_step_gate
    dpm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((adv & step[j]) | rst),
      .test_enable (scan_en),
      .gated_clk   (step_clk[j])
    );
  end

  logic signed [33:0] term_ph;
  logic signed [33:0] term_pv;
  logic signed [33:0] term_r1re;
  logic signed [33:0] term_r1im;
  logic signed [33:0] term_cre;
  logic signed [33:0] term_cim;

  if (LANES == 8) begin : g_terms_eight
    always_ff @(posedge step_clk[0]) begin
      term_ph  <= shift_out[0];
      term_pv  <= shift_out[1];
      term_cre <= shift_out[2];
      term_cim <= shift_out[3];
    end

    always_ff @(posedge step_clk[1]) begin
      term_r1re <= shift_out[0];
      term_r1im <= shift_out[1];
    end
  end else begin : g_terms_four
    always_ff @(posedge step_clk[0]) begin
      term_ph <= shift_out[0];
      term_pv <= shift_out[1];
    end

    always_ff @(posedge step_clk[1]) begin
      term_cre <= shift_out[0];
      term_cim <= shift_out[1];
    end

    always_ff @(posedge step_clk[2]) begin
      term_r1re <= shift_out[0];
    end

    always_ff @(posedge step_clk[3]) begin
      term_r1im <= shift_out[0];
    end
  end

  assign terms[0] = term_ph;
  assign terms[1] = term_pv;
  assign terms[2] = term_r1re;
  assign terms[3] = term_r1im;
  assign terms[4] = term_cre;
  assign terms[5] = term_cim;

endmodule
