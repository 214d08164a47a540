// =============================================================================
// dpm_kdp.sv : KDP estimator with ray SRAMs R0 and R1
// =============================================================================

module dpm_kdp
  import dpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  ray_t [1:0]   rays,
  input  ray_write_t   ray_write,
  input  logic         ray_done,
  input  logic         ray_done_slot,
  output logic         kdp_valid,
  output logic         kdp_last,
  output logic [127:0] kdp_data,
  input  logic         kdp_ready,
  output logic         ray_release,
  output logic         ray_release_slot,
  output logic         busy
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ---------------------------------------------------------------------------
  // Ray scheduling
  // ---------------------------------------------------------------------------
  logic  active;
  logic  slot;
  logic  pending;
  logic  pending_slot;
  logic  start;
  logic  start_slot;
  logic  release_now;
  desc_t start_desc;
  desc_t desc;

  assign start      = ~active & (pending | ray_done);
  assign start_slot = pending ? pending_slot : ray_done_slot;
  assign start_desc = rays[start_slot].desc;
  assign desc       = rays[slot].desc;

  // A ray_done that finds the tracker busy waits in the one pending entry
  always_ff @(posedge clk) begin
    if (rst_q) begin
      active           <= 1'b0;
      slot             <= 1'b0;
      pending          <= 1'b0;
      pending_slot     <= 1'b0;
      ray_release      <= 1'b0;
      ray_release_slot <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        slot   <= start_slot;
      end else if (release_now) begin
        active <= 1'b0;
      end

      if (ray_done && (active || pending)) begin
        pending      <= 1'b1;
        pending_slot <= ray_done_slot;
      end else if (start) begin
        pending <= 1'b0;
      end

      ray_release <= release_now;
      if (release_now) begin
        ray_release_slot <= slot;
      end
    end
  end

  assign busy = active | pending;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  logic       phase;
  logic       issuing;
  logic       gap;
  logic       seed;
  logic       flight;
  logic [2:0] passes_left;
  logic [9:0] gates_left;
  logic [8:0] address;
  logic [2:0] word_position;
  logic       forward;
  logic       last_pass;
  logic       pass_end;
  logic       completer;
  logic       read_slot;
  logic       hold;
  logic       issue;
  logic       capture;
  logic       capture_completer;

  assign forward   = passes_left[0];
  assign last_pass = passes_left == 3'd1;
  assign pass_end  = gates_left == 10'd1;
  assign completer = last_pass & (pass_end | (word_position == 3'(KDP_PER_WORD - 1)));

  // Port 0 alternates read and write slots. A gate that completes a KDP word
  // is read only when the output register and the word path are both empty,
  // so a finished word never waits for room.
  assign read_slot = active & issuing & phase;
  assign hold      = completer & (kdp_valid | flight);
  assign issue     = read_slot & ~gap & ~hold;

  // A pass starts on the gate where the previous pass ended. One read slot is
  // skipped at the turn so that the write-back of that gate lands first.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase   <= 1'b0;
      issuing <= 1'b0;
      gap     <= 1'b0;
      flight  <= 1'b0;
    end else begin
      phase <= ~phase;

      if (start) begin
        issuing <= 1'b1;
        gap     <= 1'b0;
      end else if (issue && pass_end && last_pass) begin
        issuing <= 1'b0;
      end else if (issue && pass_end) begin
        gap <= 1'b1;
      end else if (read_slot) begin
        gap <= 1'b0;
      end

      if (issue && completer) begin
        flight <= 1'b1;
      end else if (capture && capture_completer) begin
        flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      passes_left   <= start_desc.pass_count;
      gates_left    <= start_desc.gate_count;
      address       <= start_desc.pass_count[0] ? 9'd0 : 9'(start_desc.gate_count - 10'd1);
      word_position <= '0;
      seed          <= 1'b1;
    end else if (issue) begin
      seed <= 1'b0;
      if (pass_end) begin
        passes_left   <= passes_left - 3'd1;
        gates_left    <= desc.gate_count;
        word_position <= '0;
      end else begin
        gates_left    <= gates_left - 10'd1;
        address       <= forward ? address + 9'd1 : address - 9'd1;
        word_position <= (word_position == 3'(KDP_PER_WORD - 1)) ? 3'd0 : word_position + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gate pipeline
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       valid;
    logic [8:0] address;
    logic       forward;
    logic       seed;
    logic       pass_end;
    logic       kdp;
    logic       completer;
    logic       last_word;
  } gate_t;

  typedef struct packed {
    logic valid;
    logic kdp;
    logic completer;
    logic last_word;
  } tail_t;

  gate_t read_gate;
  gate_t wait_gate;
  gate_t stage1_gate;
  tail_t stage2_gate;
  tail_t capture_gate;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_gate    <= '0;
      wait_gate    <= '0;
      stage1_gate  <= '0;
      stage2_gate  <= '0;
      capture_gate <= '0;
    end else begin
      read_gate.valid       <= issue;
      read_gate.address     <= address;
      read_gate.forward     <= forward;
      read_gate.seed        <= seed;
      read_gate.pass_end    <= pass_end;
      read_gate.kdp         <= last_pass;
      read_gate.completer   <= completer;
      read_gate.last_word   <= last_pass & pass_end;
      wait_gate             <= read_gate;
      stage1_gate           <= wait_gate;
      stage2_gate.valid     <= stage1_gate.valid;
      stage2_gate.kdp       <= stage1_gate.kdp;
      stage2_gate.completer <= stage1_gate.completer;
      stage2_gate.last_word <= stage1_gate.last_word;
      capture_gate          <= stage2_gate;
    end
  end

  assign capture           = capture_gate.valid & capture_gate.kdp;
  assign capture_completer = capture_gate.completer;

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  logic        track_clk;
  logic [31:0] read_word;
  logic        write_back;
  logic [31:0] write_word;
  logic [15:0] kdp_value;
  logic [31:0] r0_rdata;
  logic [31:0] r1_rdata;

  dpm_clock_gate u_cg_track (
    .clk         (clk),
    .enable      (active | rst_q),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  assign read_word = slot ? r1_rdata : r0_rdata;

  dpm_kdp_tracker u_tracker (
    .clk               (track_clk),
    .scan_en           (scan_en),
    .stage1_valid      (stage1_gate.valid),
    .word              (read_word),
    .forward           (stage1_gate.forward),
    .seed              (stage1_gate.seed),
    .pass_end          (stage1_gate.pass_end),
    .outlier_threshold (desc.outlier_threshold),
    .outlier_run       (desc.outlier_run),
    .gains             (desc.gains),
    .stage2_valid      (stage2_gate.valid),
    .write_back        (write_back),
    .write_word        (write_word),
    .kdp               (kdp_value)
  );

  // ---------------------------------------------------------------------------
  // Ray SRAM ports
  // ---------------------------------------------------------------------------
  logic [1:0]       range_write;
  logic [1:0]       track_write;
  logic [1:0]       track_stage1;
  logic [1:0]       track_read;
  logic [1:0]       sram_read;
  logic [1:0]       sram_write;
  logic [1:0][8:0]  sram_address;
  logic [1:0][31:0] sram_wdata;

  // The ray under the tracker never receives range writes. If one arrived
  // anyway, it would take the port and the tracker access would be lost.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      range_write[i]  = ray_write.valid & (ray_write.ray == 1'(i));
      track_write[i]  = write_back & (slot == 1'(i));
      track_stage1[i] = stage1_gate.valid & (slot == 1'(i));
      track_read[i]   = issue & (slot == 1'(i));
    end
  end

  // SRAM pins are driven straight from these registers. Tracker reads and
  // write-backs fall in alternate cycles, so the write-back address and data
  // are loaded for every gate in stage 1 and only the write strobe waits for
  // the outlier decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst_q) begin
        sram_read[i]  <= 1'b0;
        sram_write[i] <= 1'b0;
      end else begin
        sram_read[i]  <= track_read[i] & ~range_write[i];
        sram_write[i] <= range_write[i] | track_write[i];
      end

      if (range_write[i]) begin
        sram_address[i] <= ray_write.gate;
        sram_wdata[i]   <= ray_write.data;
      end else if (track_stage1[i]) begin
        sram_address[i] <= stage1_gate.address;
        sram_wdata[i]   <= write_word;
      end else if (track_read[i]) begin
        sram_address[i] <= address;
      end
    end
  end

  dpm_sram u_r0 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sram_read[0]),
    .write   (sram_write[0]),
    .addr    (sram_address[0]),
    .wdata   (sram_wdata[0]),
    .rdata   (r0_rdata)
  );

  dpm_sram u_r1 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sram_read[1]),
    .write   (sram_write[1]),
    .addr    (sram_address[1]),
    .wdata   (sram_wdata[1]),
    .rdata   (r1_rdata)
  );

  // ---------------------------------------------------------------------------
  // KDP words
  // ---------------------------------------------------------------------------
  dpm_kdp_pack u_pack (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .start       (start),
    .capture     (capture),
    .completer   (capture_gate.completer),
    .last_word   (capture_gate.last_word),
    .value       (kdp_value),
    .number      (rays[slot].number),
    .kdp_valid   (kdp_valid),
    .kdp_last    (kdp_last),
    .kdp_data    (kdp_data),
    .kdp_ready   (kdp_ready),
    .release_now (release_now)
  );

endmodule
