// =============================================================================
// dpm_cordic.sv : pipelined vectoring CORDIC, two iterations a stage
// =============================================================================

module dpm_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adv,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] half_magnitude,
  output logic [15:0] angle
);

  localparam int Stages = 9;

  typedef struct packed {
    logic [32:0] x;
    logic [33:0] y;
    logic [19:0] a;
  } vector_t;

  // ---------------------------------------------------------------------------
  // One rotation toward the x axis
  // ---------------------------------------------------------------------------
  function automatic vector_t rotate(vector_t v, int shift, logic [17:0] step);
    logic signed [33:0] x_in;
    logic signed [33:0] y_in;
    logic signed [33:0] x_out;
    vector_t            result;
    x_in = {1'b0, v.x};
    y_in = v.y;
    if (y_in >= 0) begin
      x_out    = x_in + (y_in >>> shift);
      result.y = y_in - (x_in >>> shift);
      result.a = v.a + {2'd0, step};
    end else begin
      x_out    = x_in - (y_in >>> shift);
      result.y = y_in + (x_in >>> shift);
      result.a = v.a - {2'd0, step};
    end
    result.x = x_out[32:0];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage valid chain
  // ---------------------------------------------------------------------------
  logic [Stages-2:0] valid;
  logic [Stages-1:0] load;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else if (adv)
      valid <= {valid[Stages-3:0], in_valid};
  end

  assign load = {valid, in_valid} & {Stages{adv}};

  logic [Stages-1:0] stage_clk;

  for (genvar s = 0; s < Stages; s++) begin : g_gate
    dpm_clock_gate u_cg (
      .clk         (clk),
      .enable      (load[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Angle steps
  // ---------------------------------------------------------------------------
  logic [17:0] step [16];

  for (genvar i = 0; i < 16; i++) begin : g_step
    dpm_tables_atan u_atan (
      .index (4'(i)),
      .step  (step[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 0: half-plane fold and iteration 0
  // ---------------------------------------------------------------------------
  // Stages 0 and 1 keep only the fold and rotation directions. The angle starts
  // in stage 2, because the first three steps leave its low bits constant.
  logic        fold;
  logic [33:0] x_wide;
  logic [33:0] y_wide;
  vector_t     folded;
  vector_t     turned_0;
  logic [32:1] x_0;
  logic [33:0] y_0;
  logic [1:0]  turns_0;
  vector_t     stage_0;

  assign fold = x[31];
  assign x_wide = {{2{x[31]}}, x};
  assign y_wide = {{2{y[31]}}, y};
  assign folded.x = fold ? 33'(-x_wide) : 33'(x_wide);
  assign folded.y = fold ? -y_wide : y_wide;
  assign folded.a = '0;
  assign turned_0 = rotate(folded, 0, step[0]);

  always_ff @(posedge stage_clk[0]) begin
    x_0     <= turned_0.x[32:1];
    y_0     <= turned_0.y;
    turns_0 <= {fold, ~folded.y[33]};
  end

  // Iteration 0 adds and subtracts the same two values, so x[0] equals y[0]
  assign stage_0 = {x_0, y_0[0], y_0, 20'd0};

  // ---------------------------------------------------------------------------
  // Stage 1: iterations 1 and 2
  // ---------------------------------------------------------------------------
  vector_t     turned_1;
  vector_t     turned_2;
  logic [32:0] x_1;
  logic [33:0] y_1;
  logic [3:0]  turns_1;

  assign turned_1 = rotate(stage_0, 1, step[1]);
  assign turned_2 = rotate(turned_1, 2, step[2]);

  always_ff @(posedge stage_clk[1]) begin
    x_1     <= turned_2.x;
    y_1     <= turned_2.y;
    turns_1 <= {turns_0, ~stage_0.y[33], ~turned_1.y[33]};
  end

  // ---------------------------------------------------------------------------
  // Stages 2 to 6: iterations 2s-1 and 2s
  // ---------------------------------------------------------------------------
  logic [19:0] start_angle;
  vector_t     entry [2:Stages-2];

  always_comb begin
    start_angle = turns_1[3] ? 20'h80000 : 20'h00000;
    for (int i = 0; i < 3; i++) begin
      if (turns_1[2 - i])
        start_angle = start_angle + {2'd0, step[i]};
      else
        start_angle = start_angle - {2'd0, step[i]};
    end
  end

  assign entry[2] = {x_1, y_1, start_angle};

  for (genvar s = 2; s < Stages - 2; s++) begin : g_stage
    vector_t first;
    vector_t second;

    assign first = rotate(entry[s], 2*s - 1, step[2*s - 1]);

    always_ff @(posedge stage_clk[s]) begin
      second <= rotate(first, 2*s, step[2*s]);
    end

    assign entry[s + 1] = second;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: iterations 13 and 14
  // ---------------------------------------------------------------------------
  // Iteration 15 reads y only through y >>> 15, so the low bits are dropped
  vector_t      turned_13;
  vector_t      turned_14;
  logic [32:0]  x_7;
  logic [33:15] y_7;
  logic [19:0]  a_7;

  assign turned_13 = rotate(entry[Stages-2], 13, step[13]);
  assign turned_14 = rotate(turned_13, 14, step[14]);

  always_ff @(posedge stage_clk[Stages-2]) begin
    x_7 <= turned_14.x;
    y_7 <= turned_14.y[33:15];
    a_7 <= turned_14.a;
  end

  // ---------------------------------------------------------------------------
  // Stage 8: iteration 15 and angle rounding
  // ---------------------------------------------------------------------------
  // The final step and the rounding constant 8 are added together, so the
  // 20-bit angle takes one adder.
  vector_t     rotated;
  logic [19:0] rounded;

  assign rotated = rotate({x_7, y_7, 15'd0, a_7}, 15, step[15]);
  assign rounded = y_7[33] ? a_7 + 20'd8 - {2'd0, step[15]} : a_7 + 20'd8 + {2'd0, step[15]};

  always_ff @(posedge stage_clk[Stages-1]) begin
    half_magnitude <= rotated.x[32:1];
    angle          <= rounded[19:4];
  end

endmodule
