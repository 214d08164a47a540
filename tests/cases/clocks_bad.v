// =============================================================================
// clocks_bad.v : SRAM capture register clocked far behind clk0
// =============================================================================

module clocks_bad (
  input  wire       clk_core,
  input  wire [8:0] addr,
  input  wire       csb,
  output wire       q
);

  wire [31:0] dout;
  wire [31:0] unused_dout;
  wire [8:0]  late_clk;

  sky130_sram_2kbyte_1rw1r_32x512_8 \u_g0.u_macro  (
    .clk0   (clk_core),
    .csb0   (csb),
    .web0   (1'b1),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (32'd0),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout)
  );

  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late0 (.A(clk_core),    .X(late_clk[0]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late1 (.A(late_clk[0]), .X(late_clk[1]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late2 (.A(late_clk[1]), .X(late_clk[2]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late3 (.A(late_clk[2]), .X(late_clk[3]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late4 (.A(late_clk[3]), .X(late_clk[4]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late5 (.A(late_clk[4]), .X(late_clk[5]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late6 (.A(late_clk[5]), .X(late_clk[6]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late7 (.A(late_clk[6]), .X(late_clk[7]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_late8 (.A(late_clk[7]), .X(late_clk[8]));

  sky130_fd_sc_hd__dfxtp_1 \u_g0.rdata[0]  (.CLK(late_clk[8]), .D(dout[0]), .Q(q));

endmodule
