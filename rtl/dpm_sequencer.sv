// =============================================================================
// dpm_sequencer.sv : packet parser, descriptors and sample issue
// =============================================================================

module dpm_sequencer
  import dpm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Input FIFO
  input  logic          in_valid,
  input  logic          in_last,
  input  logic [63:0]   in_data,
  output logic          in_ready,
  input  logic          restart,

  // Datapath
  input  logic          adv,
  input  logic          ray_release,
  input  logic          ray_release_slot,
  output sample_t       sample,
  output ray_t    [1:0] rays,

  // Status
  output logic          st_error,
  output logic          busy
);

  localparam int PhaseBits  = (SAMPLE_CYC > 2) ? 2 : 1;
  localparam int PadSlots   = BANK_DISTANCE + 1;
  localparam int FieldWords = DESC_WORDS - 1;

  // ---------------------------------------------------------------------------
  // Parser state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    HEADER     = 3'd0,
    DESCRIPTOR = 3'd1,
    DATA       = 3'd2,
    FILL       = 3'd3,
    DROP       = 3'd4
  } parse_state_t;

  logic         rst_q;
  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic         error_q;
  logic         error_event;

  // Descriptor
  desc_t        desc;
  logic         desc_valid;
  logic [3:0]   desc_word;
  logic         field_bad;
  logic [8:0]   gate_last;
  logic [5:0]   pulse_last;
  logic [3:0]   pad_count;

  // Dwell position
  logic [8:0]   gate;
  logic [5:0]   pulse;
  logic [3:0]   pad;
  logic         in_final;
  logic         final_pulse;
  logic         last_gate;
  logic         last_word;
  logic         start_final;

  // Slot register and issue
  logic [PhaseBits-1:0] phase;
  logic         slot_fire;
  logic         slot_open;
  logic         slot_full;
  sample_t      slot;
  logic         data_go;
  logic         data_accept;
  logic         pad_go;
  logic         fill_go;
  logic         header_accept;
  logic         desc_accept;
  logic         drop_accept;

  // Rays
  logic [1:0]   slot_busy;
  logic         next_slot;
  logic         ray_slot;
  logic [3:0]   ray_count;
  logic         ray_start;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ---------------------------------------------------------------------------
  // Accept conditions
  // ---------------------------------------------------------------------------
  assign slot_fire   = adv & (phase == '0);
  assign slot_open   = ~slot_full | slot_fire;

  assign final_pulse = (pulse == pulse_last);
  assign last_gate   = (gate == gate_last);
  assign last_word   = final_pulse & last_gate;
  assign start_final = final_pulse & (gate == '0);

  // The last pulse also waits for the other slot, so that the previous ray's
  // KDP words are all out before the moment words of this one.
  assign data_go = (parse_state == DATA) & slot_open & (pad == '0) & ~restart &
                   ~(start_final & (|slot_busy));

  always_comb begin
    case (parse_state)
      HEADER:     in_ready = ~rst_q;
      DESCRIPTOR: in_ready = ~rst_q;
      DROP:       in_ready = ~rst_q;
      DATA:       in_ready = data_go;
      default:    in_ready = 1'b0;
    endcase
  end

  assign header_accept = in_valid & in_ready & (parse_state == HEADER);
  assign desc_accept   = in_valid & in_ready & (parse_state == DESCRIPTOR);
  assign drop_accept   = in_valid & in_ready & (parse_state == DROP);
  assign data_accept   = in_valid & data_go;
  assign pad_go        = (parse_state == DATA) & slot_open & (pad != '0) & ~restart;
  assign fill_go       = (parse_state == FILL) & slot_open;
  assign ray_start     = data_accept & start_final;

  // ---------------------------------------------------------------------------
  // Packet parser
  // ---------------------------------------------------------------------------
  logic [7:0] header_type;
  logic       desc_range_bad;

  assign header_type = in_data[63:56];

  // Field ranges of word 1
  always_comb begin
    desc_range_bad = 1'b0;
    if ((in_data[9:0] == 10'd0) | (in_data[9:0] > 10'd512))
      desc_range_bad = 1'b1;
    if ((in_data[22:16] < 7'd8) | (in_data[22:16] > 7'd64))
      desc_range_bad = 1'b1;
    // Release 2.1: a pass count of 0 is valid and runs one pass
    if (in_data[34:32] == 3'd7)
      desc_range_bad = 1'b1;
    if (in_data[43:40] == 4'd0)
      desc_range_bad = 1'b1;
  end

  always_comb begin
    parse_state_next = parse_state;
    error_event      = 1'b0;
    case (parse_state)
      HEADER: begin
        if (header_accept) begin
          if (header_type == PKT_DESCRIPTOR) begin
            if (in_last)
              error_event = 1'b1;
            else
              parse_state_next = DESCRIPTOR;
          end else if (header_type == PKT_DATA) begin
            if (!desc_valid | in_last)
              error_event = 1'b1;
            if (desc_valid & !in_last)
              parse_state_next = DATA;
            else if (!in_last)
              parse_state_next = DROP;
          end else begin
            error_event = 1'b1;
            if (!in_last)
              parse_state_next = DROP;
          end
        end
      end
      DESCRIPTOR: begin
        if (restart) begin
          parse_state_next = HEADER;
        end else if (desc_accept) begin
          if ((desc_word == 4'd1) & desc_range_bad) begin
            error_event      = 1'b1;
            parse_state_next = in_last ? HEADER : DROP;
          end else if (desc_word == 4'(FieldWords)) begin
            error_event      = ~in_last;
            parse_state_next = in_last ? HEADER : DROP;
          end else if (in_last) begin
            error_event      = 1'b1;
            parse_state_next = HEADER;
          end
        end
      end
      DATA: begin
        if (restart) begin
          parse_state_next = in_final ? FILL : HEADER;
        end else if (data_accept) begin
          if (last_word) begin
            error_event      = ~in_last;
            parse_state_next = in_last ? HEADER : DROP;
          end else if (in_last) begin
            error_event      = 1'b1;
            parse_state_next = (in_final | start_final) ? FILL : HEADER;
          end
        end
      end
      FILL: begin
        if (fill_go & last_gate)
          parse_state_next = HEADER;
      end
      DROP: begin
        if (restart)
          parse_state_next = HEADER;
        else if (drop_accept & in_last)
          parse_state_next = HEADER;
      end
      default: begin
        parse_state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      parse_state <= HEADER;
    else
      parse_state <= parse_state_next;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      error_q <= 1'b0;
    else if (error_event)
      error_q <= 1'b1;
  end

  assign st_error = error_q;

  // Descriptor word count and validity
  always_ff @(posedge clk) begin
    if (rst_q) begin
      desc_word  <= 4'd1;
      desc_valid <= 1'b0;
    end else if (header_accept & (header_type == PKT_DESCRIPTOR)) begin
      desc_word  <= 4'd1;
      desc_valid <= 1'b0;
    end else if (desc_accept) begin
      desc_word  <= desc_word + 4'd1;
      desc_valid <= (desc_word == 4'(FieldWords)) & in_last & ~field_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      field_bad <= 1'b0;
    else if (desc_accept & (desc_word == 4'd1))
      field_bad <= desc_range_bad;
  end

  // ---------------------------------------------------------------------------
  // Descriptor registers, one clock gate per field word
  // ---------------------------------------------------------------------------
  logic [FieldWords-1:0] word_clk;

  for (genvar word = 0; word < FieldWords; word++) begin : g_word_gate
    logic word_enable;

    assign word_enable = (desc_accept & (desc_word == 4'(word + 1))) | rst_q;

    dpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  // Word 1
  logic [9:0]  gate_count;
  logic [6:0]  pulse_count;
  logic [3:0]  prescale;
  logic [2:0]  pass_count;
  logic [3:0]  outlier_run;
  logic [15:0] outlier_threshold;

  always_ff @(posedge word_clk[0]) begin
    if (rst_q) begin
      gate_count        <= '0;
      pulse_count       <= '0;
      prescale          <= '0;
      pass_count        <= '0;
      outlier_run       <= '0;
      outlier_threshold <= '0;
      gate_last         <= '0;
      pulse_last        <= '0;
      pad_count         <= '0;
    end else begin
      gate_count        <= in_data[9:0];
      pulse_count       <= in_data[22:16];
      prescale          <= in_data[27:24];
      pass_count        <= in_data[34:32];
      outlier_run       <= in_data[43:40];
      outlier_threshold <= in_data[63:48];
      gate_last         <= 9'(in_data[9:0] - 10'd1);
      pulse_last        <= 6'(in_data[22:16] - 7'd1);
      pad_count         <= (in_data[9:0] < 10'(PadSlots)) ? 4'(10'(PadSlots) - in_data[9:0]) : 4'd0;
    end
  end

  assign desc.gate_count        = gate_count;
  assign desc.pulse_count       = pulse_count;
  assign desc.prescale          = prescale;
  assign desc.pass_count        = pass_count;
  assign desc.outlier_run       = outlier_run;
  assign desc.outlier_threshold = outlier_threshold;

  // Word 2
  logic [31:0] noise_h;
  logic [31:0] noise_v;

  always_ff @(posedge word_clk[1]) begin
    if (rst_q) begin
      noise_h <= '0;
      noise_v <= '0;
    end else begin
      noise_h <= in_data[31:0];
      noise_v <= in_data[63:32];
    end
  end

  assign desc.noise_h = noise_h;
  assign desc.noise_v = noise_v;

  // Word 3
  logic [15:0] z_offset;
  logic [15:0] zdr_offset;
  logic [15:0] phidp_offset;

  always_ff @(posedge word_clk[2]) begin
    if (rst_q) begin
      z_offset     <= '0;
      zdr_offset   <= '0;
      phidp_offset <= '0;
    end else begin
      z_offset     <= in_data[15:0];
      zdr_offset   <= in_data[31:16];
      phidp_offset <= in_data[47:32];
    end
  end

  assign desc.z_offset     = z_offset;
  assign desc.zdr_offset   = zdr_offset;
  assign desc.phidp_offset = phidp_offset;

  // Word 4
  logic [15:0] snr_threshold;
  logic [15:0] rho_threshold;

  always_ff @(posedge word_clk[3]) begin
    if (rst_q) begin
      snr_threshold <= '0;
      rho_threshold <= '0;
    end else begin
      snr_threshold <= in_data[15:0];
      rho_threshold <= in_data[31:16];
    end
  end

  assign desc.snr_threshold = snr_threshold;
  assign desc.rho_threshold = rho_threshold;

  // Words 5 to 9, four taps each
  for (genvar tap = 0; tap < FIR_TAPS; tap++) begin : g_tap
    logic [15:0] value;

    always_ff @(posedge word_clk[4 + tap / 4]) begin
      if (rst_q)
        value <= '0;
      else
        value <= in_data[16 * (tap % 4) +: 16];
    end

    assign desc.taps[tap] = value;
  end

  // Words 10 to 13, four gain bins each
  for (genvar bin = 0; bin < GAIN_BINS; bin++) begin : g_gain
    logic [11:0] value;

    always_ff @(posedge word_clk[9 + bin / 4]) begin
      if (rst_q)
        value <= '0;
      else
        value <= in_data[16 * (bin % 4) +: 12];
    end

    assign desc.gains[bin] = value;
  end

  // ---------------------------------------------------------------------------
  // Dwell position
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_q | header_accept) begin
      gate  <= '0;
      pulse <= '0;
    end else if (data_accept | fill_go) begin
      if (last_gate) begin
        gate  <= '0;
        pulse <= pulse + 6'd1;
      end else begin
        gate  <= gate + 9'd1;
      end
    end
  end

  // Idle slots after a short pulse
  always_ff @(posedge clk) begin
    if (rst_q | header_accept | restart)
      pad <= '0;
    else if (data_accept & last_gate & ~final_pulse)
      pad <= pad_count;
    else if (pad_go)
      pad <= pad - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_q | header_accept)
      in_final <= 1'b0;
    else if (ray_start)
      in_final <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Slot register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_q)
      phase <= '0;
    else if (adv)
      phase <= (phase == PhaseBits'(SAMPLE_CYC - 1)) ? '0 : phase + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_q)
      slot_full <= 1'b0;
    else if (data_accept | pad_go | fill_go)
      slot_full <= 1'b1;
    else if (slot_fire)
      slot_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      slot <= '0;
    end else if (data_accept) begin
      slot.valid       <= 1'b1;
      slot.gate        <= gate;
      slot.first       <= (pulse == '0);
      slot.final_pulse <= final_pulse;
      slot.ray_end     <= last_word;
      slot.aborted     <= 1'b0;
      slot.ray         <= in_final ? ray_slot : next_slot;
      slot.prescale    <= desc.prescale;
      slot.data        <= in_data;
    end else if (fill_go) begin
      slot.valid       <= 1'b1;
      slot.gate        <= gate;
      slot.first       <= 1'b0;
      slot.final_pulse <= 1'b1;
      slot.ray_end     <= last_gate;
      slot.aborted     <= 1'b1;
      slot.ray         <= ray_slot;
      slot.prescale    <= desc.prescale;
      slot.data        <= '0;
    end else if (pad_go) begin
      slot.valid       <= 1'b0;
    end
  end

  always_comb begin
    sample       = slot;
    sample.valid = slot.valid & slot_full & slot_fire;
  end

  // ---------------------------------------------------------------------------
  // Ray slots
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_q) begin
      next_slot <= 1'b0;
      ray_slot  <= 1'b0;
      ray_count <= '0;
    end else if (ray_start) begin
      next_slot <= ~next_slot;
      ray_slot  <= next_slot;
      ray_count <= ray_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (rst_q)
        slot_busy[index] <= 1'b0;
      else if (ray_start & (next_slot == 1'(index)))
        slot_busy[index] <= 1'b1;
      else if (ray_release & (ray_release_slot == 1'(index)))
        slot_busy[index] <= 1'b0;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_ray
    logic ray_clk;
    logic ray_enable;
    ray_t value;

    assign ray_enable = (ray_start & (next_slot == 1'(index))) | rst_q;

    dpm_clock_gate u_gate (
      .clk         (clk),
      .enable      (ray_enable),
      .test_enable (scan_en),
      .gated_clk   (ray_clk)
    );

    always_ff @(posedge ray_clk) begin
      if (rst_q) begin
        value <= '0;
      end else begin
        value.desc   <= desc;
        value.number <= ray_count;
        // Release 2.1: a descriptor's pass count of 0 loads as 1
        value.desc.pass_count[0] <= desc.pass_count[0] | ~(desc.pass_count[1] | desc.pass_count[2]);
      end
    end

    assign rays[index] = value;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign busy = (parse_state != HEADER) | slot_full | (|slot_busy);

endmodule
