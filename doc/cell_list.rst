.. =============================================================================
.. cell_list.rst : approved cell list of the moment processor
.. =============================================================================

=========================================
Kiltimagh-DPM Approved Cell List (dpm)
=========================================

1 Design
========

The block is built from a restricted subset of sky130_fd_sc_hd and from the
sky130_sram_2kbyte_1rw1r_32x512_8 macro. The product's yield review approves
only cells with silicon history on the test vehicle, so six classes of cells
are removed from the installed kit's views before any tool reads them. Of the
437 cells in the kit's LEF (428 of them in Liberty), 137 are removed and 300
stay. Tap, decap, fill, tie and diode cells stay whatever their size.

The script ``scripts/cell_list.py`` reads the kit's Liberty at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, its cell LEF and its technology LEF, and writes
the restricted views into ``build/cells``. Input counts, flip-flop and latch
groups, clock-gate attributes and delays are read from the Liberty content.
Drive strength, the clock-buffer and delay-cell families and the physical
cells are recognized by the kit's names, which carry them. The classes are decided
once, on the ss view, and the same cells are removed from all three corners
and from the LEF. Output files are rewritten only when their content changes,
so repeated runs give identical files.

2 Removed Classes
=================

The classes are applied in the order of the table below, and a cell is
counted under the first class that it falls in.

=====  ===========================================  =======
Class  Rule                                         Removed
=====  ===========================================  =======
1      Drive-0 variants                             7
2      Drive 12 and up, except clock buffers        8
3      Combinational cells of five or more inputs   64
4      Flip-flops with asynchronous set or reset    28
5      Latches other than the clock gates           18
6      Delay cells other than the two shortest      12
=====  ===========================================  =======

2.1 Drive-0 variants
--------------------

Cells with the suffix ``_0`` are removed (a2111oi_0, a21boi_0, and2_0, einvn_0,
o21ai_0, o311ai_0, or2_0). They use minimum-width devices, whose drive spreads
most with mismatch. A stronger drive of each function stays on the list,
except for a2111oi and o311ai, which are complex gates (2.3).

2.2 Strong drives
-----------------

Cells with a drive of 12 or more are removed because their wide output devices
draw the highest peak current into the rails and their output wires. The clock
buffers are exempt, because the clock tree needs them to hold its slew across
the die. A clock buffer here is any cell of the clkbuf or clkinv families,
including their low-power twins, so clkbuf_16, clkinv_16,
lpflow_clkbufkapwr_16 and lpflow_clkinvkapwr_16 stay. The removed cells are
buf_12, buf_16, bufbuf_16, bufinv_16, inv_12, inv_16, lpflow_isobufsrc_16 and
lpflow_isobufsrckapwr_16. The suffix of decap, fill and tap cells is a width,
not a drive, so decap_12 and lpflow_decapkapwr_12 stay.

2.3 Complex gates
-----------------

Combinational cells with five or more signal inputs are removed. Their tall
series stacks are the slowest and most variable gates at the slow corner, and
their dense pin access is hard to route on the four signal layers. The rule
counts the input pins of every cell that has no flip-flop, latch or state
table, so mux4 (six inputs) is removed together with the a2111, a221, a222,
a311, a32, a41, o2111, o221, o311, o32 and o41 families. Sequential cells with
five inputs, such as sedfxtp, are not complex gates and stay.

2.4 Asynchronous flip-flops
---------------------------

Every flip-flop whose Liberty ``ff`` group has a ``clear`` or ``preset`` is
removed, scan versions included (dfrtp, dfstp, dfrbp, dfsbp, dfbbp, dfbbn,
dfrtn, sdfrtp, sdfstp, sdfrbp, sdfsbp, sdfbbp, sdfbbn, sdfrtn). Resets are
synchronous in this block, so no reset tree needs recovery and removal timing
and every register can take a scan flip-flop without a reset.

2.5 Latches
-----------

Every cell with a Liberty ``latch`` group is removed unless it is an integrated
clock gate (attribute ``clock_gating_integrated_cell``). dlclkp and sdlclkp
stay. The plain and resettable latches (dlxtp, dlxtn, dlxbn, dlxbp, dlrtp,
dlrtn, dlrbp, dlrbn) and lpflow_inputisolatch_1 are removed, because no path in
the block borrows time through a latch.

2.6 Delay cells
---------------

A delay cell is any cell whose name holds ``dly``: the dlygate4sd, dlymetal6s
and clkdlybuf4s families, 14 cells in all. The clkdlybuf4s cells are buffers
built for delay, so they are counted here and not as clock buffers. Delay cells
serve only hold repair at the fast corner, and each one also costs about three
times its fast delay at the slow corner. dlygate4sd3_1, for example, adds
0.34 ns at ff_n40C_1v95 and 1.01 ns at ss_100C_1v60. Short cells keep that
setup cost small where hold is repaired on a path that is also near its setup
limit. The two shortest are kept, ranked by their intrinsic delay at
ss_100C_1v60, which is the mean of every ``cell_rise`` and ``cell_fall`` table
at its first entry (10 ps input transition, 0.5 fF load). The ranking is given
in the table below.

=========================  ===============  =======
Cell                       Intrinsic delay  State
=========================  ===============  =======
dlymetal6s2s_1             0.173 ns         kept
clkdlybuf4s15_1            0.273 ns         kept
clkdlybuf4s18_2            0.282 ns         removed
clkdlybuf4s18_1            0.292 ns         removed
clkdlybuf4s15_2            0.299 ns         removed
dlygate4sd1_1              0.367 ns         removed
dlymetal6s4s_1             0.369 ns         removed
clkdlybuf4s25_1            0.401 ns         removed
dlygate4sd2_1              0.403 ns         removed
clkdlybuf4s25_2            0.432 ns         removed
dlymetal6s6s_1             0.548 ns         removed
clkdlybuf4s50_1            0.686 ns         removed
clkdlybuf4s50_2            0.801 ns         removed
dlygate4sd3_1              1.014 ns         removed
=========================  ===============  =======

The same two cells rank first at tt_025C_1v80 and ff_n40C_1v95.

3 Run-Time Views
================

The script writes the files in the table below. They are build outputs and are
never committed.

============================================================  ============================================
File in build/cells                                           Content
============================================================  ============================================
sky130_fd_sc_hd__ss_100C_1v60.lib                             restricted Liberty, slow corner
sky130_fd_sc_hd__tt_025C_1v80.lib                             restricted Liberty, typical corner
sky130_fd_sc_hd__ff_n40C_1v95.lib                             restricted Liberty, fast corner
sky130_fd_sc_hd.lef                                           restricted cell LEF, xor2_2 with its B contacts
sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib             SRAM Liberty without the 0.04 ns input limit
sky130_sram_2kbyte_1rw1r_32x512_8.lef                         SRAM LEF with antenna gate area on inputs
cells.txt                                                     approved names, one a line, SRAM last
summary.txt                                                   counts, delay ranking and removed cells
============================================================  ============================================

The SRAM Liberty sets a 0.04 ns maximum transition on the addr0, wmask0 and
addr1 buses, which no approved cell can drive. The copy drops those three
lines, and the constraints set a transition limit that the registers beside
the SRAM pins meet. The SRAM LEF has no antenna values, so nets into the macro
could break the antenna rule in the GDS while the router's own check passes.
The copy adds ``ANTENNAGATEAREA 0.06`` to each of its 59 input pins, so that
the router repairs them. The SRAM has a typical view only, and every timing
figure that rests on it is an estimate.

The cell LEF of xor2_2 draws its B input in met1 but omits the two contacts
under it, so the router could not see them. In the first release 2.0 layouts
it placed the contact of a spare XOR's tied A pin 0.17 um from one of them,
and sign-off's routing and DRC checks failed the 0.19 um mcon spacing (rule
ct.2) at three spare XORs in each block (run r18). The copy adds the two
contacts, read from the kit's GDS, to the cell's obstructions on mcon. No
other cell showed the fault. With the amended view, synthesis and placement
of both blocks are unchanged; the 4-lane routing differs only in those tie
nets, and the 8-lane routing changed further (run r18).

4 Audit
=======

``scripts/audit_cells.py NETLIST...`` reads structural Verilog netlists and
fails (exit 1) if any instance is of a cell that is neither in
``build/cells/cells.txt`` nor a module defined in the same netlist. It prints
one line for each netlist, with the count of instances and of cell types, or
the count and names of the cells outside the list. A netlist that cannot be
read, or that holds no cell instance, also fails. Every netlist from synthesis
to final route is audited.

The test case ``tests/cases/audit_bad.v`` holds one sky130_fd_sc_hd__dfrtp_1
beside two approved cells. The check target runs the audit on it and passes
only if the audit fails and names that cell. It printed::

    tests/cases/audit_bad.v: FAIL, 1 of 3 instances outside the list (sky130_fd_sc_hd__dfrtp_1)

5 Approved Cells
================

The approved standard cells are listed in the table below by family, with the
sizes that stay in each family. For fill, tap and decap cells the size is a
width in sites, for the others a drive strength. The table is printed by
``python3 scripts/cell_list.py --table`` and pasted here. The
sky130_sram_2kbyte_1rw1r_32x512_8 macro is approved in addition.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Sizes
     - Families
   * - none
     - macro_sparecell
   * - 1
     - clkdlybuf4s15, conb, dlymetal6s2s, edfxbp, edfxtp, fah, fahcin, fahcon, lpflow_bleeder, lpflow_inputiso0n, lpflow_inputiso0p, lpflow_inputiso1n, lpflow_inputiso1p, tapvgnd, tapvgnd2, tapvpwrvgnd
   * - 1, 2
     - dfxbp, sdfxbp, sedfxbp, tap
   * - 1, 2, 4
     - a211o, a211oi, a21bo, a21boi, a21o, a21oi, a22o, a22oi, a2bb2o, a2bb2oi, a31o, a31oi, and2, and2b, and3, and3b, and4, and4b, and4bb, dfxtp, dlclkp, fa, ha, lpflow_lsbuf_lh_hl_isowell_tap, lpflow_lsbuf_lh_isowell_tap, maj3, mux2i, nand2b, nand3, nand3b, nand4, nand4b, nand4bb, nor2b, nor3, nor3b, nor4, nor4b, nor4bb, o211a, o211ai, o21a, o21ai, o21ba, o21bai, o22a, o22ai, o2bb2a, o2bb2ai, o31a, o31ai, or2, or2b, or3, or3b, or4, or4b, or4bb, sdfxtp, sdlclkp, sedfxtp, xnor2, xnor3, xor2, xor3
   * - 1, 2, 4, 6, 8
     - buf, inv
   * - 1, 2, 4, 8
     - ebufn, einvn, einvp, fill, lpflow_isobufsrc, mux2, nand2, nor2
   * - 1, 2, 4, 8, 16
     - clkbuf, clkinv, lpflow_clkbufkapwr, lpflow_clkinvkapwr
   * - 2
     - diode
   * - 2, 4
     - clkinvlp
   * - 3, 4, 6, 8, 12
     - decap, lpflow_decapkapwr
   * - 4
     - lpflow_lsbuf_lh_isowell
   * - 8
     - bufbuf, bufinv, probe_p, probec_p
