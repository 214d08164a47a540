// =============================================================================
// dpm_range_mac.sv : range FIR multipliers and adder tree
// =============================================================================

module dpm_range_mac
  import dpm_pkg::*;
(
  input  logic                       clk,
  input  logic                       phase_a,
  input  logic                       phase_b,
  input  logic                       phase_c,
  input  logic [FIR_TAPS-1:0][15:0]  taps,
  input  logic [FIR_TAPS-1:0][19:0]  window,
  output logic [15:0]                filtered
);

  localparam int MULTS = 9;

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  logic [MULTS-1:0][15:0] coefficient;
  logic [MULTS-1:0][19:0] sample;
  logic [MULTS-1:0][33:0] product;

  // Phase A takes taps 0 to 8 and phase B taps 9 to 16. The ninth multiplier
  // has no tap in phase B and is fed zero.
  always_comb begin
    for (int i = 0; i < MULTS; i++) begin
      if (phase_b && i < MULTS - 1) begin
        coefficient[i] = taps[MULTS + i];
        sample[i]      = window[MULTS + i];
      end else if (phase_b) begin
        coefficient[i] = '0;
        sample[i]      = '0;
      end else begin
        coefficient[i] = taps[i];
        sample[i]      = window[i];
      end
    end
  end

  // Only y mod 2^34 reaches the output, so products keep 34 bits
  always_ff @(posedge clk) begin
    if (phase_a || phase_b) begin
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

  // The first half takes the rounding constant 2^17, the second the first half
  assign addend = phase_c ? partial : 34'h0_0002_0000;

  always_comb begin
    total = addend;
    for (int i = 0; i < MULTS; i++) begin
      total = total + product[i];
    end
  end

  always_ff @(posedge clk) begin
    if (phase_b) begin
      partial <= total;
    end
  end

  assign filtered = total[33:18];

endmodule
