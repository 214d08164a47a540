// =============================================================================
// dpm_lag_lanes.sv : multiplier lanes with operand and product registers
// =============================================================================

module dpm_lag_lanes
  import dpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   adv,
  input  logic [SAMPLE_CYC-1:0]  load_step,
  input  logic [SAMPLE_CYC-1:0]  product_step,
  input  logic [63:0]            current,
  input  logic [63:0]            previous,
  output logic signed [31:0]     products [LANES]
);

  // ---------------------------------------------------------------------------
  // Operand orders
  // ---------------------------------------------------------------------------
  // Lane k of a group of four takes element k of each order. The swapped
  // order (hq, hi, vq, vi) of the multiplicands pairs with the crossed
  // multipliers for the cross-correlation and with the previous sample for
  // the imaginary lag-1 part. Every multiplicand is then a current value, and
  // the previous sample only feeds the multiplier side.
  logic [15:0]       hi;
  logic [15:0]       hq;
  logic [15:0]       vi;
  logic [15:0]       vq;
  logic [3:0][15:0]  direct;
  logic [3:0][15:0]  crossed;
  logic [3:0][15:0]  lagged;

  assign hi      = current[63:48];
  assign hq      = current[47:32];
  assign vi      = current[31:16];
  assign vq      = current[15:0];
  assign direct  = {vq, vi, hq, hi};
  assign crossed = {hq, hi, vi, vq};
  assign lagged  = {previous[15:0], previous[31:16], previous[47:32], previous[63:48]};

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  logic               multiplicand_load;
  logic               multiplier_load;
  logic               multiplicand_clk;
  logic               multiplier_clk;
  logic signed [15:0] multiplicand [LANES];
  logic signed [15:0] multiplier   [LANES];

  if (LANES == 8) begin : g_eight
    logic [3:0][15:0] swapped;

    // Step 0 forms the lag-0 products, step 1 the lag-1 products
    assign swapped           = {vi, vq, hi, hq};
    assign multiplicand_load = load_step[0];
    assign multiplier_load   = |load_step;

    always_ff @(posedge multiplicand_clk) begin
      for (int k = 0; k < 4; k++) begin
        multiplicand[k]     <= direct[k];
        multiplicand[k + 4] <= swapped[k];
      end
    end

    always_ff @(posedge multiplier_clk) begin
      for (int k = 0; k < 4; k++) begin
        if (load_step[0]) begin
          multiplier[k]     <= direct[k];
          multiplier[k + 4] <= crossed[k];
        end else begin
          multiplier[k]     <= lagged[k];
          multiplier[k + 4] <= lagged[k];
        end
      end
    end
  end else begin : g_four
    // Steps 0 to 3: powers, cross-correlation, lag-1 real, lag-1 imaginary.
    // Step 3 keeps the multipliers of step 2.
    assign multiplicand_load = |load_step;
    assign multiplier_load   = |load_step[2:0];

    always_ff @(posedge multiplicand_clk) begin
      for (int k = 0; k < 4; k++) begin
        if (load_step[0])
          multiplicand[k] <= direct[k];
        else
          multiplicand[k] <= multiplicand[k ^ 1];
      end
    end

    always_ff @(posedge multiplier_clk) begin
      for (int k = 0; k < 4; k++) begin
        if (load_step[0])
          multiplier[k] <= direct[k];
        else if (load_step[1])
          multiplier[k] <= crossed[k];
        else
          multiplier[k] <= lagged[k];
      end
    end
  end

  dpm_clock_gate u_multiplicand_gate (
    .clk         (clk),
    .enable      ((adv & multiplicand_load) | rst),
    .test_enable (scan_en),
    .gated_clk   (multiplicand_clk)
  );

  dpm_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      ((adv & multiplier_load) | rst),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  // ---------------------------------------------------------------------------
  // Multipliers and product registers
  // ---------------------------------------------------------------------------
  logic product_clk;

  dpm_clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((adv & (|product_step)) | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < LANES; k++) begin
      products[k] <= multiplicand[k] * multiplier[k];
    end
  end

endmodule
