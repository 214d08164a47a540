// =============================================================================
// dpm_output.sv : moment and KDP word merge, output FIFO
// =============================================================================

module dpm_output
  import dpm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Word sources
  input  ray_t    [1:0] rays,
  input  moment_t       moment,
  input  logic          kdp_valid,
  input  logic          kdp_last,
  input  logic [127:0]  kdp_data,
  output logic          kdp_ready,
  output logic          adv,

  // Output stream
  output logic          m_valid,
  output logic          m_last,
  output logic [127:0]  m_data,
  input  logic          m_ready,

  output logic          busy
);

  localparam int Depth     = 8;
  localparam int AddrBits  = 3;
  localparam int AdvanceAt = 4;

  logic                 rst_q;
  logic [AddrBits:0]    count;
  logic [AddrBits:0]    count_next;
  logic [AddrBits-1:0]  write_ptr;
  logic [AddrBits-1:0]  read_ptr;
  logic                 valid_q;
  logic                 adv_q;
  logic                 push;
  logic                 pop;
  logic [128:0]         moment_entry;
  logic [128:0]         write_entry;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ---------------------------------------------------------------------------
  // Moment word
  // ---------------------------------------------------------------------------
  always_comb begin
    moment_entry          = '0;
    moment_entry[127:126] = KIND_MOMENT;
    moment_entry[125:122] = rays[moment.ray].number;
    moment_entry[121:112] = {1'b0, moment.gate};
    moment_entry[111:96]  = moment.z;
    moment_entry[95:80]   = moment.zdr;
    moment_entry[79:64]   = moment.velocity;
    moment_entry[63:48]   = moment.width;
    moment_entry[47:32]   = moment.rho;
    moment_entry[31:16]   = moment.phidp;
    moment_entry[15:0]    = moment.flags;
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // Moment words are never refused. They come only in cycles with adv high,
  // and adv needs four free entries, so one is always free for them.
  assign kdp_ready   = ~moment.valid & (count != (AddrBits+1)'(Depth)) & ~rst_q;
  assign push        = moment.valid | (kdp_valid & kdp_ready);
  assign write_entry = moment.valid ? moment_entry : {kdp_last, kdp_data};
  assign pop         = valid_q & m_ready;
  assign count_next  = count + (AddrBits+1)'(push) - (AddrBits+1)'(pop);

  // ---------------------------------------------------------------------------
  // Pointers and flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count     <= count_next;
      write_ptr <= write_ptr + AddrBits'(push);
      read_ptr  <= read_ptr + AddrBits'(pop);
    end
  end

  // Both flags take the synchronized reset itself, so m_valid is low from the
  // edge at which the local reset copy rises.
  always_ff @(posedge clk) begin
    valid_q <= ~rst & ~rst_q & (count_next != '0);
    adv_q   <= ~rst & ~rst_q & (count_next <= (AddrBits+1)'(Depth - AdvanceAt));
  end

  assign adv     = adv_q;
  assign m_valid = valid_q;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [Depth-1:0][128:0] entries;

  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [128:0] word;

    assign entry_enable = (push & (write_ptr == AddrBits'(entry))) | rst_q;

    dpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_entry;
    end

    assign entries[entry] = word;
  end

  assign m_last = entries[read_ptr][128];
  assign m_data = entries[read_ptr][127:0];

  assign busy = valid_q;

endmodule
