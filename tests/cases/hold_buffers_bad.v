// =============================================================================
// hold_buffers_bad.v : delay chain far above the hold-buffer share
// =============================================================================

module hold_buffers_bad (
  input  wire clk_core,
  input  wire d,
  output wire q
);

  wire [3:0] delayed;

  sky130_fd_sc_hd__dlymetal6s2s_1 hold1 (.A(d),          .X(delayed[0]));
  sky130_fd_sc_hd__dlymetal6s2s_1 hold2 (.A(delayed[0]), .X(delayed[1]));
  sky130_fd_sc_hd__clkdlybuf4s15_1 u_delay (.A(delayed[1]), .X(delayed[2]));
  sky130_fd_sc_hd__clkbuf_2 hold3 (.A(delayed[2]), .X(delayed[3]));
  sky130_fd_sc_hd__dfxtp_1 u_capture (.CLK(clk_core), .D(delayed[3]), .Q(q));

endmodule
