// =============================================================================
// dpm_sram.sv : 512x32 SRAM wrapper with read capture register
// =============================================================================

module dpm_sram (
  input  logic        clk,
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

  // Port 1 is unused: chip select high and address held low. Its clock runs
  // with port 0, because a clock pin tied low leaves the port's registers
  // unclocked in timing analysis.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout1)
  );

  // Read capture
  // dout0 is valid from after the falling edge until just after the next
  // rising edge, so the capture is enabled by the read of the cycle before and
  // never by a stall enable.
  always_ff @(posedge clk) begin
    read_q <= read & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_q)
      rdata <= dout0;
  end

endmodule
