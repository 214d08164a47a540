// =============================================================================
// dpm_sram.sv : 512x32 SRAM wrapper with port clock gates and read capture
// =============================================================================

module dpm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        csb0;
  logic        web0;
  logic [31:0] dout0;
  logic [31:0] unused_dout1;
  logic        read_q;

  assign csb0 = ~(read | write);
  assign web0 = ~write;

  // Each port is clocked only in the cycles in which it is accessed. The
  // SRAM's Liberty view charges every clock edge on either port, selected or
  // not. Port 0's gate opens with the access strobe that drives csb0; port
  // 1 is unused, so its gate's functional enable is low and its clock stops,
  // while its pins stay on a clock for timing analysis. scan_en opens both
  // gates in shift mode, so that the macro sees the shift clock.
  // The gates are not forced on in reset, because the SRAM has no reset.
  logic port0_enable;
  logic clk0_gated;
  logic clk1_gated;

  assign port0_enable = read | write;

  dpm_clock_gate u_cg_port0 (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (clk0_gated)
  );

  dpm_clock_gate u_cg_port1 (
    .clk         (clk),
    .enable      (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk1_gated)
  );

  // Port 1: chip select high and address held low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0_gated),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout0),
    .clk1   (clk1_gated),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

  // Read capture
  // dout0 is valid from after the falling edge until just after the next
  // rising edge of clk0, which comes only with the next access, so the
  // capture is enabled by the read of the cycle before and never by a stall
  // enable.
  always_ff @(posedge clk) begin
    read_q <= read & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_q)
      rdata <= dout0;
  end

endmodule
