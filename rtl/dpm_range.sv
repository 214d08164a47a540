// =============================================================================
// dpm_range.sv : PhiDP unwrap, range FIR and ray SRAM writer
// =============================================================================

module dpm_range
  import dpm_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       adv,
  input  ray_t [1:0] rays,
  input  moment_t    moment,
  output ray_write_t ray_write,
  output logic       ray_done,
  output logic       ray_done_slot,
  output logic       busy
);

  localparam int CENTER = FIR_TAPS / 2;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic        take;
  logic        accept;
  logic [8:0]  input_gate;
  logic        input_end;
  logic        slot;
  logic [15:0] input_phidp;
  logic [9:0]  input_side;

  assign take = moment.valid & adv;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      accept <= 1'b0;
    end else begin
      accept <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_gate  <= moment.gate;
      input_end   <= moment.ray_end;
      slot        <= moment.ray;
      input_phidp <= moment.phidp;
      input_side  <= {moment.rho[15:8], moment.flags[FLAG_LOW_RHO], moment.flags[FLAG_LOW_SNR]};
    end
  end

  // ---------------------------------------------------------------------------
  // Steps and flush
  // ---------------------------------------------------------------------------
  logic                first_gate;
  logic                step;
  logic                flush_step;
  logic [3:0]          flush_left;
  logic [SAMPLE_CYC:0] phase;
  logic                open;

  assign first_gate = input_gate == '0;

  // Each step holds the window for SAMPLE_CYC cycles of multiplier passes.
  // Flush steps replicate the end gate at that spacing. No moment can arrive
  // during a flush, because the sequencer holds the next ray's last pulse
  // until this ray's KDP words are out.
  assign flush_step = (flush_left != '0) & ~(|phase[SAMPLE_CYC-2:0]);
  assign step       = accept | flush_step;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_left <= '0;
      phase      <= '0;
      open       <= 1'b0;
    end else begin
      phase <= {phase[SAMPLE_CYC-1:0], step};

      if (take) begin
        open <= 1'b1;
      end else if (ray_done) begin
        open <= 1'b0;
      end

      if (accept && input_end) begin
        flush_left <= 4'(CENTER);
      end else if (flush_step) begin
        flush_left <= flush_left - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Taps of the ray
  // ---------------------------------------------------------------------------
  logic                      taps_clk;
  logic [FIR_TAPS-1:0][15:0] taps;

  dpm_clock_gate u_cg_taps (
    .clk         (clk),
    .enable      ((accept & first_gate) | rst_q),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  // A local copy keeps the descriptor route off the multiplier paths
  always_ff @(posedge taps_clk) begin
    if (accept && first_gate) begin
      taps <= rays[slot].desc.taps;
    end
  end

  // ---------------------------------------------------------------------------
  // Unwrap and window
  // ---------------------------------------------------------------------------
  logic                      window_clk;
  logic [FIR_TAPS-1:0][19:0] window;
  logic [CENTER:0][9:0]      side;
  logic [15:0]               phidp_last;
  logic [15:0]               phase_step;
  logic [19:0]               unwrapped;
  logic [9:0]                position;
  logic [9:0]                position_next;
  logic                      hold_phase;

  dpm_clock_gate u_cg_window (
    .clk         (clk),
    .enable      (step | rst_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Release 1.3: a low-SNR gate other than gate 0 takes no phase step and is
  // not kept as the previous phase, so the next gate steps from the last
  // gate without LOW_SNR
  assign hold_phase = input_side[0] & ~first_gate;
  assign phase_step = hold_phase ? 16'h0000 : input_phidp - phidp_last;
  assign unwrapped  = first_gate ? {4'h0, input_phidp}
                                 : window[FIR_TAPS-1] + {{4{phase_step[15]}}, phase_step};

  assign position_next = accept ? {1'b0, input_gate} : position + 10'd1;

  // Window entry 16 is the newest gate and entry 8 the gate being filtered.
  // Gate 0 fills the whole window, which replicates it below the ray start.
  always_ff @(posedge window_clk) begin
    if (accept && first_gate) begin
      for (int k = 0; k < FIR_TAPS; k++) begin
        window[k] <= unwrapped;
      end
    end else if (step) begin
      for (int k = 0; k < FIR_TAPS - 1; k++) begin
        window[k] <= window[k + 1];
      end
      window[FIR_TAPS-1] <= accept ? unwrapped : window[FIR_TAPS-1];
    end

    if (step) begin
      for (int k = 0; k < CENTER; k++) begin
        side[k] <= side[k + 1];
      end
      side[CENTER] <= accept ? input_side : side[CENTER];
      position     <= position_next;
    end

    if (accept && !hold_phase) begin
      phidp_last <= input_phidp;
    end
  end

  // ---------------------------------------------------------------------------
  // Output gate tracking
  // ---------------------------------------------------------------------------
  logic       emit_a;
  logic [8:0] gate_a;
  logic       last_a;
  logic       emit_b;
  logic [8:0] gate_b;
  logic       last_b;
  logic [9:0] side_b;

  // Stage B is taken in the first pass and still holds in the write cycle,
  // because the next first pass comes at least SAMPLE_CYC cycles later.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      emit_a <= 1'b0;
      emit_b <= 1'b0;
    end else begin
      if (step) begin
        emit_a <= position_next >= 10'(CENTER);
      end
      if (phase[0]) begin
        emit_b <= emit_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      gate_a <= 9'(position_next - 10'(CENTER));
      last_a <= flush_step & (flush_left == 4'd1);
    end
    if (phase[0]) begin
      gate_b <= gate_a;
      last_b <= last_a;
      side_b <= side[0];
    end
  end

  // ---------------------------------------------------------------------------
  // FIR
  // ---------------------------------------------------------------------------
  logic [15:0] filtered;

  dpm_range_mac u_mac (
    .clk      (clk),
    .phase    (phase),
    .taps     (taps),
    .window   (window),
    .filtered (filtered)
  );

  // ---------------------------------------------------------------------------
  // Ray SRAM write and completion
  // ---------------------------------------------------------------------------
  logic        write_valid;
  logic        write_slot;
  logic [8:0]  write_gate;
  logic [15:0] write_phase;
  logic [9:0]  write_side;
  logic        write_last;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_valid   <= 1'b0;
      write_last    <= 1'b0;
      ray_done      <= 1'b0;
      ray_done_slot <= 1'b0;
    end else begin
      write_valid <= phase[SAMPLE_CYC] & emit_b;
      write_last  <= phase[SAMPLE_CYC] & emit_b & last_b;
      ray_done    <= write_last;
      if (write_last) begin
        ray_done_slot <= write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[SAMPLE_CYC]) begin
      write_slot  <= slot;
      write_gate  <= gate_b;
      write_phase <= filtered;
      write_side  <= side_b;
    end
  end

  // REPLACED and the spare flag bits are written as zero
  assign ray_write.valid = write_valid;
  assign ray_write.ray   = write_slot;
  assign ray_write.gate  = write_gate;
  assign ray_write.data  = {write_phase, write_side[9:2], 6'b000000, write_side[1:0]};

  assign busy = open;

endmodule
