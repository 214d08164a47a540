// =============================================================================
// audit_bad.v : netlist holding one removed cell
// =============================================================================

// The reset flop is sky130_fd_sc_hd__dfrtp_1, which has an asynchronous reset
// and is off the approved list, so the cell audit must fail on this netlist.
module audit_bad (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  wire d_buffered;
  wire q_kept;

  sky130_fd_sc_hd__buf_1 u_buffer (
    .A (d),
    .X (d_buffered)
  );

  sky130_fd_sc_hd__dfxtp_1 u_kept (
    .CLK (clk),
    .D   (d_buffered),
    .Q   (q_kept)
  );

  sky130_fd_sc_hd__dfrtp_1 u_removed (
    .CLK     (clk),
    .D       (q_kept),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
