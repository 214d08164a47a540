// =============================================================================
// dpm_lag_accumulator.sv : saturating add of one term to a sum
// =============================================================================

module dpm_lag_accumulator #(
  parameter bit POWER = 1'b0
) (
  input  logic               [31:0] sum,
  input  logic signed        [33:0] term,
  output logic               [31:0] total
);

  logic signed [34:0] base;
  logic signed [34:0] extended;

  // Powers are unsigned sums of squares, so their terms are never negative
  // and only the upper bound can be reached.
  if (POWER) begin : g_power
    assign base     = {3'b000, sum};
    assign extended = base + term;
    assign total    = (extended[34:32] != 3'b000) ? 32'hFFFF_FFFF : extended[31:0];
  end else begin : g_signed
    logic overflow;

    assign base     = {{3{sum[31]}}, sum};
    assign extended = base + term;
    assign overflow = (extended[34:31] != 4'b0000) & (extended[34:31] != 4'b1111);

    always_comb begin
      if (!overflow)
        total = extended[31:0];
      else if (extended[34])
        total = 32'h8000_0000;
      else
        total = 32'h7FFF_FFFF;
    end
  end

endmodule
