// =============================================================================
// dpm_output.sv : word merge, output FIFO and port registers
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

  // Depth counts every word in the unit: the head register and seven entries
  localparam int Depth     = 8;
  localparam int Entries   = Depth - 1;
  localparam int AddrBits  = 3;
  localparam int AdvanceAt = 4;

  logic                 rst_q;
  logic [AddrBits:0]    count;
  logic [AddrBits:0]    count_next;
  logic [AddrBits-1:0]  write_ptr;
  logic [AddrBits-1:0]  read_ptr;
  logic                 adv_q;
  logic                 push;
  logic                 pop;
  logic                 stored;
  logic                 head_open;
  logic                 head_load;
  logic                 store;
  logic [128:0]         moment_entry;
  logic [128:0]         write_entry;
  logic [128:0]         head_entry;
  logic [(1 << AddrBits)-1:0][128:0] entries;
  logic                 m_valid_q;
  logic                 m_last_q;
  logic [127:0]         m_data_q;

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
  // and adv needs four of the eight places free, so one is always free for them.
  assign kdp_ready   = ~moment.valid & (count != (AddrBits+1)'(Depth)) & ~rst_q;
  assign push        = moment.valid | (kdp_valid & kdp_ready);
  assign write_entry = moment.valid ? moment_entry : {kdp_last, kdp_data};
  assign pop         = m_valid_q & m_ready;
  assign count_next  = count + (AddrBits+1)'(push) - (AddrBits+1)'(pop);

  // ---------------------------------------------------------------------------
  // Head of queue
  // ---------------------------------------------------------------------------

  // The head holds the oldest word whenever the unit holds any, so the entries
  // hold count - 1 words. The head takes a word when it is empty or being
  // taken: the oldest entry if there is one, else the word being pushed.
  assign stored     = count > (AddrBits+1)'(1);
  assign head_open  = ~m_valid_q | m_ready;
  assign head_load  = head_open & (stored | push);
  assign store      = push & ~(head_open & ~stored);
  assign head_entry = stored ? entries[read_ptr] : write_entry;

  // ---------------------------------------------------------------------------
  // Pointers and flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_q) begin
      count     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      count <= count_next;
      if (store) begin
        write_ptr <= (write_ptr == AddrBits'(Entries - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_open && stored) begin
        read_ptr <= (read_ptr == AddrBits'(Entries - 1)) ? '0 : read_ptr + 1'b1;
      end
    end
  end

  // Both flags take the synchronized reset itself, so m_valid is low from the
  // edge at which the local reset copy rises.
  always_ff @(posedge clk) begin
    m_valid_q <= ~rst & ~rst_q & (count_next != '0);
    adv_q     <= ~rst & ~rst_q & (count_next <= (AddrBits+1)'(Depth - AdvanceAt));
  end

  assign adv = adv_q;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic entry_clk;
    logic entry_enable;
    logic [128:0] word;

    assign entry_enable = (store & (write_ptr == AddrBits'(entry))) | rst_q;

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

  // The read pointer's unused code reads zeros, not past the last entry
  assign entries[(1 << AddrBits)-1:Entries] = '0;

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic head_clk;

  dpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst_q),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    m_last_q <= head_entry[128];
    m_data_q <= head_entry[127:0];
  end

  assign m_valid = m_valid_q;
  assign m_last  = m_last_q;
  assign m_data  = m_data_q;

  assign busy = m_valid_q;

endmodule
