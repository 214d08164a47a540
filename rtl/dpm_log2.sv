// =============================================================================
// dpm_log2.sv : two-stage log2 in Q5.11, zero taken as one
// =============================================================================

module dpm_log2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] value,
  output logic [16:0] log
);

  // ---------------------------------------------------------------------------
  // Normalize
  // ---------------------------------------------------------------------------
  logic [31:0] shifted [6];
  logic [4:0]  zeros;

  assign shifted[0] = value;

  for (genvar level = 0; level < 5; level++) begin : g_normalize
    localparam int Span = 16 >> level;

    assign zeros[4 - level] = ~|shifted[level][31 -: Span];
    assign shifted[level + 1] = zeros[4 - level] ? (shifted[level] << Span) : shifted[level];
  end

  // ---------------------------------------------------------------------------
  // Exponent and fraction register
  // ---------------------------------------------------------------------------
  logic        stage_clk;
  logic [4:0]  exponent;
  logic [10:0] fraction;

  dpm_clock_gate u_cg (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // A zero input shifts through every level and comes out as L(1)
  always_ff @(posedge stage_clk) begin
    exponent <= ~zeros;
    fraction <= shifted[5][30:20];
  end

  // ---------------------------------------------------------------------------
  // Correction and sum
  // ---------------------------------------------------------------------------
  logic [7:0] correction;

  dpm_tables_log u_table (
    .index      (fraction[10:6]),
    .correction (correction)
  );

  assign log = {1'b0, exponent, fraction} + {9'd0, correction};

endmodule
