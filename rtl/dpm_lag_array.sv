// =============================================================================
// dpm_lag_array.sv : lag products, accumulators and gate bank
// =============================================================================

module dpm_lag_array
  import dpm_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    scan_en,
  input  logic    adv,
  input  sample_t sample,
  output sums_t   sums,
  output logic    busy
);

  // Stage k holds a sample k advancing cycles after it was presented. Valid
  // samples are at least SAMPLE_CYC advancing cycles apart, so a register
  // loaded for one stage keeps its value for SAMPLE_CYC cycles. Every
  // register below is read within that window.
  localparam int ACCUMULATE = 4 + SAMPLE_CYC;

  typedef struct packed {
    logic [8:0] gate;
    logic       first;
    logic       final_pulse;
    logic       ray_end;
    logic       aborted;
    logic       ray;
    logic [3:0] prescale;
  } context_t;

  // ---------------------------------------------------------------------------
  // Local reset and stage valids
  // ---------------------------------------------------------------------------
  logic                  rst_q;
  logic [ACCUMULATE:1]   stage_valid;
  logic                  enter;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      stage_valid <= '0;
    else if (adv)
      stage_valid <= {stage_valid[ACCUMULATE-1:1], sample.valid};
  end

  assign enter = adv & sample.valid;

  // ---------------------------------------------------------------------------
  // Input register (stages 1 to SAMPLE_CYC)
  // ---------------------------------------------------------------------------
  logic            input_clk;
  context_t        input_context;
  logic [63:0]     input_data;
  logic [1:0][8:0] history_address;

  dpm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (enter | rst_q),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_context.gate        <= sample.gate;
    input_context.first       <= sample.first;
    input_context.final_pulse <= sample.final_pulse;
    input_context.ray_end     <= sample.ray_end;
    input_context.aborted     <= sample.aborted;
    input_context.ray         <= sample.ray;
    input_context.prescale    <= sample.prescale;
    input_data                <= sample.data;
    history_address[0]        <= sample.gate;
    history_address[1]        <= sample.gate;
  end

  // ---------------------------------------------------------------------------
  // Context registers
  // ---------------------------------------------------------------------------
  // middle_context covers stages 3 to SAMPLE_CYC+2, late_context covers
  // stages SAMPLE_CYC+3 to 2*SAMPLE_CYC+2, and term_prescale covers the term
  // stages 4 to SAMPLE_CYC+3.
  context_t   middle_context;
  context_t   late_context;
  logic [3:0] term_prescale;

  always_ff @(posedge clk) begin
    if (adv & stage_valid[2])
      middle_context <= input_context;
    if (adv & stage_valid[3])
      term_prescale <= middle_context.prescale;
    if (adv & stage_valid[SAMPLE_CYC+2])
      late_context <= middle_context;
  end

  // ---------------------------------------------------------------------------
  // Gate bank port control
  // ---------------------------------------------------------------------------
  // G6 and G7 hold the previous sample. They are read in stage 1 and written
  // in stage 2. G0 to G5 hold the sums, are read in stage SAMPLE_CYC+2 and are
  // written in the cycle after the accumulate stage: the read is requested in
  // stage SAMPLE_CYC+1 and the write in stage SAMPLE_CYC+4, three stages on.
  // Samples enter only in phase 0 of the sequencer's slot, whose phase counts
  // the same advancing cycles from the same reset, so any two samples are a
  // multiple of SAMPLE_CYC (4, or 2 with 8 lanes) advancing cycles apart and
  // never three. A read and a write request therefore never meet, at either
  // lane count, and write_waiting stays low. The wait logic is kept as the
  // guard for a slot of another length; the assertion below holds it low.
  logic            history_read;
  logic            history_write;
  logic            sum_read;
  logic            sum_write;
  logic            write_waiting;
  logic            read_next;
  logic            result_next;
  logic            write_wanted;
  logic [8:0]      result_gate;

  assign read_next    = stage_valid[SAMPLE_CYC+1] & ~middle_context.first;
  assign result_next  = stage_valid[ACCUMULATE] & ~late_context.final_pulse;
  assign write_wanted = result_next | write_waiting;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      history_read  <= 1'b0;
      history_write <= 1'b0;
      sum_read      <= 1'b0;
      sum_write     <= 1'b0;
      write_waiting <= 1'b0;
    end else if (adv) begin
      history_read  <= sample.valid & ~sample.first;
      history_write <= stage_valid[1] & ~input_context.final_pulse;
      sum_read      <= read_next;
      sum_write     <= write_wanted & ~read_next;
      write_waiting <= write_wanted & read_next;
    end
  end

  // No gate bank write ever waits for a read (see above)
  assert property (@(posedge clk) disable iff (rst_q !== 1'b0) !write_waiting)
    else $error("lag array: a gate bank write waited for a read");

  // Address registers of G0 to G5, one per SRAM
  logic            address_clk;
  logic [5:0][8:0] sum_address;

  dpm_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((adv & (read_next | write_wanted)) | rst_q),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (read_next)
        sum_address[k] <= middle_context.gate;
      else if (result_next)
        sum_address[k] <= late_context.gate;
      else
        sum_address[k] <= result_gate;
    end
  end

  // ---------------------------------------------------------------------------
  // Gate bank
  // ---------------------------------------------------------------------------
  logic             sum_read_strobe;
  logic             sum_write_strobe;
  logic             history_read_strobe;
  logic             history_write_strobe;
  logic [5:0][31:0] result_sum;
  logic [7:0][31:0] bank_data;

  assign sum_read_strobe      = sum_read & adv;
  assign sum_write_strobe     = sum_write & adv;
  assign history_read_strobe  = history_read & adv;
  assign history_write_strobe = history_write & adv;

  dpm_sram u_g0 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sum_read_strobe),
    .write   (sum_write_strobe),
    .addr    (sum_address[0]),
    .wdata   (result_sum[0]),
    .rdata   (bank_data[0])
  );

  dpm_sram u_g1 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sum_read_strobe),
    .write   (sum_write_strobe),
    .addr    (sum_address[1]),
    .wdata   (result_sum[1]),
    .rdata   (bank_data[1])
  );

  dpm_sram u_g2 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sum_read_strobe),
    .write   (sum_write_strobe),
    .addr    (sum_address[2]),
    .wdata   (result_sum[2]),
    .rdata   (bank_data[2])
  );

  dpm_sram u_g3 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sum_read_strobe),
    .write   (sum_write_strobe),
    .addr    (sum_address[3]),
    .wdata   (result_sum[3]),
    .rdata   (bank_data[3])
  );

  dpm_sram u_g4 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sum_read_strobe),
    .write   (sum_write_strobe),
    .addr    (sum_address[4]),
    .wdata   (result_sum[4]),
    .rdata   (bank_data[4])
  );

  dpm_sram u_g5 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (sum_read_strobe),
    .write   (sum_write_strobe),
    .addr    (sum_address[5]),
    .wdata   (result_sum[5]),
    .rdata   (bank_data[5])
  );

  dpm_sram u_g6 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (history_read_strobe),
    .write   (history_write_strobe),
    .addr    (history_address[0]),
    .wdata   (input_data[63:32]),
    .rdata   (bank_data[6])
  );

  dpm_sram u_g7 (
    .clk     (clk),
    .scan_en (scan_en),
    .read    (history_read_strobe),
    .write   (history_write_strobe),
    .addr    (history_address[1]),
    .wdata   (input_data[31:0]),
    .rdata   (bank_data[7])
  );

  // ---------------------------------------------------------------------------
  // Multiplier lanes and terms
  // ---------------------------------------------------------------------------
  // Pulse 0 reads nothing. The stale previous sample is replaced by zero,
  // which makes the lag-1 terms zero.
  logic [63:0]        previous;
  logic signed [31:0] products [LANES];
  logic signed [33:0] terms    [6];

  assign previous = middle_context.first ? 64'd0 : {bank_data[6], bank_data[7]};

  dpm_lag_lanes u_lanes (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .adv          (adv),
    .load_step    (stage_valid[2 +: SAMPLE_CYC]),
    .product_step (stage_valid[3 +: SAMPLE_CYC]),
    .current      (input_data),
    .previous     (previous),
    .products     (products)
  );

  dpm_lag_terms u_terms (
    .clk       (clk),
    .rst       (rst_q),
    .scan_en   (scan_en),
    .adv       (adv),
    .step      (stage_valid[4 +: SAMPLE_CYC]),
    .prescale  (term_prescale),
    .products  (products),
    .terms     (terms)
  );

  // ---------------------------------------------------------------------------
  // Accumulate stage
  // ---------------------------------------------------------------------------
  logic [5:0][31:0] base;
  logic [5:0][31:0] total;

  assign base = late_context.first ? '0 : bank_data[5:0];

  for (genvar k = 0; k < 6; k++) begin : g_accumulate
    dpm_lag_accumulator #(
      .POWER (k < 2)
    ) u_accumulator (
      .sum   (base[k]),
      .term  (terms[k]),
      .total (total[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Result registers and final sums
  // ---------------------------------------------------------------------------
  logic result_clk;
  logic result_ray_end;
  logic result_aborted;
  logic result_ray;
  logic sums_valid;

  dpm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((adv & stage_valid[ACCUMULATE]) | rst_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_sum     <= total;
    result_gate    <= late_context.gate;
    result_ray_end <= late_context.ray_end;
    result_aborted <= late_context.aborted;
    result_ray     <= late_context.ray;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      sums_valid <= 1'b0;
    else if (adv)
      sums_valid <= stage_valid[ACCUMULATE] & late_context.final_pulse;
  end

  assign sums.valid   = sums_valid;
  assign sums.gate    = result_gate;
  assign sums.ray_end = result_ray_end;
  assign sums.aborted = result_aborted;
  assign sums.ray     = result_ray;
  assign sums.ph      = result_sum[0];
  assign sums.pv      = result_sum[1];
  assign sums.r1_re   = result_sum[2];
  assign sums.r1_im   = result_sum[3];
  assign sums.c_re    = result_sum[4];
  assign sums.c_im    = result_sum[5];

  assign busy = (|stage_valid) | sums_valid | sum_write | write_waiting;

endmodule
