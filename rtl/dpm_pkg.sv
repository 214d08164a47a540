// =============================================================================
// dpm_pkg.sv : shared types and constants of the moment processor
// =============================================================================

package dpm_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Multiplier lanes, 4 or 8: 4 in the released block, 8 in the derivative
  // dpm8, whose design description defines DPM_LANES.
`ifdef DPM_LANES
  localparam int LANES       = `DPM_LANES;
`else
  localparam int LANES       = 4;
`endif
  localparam int SAMPLE_CYC  = 16 / LANES;     // core cycles per sample slot
  localparam int MAX_GATES   = 512;
  localparam int FIR_TAPS    = 17;
  localparam int GAIN_BINS   = 16;
  localparam int KDP_PER_WORD = 7;
  localparam int BANK_DISTANCE = (LANES == 8) ? 1 : 0; // gate bank read-to-write distance in gates

  // ---------------------------------------------------------------------------
  // Packet types (top byte of a header word)
  // ---------------------------------------------------------------------------
  localparam logic [7:0] PKT_DESCRIPTOR = 8'h01;
  localparam logic [7:0] PKT_DATA       = 8'h02;
  localparam int         DESC_WORDS     = 14;      // header and 13 field words

  // ---------------------------------------------------------------------------
  // Output word kinds (top two bits of the word header)
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_MOMENT = 2'b01;
  localparam logic [1:0] KIND_KDP    = 2'b10;

  // ---------------------------------------------------------------------------
  // Flag bits of a moment word
  // ---------------------------------------------------------------------------
  localparam int FLAG_LOW_SNR   = 0;
  localparam int FLAG_LOW_RHO   = 1;
  localparam int FLAG_SATURATED = 2;
  localparam int FLAG_ABORTED   = 3;
  localparam int FLAG_CLIP_H    = 4;
  localparam int FLAG_CLIP_V    = 5;

  // ---------------------------------------------------------------------------
  // Dwell descriptor
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [9:0]              gate_count;
    logic [6:0]              pulse_count;
    logic [3:0]              prescale;
    logic [2:0]              pass_count;
    logic [3:0]              outlier_run;
    logic [15:0]             outlier_threshold;
    logic [31:0]             noise_h;
    logic [31:0]             noise_v;
    logic [15:0]             z_offset;
    logic [15:0]             zdr_offset;
    logic [15:0]             phidp_offset;
    logic [15:0]             snr_threshold;
    logic [15:0]             rho_threshold;
    logic [FIR_TAPS-1:0][15:0]  taps;
    logic [GAIN_BINS-1:0][11:0] gains;          // [5:0] phase gain, [11:6] slope gain
  } desc_t;

  // Descriptor of a ray, copied when its last pulse starts
  typedef struct packed {
    desc_t      desc;
    logic [3:0] number;
  } ray_t;

  // ---------------------------------------------------------------------------
  // Sequencer to lag array: one sample slot
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [8:0]  gate;
    logic        first;       // first pulse of the dwell
    logic        final_pulse; // last pulse of the dwell
    logic        ray_end;     // last gate of the last pulse
    logic        aborted;     // zero sample that closes an aborted ray
    logic        ray;         // ray slot (ray SRAM and ray descriptor)
    logic [3:0]  prescale;
    logic [63:0] data;        // H I, H Q, V I, V Q
  } sample_t;

  // ---------------------------------------------------------------------------
  // Lag array to moment unit: final sums of one gate
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [8:0]  gate;
    logic        ray_end;
    logic        aborted;
    logic        ray;
    logic [31:0] ph;
    logic [31:0] pv;
    logic [31:0] r1_re;
    logic [31:0] r1_im;
    logic [31:0] c_re;
    logic [31:0] c_im;
  } sums_t;

  // ---------------------------------------------------------------------------
  // Moment unit to range stage and output: base moments of one gate
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [8:0]  gate;
    logic        ray_end;
    logic        ray;
    logic [15:0] z;
    logic [15:0] zdr;
    logic [15:0] velocity;
    logic [15:0] width;
    logic [15:0] rho;
    logic [15:0] phidp;
    logic [15:0] flags;
  } moment_t;

  // ---------------------------------------------------------------------------
  // Range stage to KDP estimator: one ray SRAM write
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic        ray;
    logic [8:0]  gate;
    logic [31:0] data;        // [31:16] filtered PhiDP, [15:8] rhoHV, [7:0] flags
  } ray_write_t;

endpackage
