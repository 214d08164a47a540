// =============================================================================
// dpm_input_fifo.sv : asynchronous input FIFO with reset handshake
// =============================================================================

module dpm_input_fifo (
  // Write side, clk_in domain
  input  logic        clk_in,
  input  logic        in_rst,
  input  logic        s_valid,
  input  logic        s_last,
  input  logic [63:0] s_data,
  output logic        s_ready,

  // Read side, clk_core domain
  input  logic        clk_core,
  input  logic        core_rst,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        restart,

  input  logic        scan_en
);

  localparam int Depth    = 16;
  localparam int AddrBits = 4;
  localparam int PtrBits  = AddrBits + 1;

  // ---------------------------------------------------------------------------
  // Write side state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    RUN     = 3'd0,
    DISCARD = 3'd1,
    STOP    = 3'd2,
    CLEAR   = 3'd3,
    RELEASE = 3'd4
  } write_state_t;

  write_state_t             write_state;
  write_state_t             write_state_next;
  logic                     write_rst;
  logic                     clear_request;
  logic                     ready_q;
  logic                     in_packet;
  logic [PtrBits-1:0]       write_ptr;
  logic [PtrBits-1:0]       write_ptr_next;
  logic [PtrBits-1:0]       write_gray;
  logic [PtrBits-1:0]       read_gray_sync;
  logic [PtrBits-1:0]       read_ptr_sync;
  logic                     core_request_sync;
  logic                     clear_ack_sync;
  logic                     stop;
  logic                     accept;
  logic                     push;
  logic                     full_next;

  // ---------------------------------------------------------------------------
  // Read side state
  // ---------------------------------------------------------------------------
  logic                     core_request;
  logic                     clear_ack;
  logic                     clear_request_sync;
  logic [PtrBits-1:0]       read_ptr;
  logic [PtrBits-1:0]       read_ptr_next;
  logic [PtrBits-1:0]       read_gray;
  logic [PtrBits-1:0]       write_gray_sync;
  logic                     stopped;
  logic                     pop;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  dpm_sync #(.WIDTH(PtrBits)) u_read_gray_sync (
    .clk (clk_in),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  dpm_sync #(.WIDTH(1)) u_core_request_sync (
    .clk (clk_in),
    .d   (core_request),
    .q   (core_request_sync)
  );

  // The acknowledge is the read side's own synchronizer output, which is a
  // register, to save one clk_core cycle in each direction of the handshake.
  dpm_sync #(.WIDTH(1)) u_clear_ack_sync (
    .clk (clk_in),
    .d   (clear_request_sync),
    .q   (clear_ack_sync)
  );

  dpm_sync #(.WIDTH(PtrBits)) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  dpm_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk (clk_core),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  // ===========================================================================
  // Write side
  // ===========================================================================

  always_ff @(posedge clk_in) begin
    write_rst <= in_rst;
  end

  // The raw synchronized reset stops the write side, because the local copy
  // would lower s_ready one edge too late for the third-edge bound.
  assign stop   = in_rst | core_request_sync;
  assign accept = s_valid & ready_q;
  assign push   = accept & (write_state == RUN);

  // Full after this cycle's write
  always_comb begin
    read_ptr_sync[PtrBits-1] = read_gray_sync[PtrBits-1];
    for (int bit_index = PtrBits - 2; bit_index >= 0; bit_index--)
      read_ptr_sync[bit_index] = read_ptr_sync[bit_index+1] ^ read_gray_sync[bit_index];
  end

  assign write_ptr_next = write_ptr + PtrBits'(push);
  assign full_next      = (write_ptr_next[AddrBits] != read_ptr_sync[AddrBits]) &
                          (write_ptr_next[AddrBits-1:0] == read_ptr_sync[AddrBits-1:0]);

  // Clear handshake
  always_comb begin
    write_state_next = write_state;
    case (write_state)
      RUN: begin
        if (stop)
          write_state_next = STOP;
      end
      DISCARD: begin
        if (stop)
          write_state_next = STOP;
        else if (accept & s_last)
          write_state_next = RUN;
      end
      STOP: begin
        if (clear_ack_sync)
          write_state_next = CLEAR;
      end
      CLEAR: begin
        if (!stop)
          write_state_next = RELEASE;
      end
      RELEASE: begin
        if (stop)
          write_state_next = STOP;
        else if (!clear_ack_sync)
          write_state_next = in_packet ? DISCARD : RUN;
      end
      default: begin
        write_state_next = STOP;
      end
    endcase
  end

  always_ff @(posedge clk_in) begin
    write_state   <= write_state_next;
    clear_request <= (write_state_next == STOP) |
                     (write_state_next == CLEAR);
    ready_q       <= ((write_state_next == RUN) & ~full_next) |
                     (write_state_next == DISCARD);
  end

  assign s_ready = ready_q;

  // Pointers
  // The write pointer is held at zero in CLEAR, which lasts at least one clk_in
  // cycle before clear_request falls, so its synchronized copy has settled when
  // the read side resumes one clk_core cycle after it sees clear_request low.
  always_ff @(posedge clk_in) begin
    if (write_state_next == CLEAR)
      write_ptr <= '0;
    else
      write_ptr <= write_ptr_next;
  end

  always_ff @(posedge clk_in) begin
    if (write_state_next == CLEAR)
      write_gray <= '0;
    else
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
  end

  // Packet tracking
  always_ff @(posedge clk_in) begin
    if (write_rst)
      in_packet <= 1'b0;
    else if (accept)
      in_packet <= ~s_last;
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The entry gates are forced open in CLEAR and not by in_rst, because the
  // read side may still be reading entries for a few cycles after in_rst rises.
  logic [Depth-1:0][64:0] entries;

  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = (push & (write_ptr[AddrBits-1:0] == AddrBits'(entry))) | (write_state == CLEAR);

    dpm_clock_gate u_gate (
      .clk         (clk_in),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {s_last, s_data};
    end

    assign entries[entry] = word;
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  // Request held until the write side answers
  always_ff @(posedge clk_core) begin
    core_request <= core_rst | (core_request & ~clear_request_sync);
    clear_ack    <= clear_request_sync;
  end

  assign stopped   = core_request | clear_request_sync | clear_ack;
  assign out_valid = (read_gray != write_gray_sync) & ~stopped;
  assign pop       = out_valid & out_ready;
  assign restart   = clear_request_sync | clear_ack;

  assign read_ptr_next = read_ptr + PtrBits'(pop);

  always_ff @(posedge clk_core) begin
    if (clear_request_sync)
      read_ptr <= '0;
    else
      read_ptr <= read_ptr_next;
  end

  always_ff @(posedge clk_core) begin
    if (clear_request_sync)
      read_gray <= '0;
    else
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
  end

  // Word at the head
  assign out_last = entries[read_ptr[AddrBits-1:0]][64];
  assign out_data = entries[read_ptr[AddrBits-1:0]][63:0];

endmodule
