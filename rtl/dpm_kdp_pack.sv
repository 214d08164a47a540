// =============================================================================
// dpm_kdp_pack.sv : KDP word assembly and output register
// =============================================================================

module dpm_kdp_pack
  import dpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         capture,
  input  logic         completer,
  input  logic         last_word,
  input  logic [15:0]  value,
  input  logic [3:0]   number,
  output logic         kdp_valid,
  output logic         kdp_last,
  output logic [127:0] kdp_data,
  input  logic         kdp_ready,
  output logic         release_now
);

  // ---------------------------------------------------------------------------
  // Word position
  // ---------------------------------------------------------------------------
  logic [2:0] position;
  logic [9:0] first_gate;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      position   <= '0;
      first_gate <= '0;
    end else if (capture && completer) begin
      position   <= '0;
      first_gate <= first_gate + 10'(KDP_PER_WORD);
    end else if (capture) begin
      position <= position + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Value assembly
  // ---------------------------------------------------------------------------
  logic                          pack_clk;
  logic [KDP_PER_WORD-1:0][15:0] values;
  logic [KDP_PER_WORD-1:0][15:0] merged;
  logic [125:0]                  word_body;

  dpm_clock_gate u_cg_pack (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // Element 6 holds the first gate of the word, at bits [111:96]
  always_comb begin
    merged = values;
    merged[KDP_PER_WORD - 1 - 32'(position)] = value;
  end

  // Positions left empty in the last word of a ray stay zero
  always_ff @(posedge pack_clk) begin
    if (rst || (capture && completer)) begin
      values <= '0;
    end else if (capture) begin
      values <= merged;
    end

    if (rst) begin
      kdp_last <= 1'b0;
    end else if (capture && completer) begin
      word_body <= {number, first_gate, merged};
      kdp_last  <= last_word;
    end
  end

  assign kdp_data = {KIND_KDP, word_body};

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  logic accept;

  assign accept = kdp_valid & kdp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      kdp_valid <= 1'b0;
    end else if (capture && completer) begin
      kdp_valid <= 1'b1;
    end else if (accept) begin
      kdp_valid <= 1'b0;
    end
  end

  assign release_now = accept & kdp_last;

endmodule
