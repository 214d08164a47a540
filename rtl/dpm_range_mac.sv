// =============================================================================
// dpm_range_mac.sv : range FIR multipliers and adder tree
// =============================================================================

module dpm_range_mac
  import dpm_pkg::*;
(
  input  logic                       clk,
  input  logic [SAMPLE_CYC:0]        phase,
  input  logic [FIR_TAPS-1:0][15:0]  taps,
  input  logic [FIR_TAPS-1:0][19:0]  window,
  output logic [15:0]                filtered
);

  localparam int MULTS = (FIR_TAPS + SAMPLE_CYC - 1) / SAMPLE_CYC;

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------
  logic [MULTS-1:0][15:0] coefficient;
  logic [MULTS-1:0][19:0] sample;
  logic [MULTS-1:0][33:0] product;
  logic                   multiply;

  // Pass p gives multiplier i tap p * MULTS + i. Slots past the last tap get a
  // zero coefficient, which zeroes their product.
  always_comb begin
    for (int i = 0; i < MULTS; i++) begin
      coefficient[i] = '0;
      sample[i]      = '0;
      for (int p = 0; p < SAMPLE_CYC; p++) begin
        if (p * MULTS + i < FIR_TAPS) begin
          if (phase[p]) begin
            coefficient[i] = coefficient[i] | taps[p * MULTS + i];
            sample[i]      = sample[i] | window[p * MULTS + i];
          end
        end
      end
    end
  end

  assign multiply = |phase[SAMPLE_CYC-1:0];

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // Only y mod 2^34 reaches the output, so products keep 34 bits
  always_ff @(posedge clk) begin
    if (multiply) begin
      for (int i = 0; i < MULTS; i++) begin
        product[i] <= 34'($signed(coefficient[i]) * $signed(sample[i]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree and accumulator
  // ---------------------------------------------------------------------------
  logic [33:0] partial;
  logic [33:0] addend;
  logic [33:0] total;

  // The first pass takes the rounding constant 2^17, each later one the sum so far
  assign addend = phase[1] ? 34'h0_0002_0000 : partial;

  always_comb begin
    total = addend;
    for (int i = 0; i < MULTS; i++) begin
      total = total + product[i];
    end
  end

  always_ff @(posedge clk) begin
    if (|phase[SAMPLE_CYC-1:1]) begin
      partial <= total;
    end
  end

  assign filtered = total[33:18];

endmodule
