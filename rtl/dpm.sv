// =============================================================================
// dpm.sv : dual-polarization moment processor, top level
// =============================================================================

module dpm
  import dpm_pkg::*;
(
  // Input stream, clk_in domain
  input  logic         clk_in,
  input  logic         rst_in_n,
  input  logic         s_valid,
  input  logic         s_last,
  input  logic [63:0]  s_data,
  output logic         s_ready,

  // Output stream, clk_core domain
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         m_valid,
  output logic         m_last,
  output logic [127:0] m_data,
  input  logic         m_ready,

  // Status
  output logic         st_busy,
  output logic         st_error,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic in_rst;
  logic core_rst;

  dpm_reset_sync u_rst_in (
    .clk     (clk_in),
    .rst_n   (rst_in_n),
    .rst     (in_rst)
  );

  dpm_reset_sync u_rst_core (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .rst     (core_rst)
  );

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------
  logic        fifo_valid;
  logic        fifo_last;
  logic [63:0] fifo_data;
  logic        fifo_ready;
  logic        fifo_restart;

  dpm_input_fifo u_fifo (
    .clk_in       (clk_in),
    .in_rst       (in_rst),
    .s_valid      (s_valid),
    .s_last       (s_last),
    .s_data       (s_data),
    .s_ready      (s_ready),
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .out_valid    (fifo_valid),
    .out_last     (fifo_last),
    .out_data     (fifo_data),
    .out_ready    (fifo_ready),
    .restart      (fifo_restart),
    .scan_en      (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Descriptor sequencer
  // ---------------------------------------------------------------------------
  sample_t       sample;
  ray_t    [1:0] rays;
  logic          adv;
  logic          ray_release;
  logic          ray_release_slot;
  logic          seq_busy;

  dpm_sequencer u_seq (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (fifo_valid),
    .in_last          (fifo_last),
    .in_data          (fifo_data),
    .in_ready         (fifo_ready),
    .restart          (fifo_restart),
    .adv              (adv),
    .ray_release      (ray_release),
    .ray_release_slot (ray_release_slot),
    .sample           (sample),
    .rays             (rays),
    .st_error         (st_error),
    .busy             (seq_busy)
  );

  // ---------------------------------------------------------------------------
  // Lag array and gate bank
  // ---------------------------------------------------------------------------
  sums_t sums;
  logic  lag_busy;

  dpm_lag_array u_lag (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .adv      (adv),
    .sample   (sample),
    .sums     (sums),
    .busy     (lag_busy)
  );

  // ---------------------------------------------------------------------------
  // Moment unit
  // ---------------------------------------------------------------------------
  moment_t moment;
  logic    mom_busy;

  dpm_moments u_mom (
    .clk      (clk_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .adv      (adv),
    .rays     (rays),
    .sums     (sums),
    .moment   (moment),
    .busy     (mom_busy)
  );

  // ---------------------------------------------------------------------------
  // Range stage
  // ---------------------------------------------------------------------------
  ray_write_t ray_write;
  logic       ray_done;
  logic       ray_done_slot;
  logic       range_busy;

  dpm_range u_range (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .adv           (adv),
    .rays          (rays),
    .moment        (moment),
    .ray_write     (ray_write),
    .ray_done      (ray_done),
    .ray_done_slot (ray_done_slot),
    .busy          (range_busy)
  );

  // ---------------------------------------------------------------------------
  // KDP estimator and ray SRAMs
  // ---------------------------------------------------------------------------
  logic         kdp_valid;
  logic         kdp_last;
  logic [127:0] kdp_data;
  logic         kdp_ready;
  logic         kdp_busy;

  dpm_kdp u_kdp (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .rays             (rays),
    .ray_write        (ray_write),
    .ray_done         (ray_done),
    .ray_done_slot    (ray_done_slot),
    .kdp_valid        (kdp_valid),
    .kdp_last         (kdp_last),
    .kdp_data         (kdp_data),
    .kdp_ready        (kdp_ready),
    .ray_release      (ray_release),
    .ray_release_slot (ray_release_slot),
    .busy             (kdp_busy)
  );

  // ---------------------------------------------------------------------------
  // Output merge and FIFO
  // ---------------------------------------------------------------------------
  logic out_busy;

  dpm_output u_out (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .rays       (rays),
    .moment     (moment),
    .kdp_valid  (kdp_valid),
    .kdp_last   (kdp_last),
    .kdp_data   (kdp_data),
    .kdp_ready  (kdp_ready),
    .adv        (adv),
    .m_valid    (m_valid),
    .m_last     (m_last),
    .m_data     (m_data),
    .m_ready    (m_ready),
    .busy       (out_busy)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic busy_any;

  assign busy_any = seq_busy | lag_busy | mom_busy | range_busy | kdp_busy | out_busy;

  always_ff @(posedge clk_core) begin
    if (core_rst)
      st_busy <= 1'b0;
    else
      st_busy <= busy_any;
  end

  // Chains are stitched after placement; until then the outputs are held low
  assign scan_out = '0;

endmodule
