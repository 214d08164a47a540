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
tt_025C_1v80 and ff_n40C_1v95, its cell LEF, its technology LEF and its cell
GDS, and writes the restricted views into ``build/cells``. Input counts, flip-flop and latch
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
sky130_fd_sc_hd.lef                                           restricted cell LEF with hidden contacts (3.1)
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

3.1 Contacts under met1 pins
----------------------------

The kit's cell LEF draws some signal pins in met1 but leaves out the mcon
contacts under them, so the router cannot see those contacts. In the first
release 2.0 layouts it placed the contact of a spare XOR's tied A pin 0.17 um
from one of the two hidden contacts under the B pin of xor2_2, and sign-off's
routing and DRC checks failed the 0.19 um mcon spacing (rule ct.2) at three
spare XORs in each block (run r18). Once xor2_2 carried its two contacts,
synthesis and placement of both blocks were unchanged, the 4-lane routing
differed only in those tie nets and the 8-lane routing changed further.

Every approved cell is therefore compared with the kit's GDS
(sky130_fd_sc_hd.gds). For each pin that is not a supply pin and has met1
shapes (clock pins included), the script takes every contact (GDS layer 67/44)
that overlaps the pin's met1. Each contact that the LEF does not already show
on mcon, in a pin port or an obstruction, is added to the cell's obstructions
on mcon, so a contact that is shown already is never added twice. The script
fails with a message naming the cell, and writes no view, if an approved cell
shows any of the following faults:

- no layout in the GDS
- a statement in its LEF macro that the script does not read (a polygon, a
  FOREIGN offset or an origin other than 0 0, for example)
- a met1 pin shape that is not drawn in met1 in the layout
- a met1 pin with no contact under it

On the installed kit the search adds 58 contacts to 17 cells, which are listed
in the table below from the script's summary (``summary.txt``). The last two
columns count the instances of each cell in release 2.0's final netlists in
the build tree, whose totals (45,721 and 53,609 instances) equal those of run
r19.

========================  =====  ========  ==========  ===========
Cell                      Pin    Contacts  dpm placed  dpm8 placed
========================  =====  ========  ==========  ===========
a211oi_4                  B1     2         0           0
clkinv_16                 A      4         19          13
dlclkp_1                  CLK    2         0           0
dlclkp_2                  CLK    2         0           0
dlclkp_4                  CLK    2         0           0
fa_1                      A      4         1,128       1,285
fa_1                      B      3
fa_2                      A      4         463         1,259
fa_2                      B      3
fa_4                      A      4         0           0
fa_4                      B      3
fah_1                     B      2         0           0
fahcin_1                  B      2         0           0
fahcon_1                  B      2         0           0
lpflow_clkinvkapwr_16     A      4         0           0
macro_sparecell           LO     5         0           0
mux2_8                    A1     2         0           0
mux2_8                    S      2
sdlclkp_4                 CLK    2         32          22
xor2_2                    B      2         55          82
xor2_4                    X      2         0           0
========================  =====  ========  ==========  ===========

The two contacts of xor2_2 are the ones that release 2.0's view already
carried, in the same order. Release 2.0's layouts were routed with that view,
in which xor2_2 alone had contacts added. Because fa_1, fa_2, clkinv_16 and
sdlclkp_4 are placed in both blocks, a rebuild of release 2.0 from the present
view can route differently from run r19. No layout has yet been built from
this view. Run r19 counted no DRC error, so the contacts hidden in those cells
caused no fault in release 2.0's routing. Among the spare cells, only xor2_2
has a met1 signal pin.

Two kinds of hidden geometry are not searched. The kit's LEF also omits the
contacts under met1 obstructions (in the flip-flops, for example), and they
are left out. The router keeps its met1 0.14 um from an obstruction, and
met1 encloses every contact by at least 0.03 um, so its own contacts stay at
least 0.20 um from those hidden ones. This rests on the rules. Sign-off's DRC
reads the kit's own cell layouts merged with the routed wires, so a wire too
close to a hidden contact fails there, as xor2_2's did in run r18, whether the
contact lies under a pin or an obstruction. The router works from the LEF
view alone, so such a fault is found only at sign-off, on each layout built;
the three blocks of release 3.0 passed it in run r24. The pins of probe_p_8 and probec_p_8 are drawn on met2 to
met5, and the vias under them are not compared with the GDS. A pin is
different, because a wire of the same net may touch its met1, and only the
contact spacing then keeps the router's contact clear of a hidden one.

The search can also be run alone on a LEF of its own (``--search-lef``, with
``--gds`` for another layout file), and ``make cell-views-case`` does so on
two test cases. ``tests/cases/cell_views_bad.lef`` holds four macros that
must each fail by their own message: a cell that the GDS lacks (xor2_9), a
met1 pin where inv_1 has only li1, a signal pin on conb_1's VPWR rail between
two contacts, and a pin drawn as a polygon on buf_1. A GDS path that does not
exist must fail as well. It printed::

    cell_list: sky130_fd_sc_hd__buf_1: LEF macro cannot be read, statement not parsed: POLYGON 0.100 1.075 0.390 1.075 0.390 1.305 0.100 1.305 ;
    cell_list: sky130_fd_sc_hd__conb_1: no mcon under the met1 of pin HI in the layout
    cell_list: sky130_fd_sc_hd__inv_1: met1 of pin A is not drawn in the layout
    cell_list: sky130_fd_sc_hd__xor2_9: no layout in /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
    cell_list: 4 of 4 cells cannot be read
    cell_list: cannot read tests/cases/no_such.gds (Unable to open file: /work/main/tests/cases//no_such.gds (errno=2) in Layout.read)

``tests/cases/cell_views_shown.lef`` holds xor2_2 with both B contacts already
in its obstructions, fa_1 with two of its four A contacts in the pin's own
port, and clkinv_16 without an OBS section. The target passes only if the
search adds 0, 2 and 4 contacts to them and prints each contact exactly once.
It printed::

    sky130_fd_sc_hd__clkinv_16               A     4 added  0 shown
    sky130_fd_sc_hd__fa_1                    A     2 added  2 shown
    sky130_fd_sc_hd__xor2_2                  B     0 added  2 shown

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
