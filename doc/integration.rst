.. =============================================================================
.. integration.rst : chip integration notes for dpm
.. =============================================================================

=====================================
Kiltimagh-DPM Integration (dpm)
=====================================

1 Design
========

The block ``dpm`` is hardened flat as one level in sky130A, on the restricted
list of sky130_fd_sc_hd cells, with ten sky130_sram_2kbyte_1rw1r_32x512_8
macros and 41,384 placed standard cells (44,376 after the clock tree, repair
and ECO). It runs on two asynchronous clocks, ``clk_in`` for the input stream
and ``clk_core`` for the rest, and has one scan shift mode with 8 chains. The
port behaviour is given in the interface document (Kiltimagh-DPM Interface,
sections 2 to 8). Every figure below comes from run r09, the closure sign-off
run recorded in ``runs/``, unless another run is named. The 8-lane
derivative ``dpm8``, a drop-in replacement in the same outline, is covered in
section 12, release 1.3 in section 13, and release 2.0, the release in force,
in section 14, whose figures replace those of sections 3.2, 3.3 and 6 for a
chip that takes it.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline was frozen at RTL freeze (Kiltimagh-DPM Moment Processor,
section 8) and is given in the table below.

=========  ===================================  ==============================
Item       Value                                Note
=========  ===================================  ==============================
die        0 0 3260.02 2173.28 um               1.500:1, 7.085 mm2
core       4.60 5.44 3255.42 2167.84 um         795 rows of unithd
layers     met1 to met4 signals, met4 and met5  the LEF obstructs li1 to met5
           power                                over the whole outline
=========  ===================================  ==============================

Chip wires must be routed around the block. The block's cells stop 4.60 um
inside the west and east edges and 5.44 um inside the south and north edges,
while its pins and the met5 strap ends reach the outline.

2.2 Pin map
-----------

.. include:: integration_pins.inc

Each bus is spread over its span in bit order, one pin to a track, so the
east edge holds 131 pins in 124 um of met3. Every signal pin carries a pin
shape on its metal's pin datatype and a label on its label datatype in the
GDS, as the LEF gives.

2.3 Halo and keep-out
---------------------

The block needs no keep-out for its own function. The chip should leave a
channel of at least 20 um free of its standard cells along the west and east
edges over the pin spans (y 800 to 1150 um), and along the south edge over x
1400 to 1520 um, so that its router can fan the dense met2 and met3 pins out
to other layers. Elsewhere the kit's spacing rules to the block's edge shapes
are enough, and the chip's DRC checks them.

3 Clocks
========

3.1 Clocks and modes
--------------------

The block's clocks are listed in the table below.

==========  ==========  =========  =====  ================================================
Clock       Port        Period     Mode   Requirement at the ports
==========  ==========  =========  =====  ================================================
clk_core    clk_core    12.8 ns    func   setup uncertainty 0.4 ns, hold 0.05 ns
clk_in      clk_in      16.0 ns    func   asynchronous to clk_core
scan clock  both ports  40.0 ns    shift  the two ports at most 1.0 ns apart
==========  ==========  =========  =====  ================================================

In functional mode the two clocks have no phase or frequency relation, and the
chip must not time paths between them. The only crossings inside the block are
the input FIFO's Gray pointers, its restart handshake and the two resets, all
behind two-flop synchronizers.

3.2 Insertion delay and skew
----------------------------

The block's clock trees are built from its clock ports, with no latency
assumed outside them. The table below gives the insertion delay from the
clock port to the register and SRAM clock pins at each corner, early and
late derates applied, and the difference between the two, from the clock
check of run r14 (``make check-layout``), on the layout of release 1.2.
Clock-gate pins are not counted.

==========  =============  =================  ============
Clock       Corner         Insertion (ns)     Spread (ns)
==========  =============  =================  ============
clk_core    ss_100C_1v60   3.994 to 5.012     1.018
clk_core    tt_025C_1v80   2.193 to 2.735     0.542
clk_core    ff_n40C_1v95   1.453 to 1.802     0.349
clk_in      ss_100C_1v60   1.979 to 2.306     0.327
clk_in      tt_025C_1v80   1.091 to 1.275     0.184
clk_in      ff_n40C_1v95   0.726 to 0.850     0.124
==========  =============  =================  ============

About half of each spread is the 5% early and late derates on the insertion
itself. The clk_core tree of release 1.2 is deeper than release 1.1's (3.220
to 3.933 ns at ss, run r09): the new placement that the released pins gave
it took 0.8 to 1.1 ns more insertion, within every limit of sign-off's clocks
check. Since release 1.2 each SRAM's clk0 and clk1 pass a clock gate of the
block's own (plan, section 5.3), and the tree balances each gated branch
against the SRAM's read-capture registers: at ss the late arrival at clk0
lies 4.512 to 5.012 ns from the clock port, within -0.173 to +0.275 ns of
its capture registers' mean, and at ff 1.629 to 1.802 ns, within -0.097 to
+0.077 ns (run r14, ``make sram-clocks``). The chip sees none of this: the
gates are inside the block, and its clock ports load the tree as before.

3.3 Latency that the port budgets assume
----------------------------------------

The port delays of section 5 count from the clock arrival at one register
near the mean arrival of its clock's registers. The hand-off SDC names that
register with ``-reference_pin``, and its header gives the latencies in the
table below, midway between early and late, from the final database with
each corner's extracted parasitics.

=========  ======================================  =========  =========  =========
Clock      Reference register clock pin            ss (ns)    tt (ns)    ff (ns)
=========  ======================================  =========  =========  =========
clk_core   u_mom/result_8[25]$_DFF_P_/CLK          4.489      2.472      1.638
clk_in     u_fifo/g_entry[10].word[6]$_DFF_P_/CLK  2.152      1.182      0.785
=========  ======================================  =========  =========  =========

These are release 1.2's figures (run r14's hand-off SDC); release 2.0's
are in section 14.1. Release 1.1's were
3.573, 1.967 and 1.305 ns for clk_core and 2.122, 1.168 and 0.778 ns for
clk_in, so a chip planned for release 1.1 must take its stream-port budgets
again from the values above.

A chip that drives the block's clock port with latency L at a corner sees the
block's registers at L plus the latency above. The chip's own budgets for the
stream ports must be derived from that sum, not from the clock pin.

3.4 Skew between the clock ports in shift mode
----------------------------------------------

In shift mode the tester's scan clock drives both clock ports. Chain 0 starts
on clk_in registers and continues on clk_core registers, and no lockup latch
is on the approved list, so the hop between the two trees is a plain
register-to-register path on one clock edge. Its hold check carries 1.0 ns of
uncertainty between the two clocks, and the layout padded the hop for it.
The chip must therefore deliver the scan clock to ``clk_in`` and ``clk_core``
within 1.0 ns of each other at every corner. A larger skew can break the hold
of that hop and shift a wrong bit into chain 0.

4 Resets
========

``rst_in_n`` and ``rst_core_n`` are asynchronous and active low. Each is
synchronized inside the block by two flip-flops, and every flip-flop has a
synchronous reset or none, so a domain's clock must run for at least four
cycles while its reset is low. The chip can assert and release the two resets
in any order and can reset either domain alone. The effect of each at the
ports is given in the table below. The full outcome is in the interface
document (Kiltimagh-DPM Interface, section 7).

========================  ===============================  ===============================
Item                      ``rst_in_n`` alone               ``rst_core_n`` alone
========================  ===============================  ===============================
``s_ready`` falls         by the 3rd ``clk_in`` edge       by the 6th ``clk_in`` edge
``s_ready`` rises         within 12 ``clk_in`` cycles      within 12 ``clk_in`` cycles
input FIFO                cleared, unread words lost       cleared, unread words lost
``m_valid``               unchanged                        low by the 4th ``clk_core`` edge
``st_busy``               unchanged                        low with ``m_valid``
``st_error``              unchanged                        cleared by the 5th ``clk_core`` edge
output FIFO               words delivered                  cleared
first input word          must be a header                 a header, or words discarded
                                                           through the next ``s_last``
========================  ===============================  ===============================

``s_ready`` rises only once both domains are out of reset, and the 12 cycles
count from the later of the two releases. A reset released with its clock
stopped leaves the domain in an unknown state. A ray whose words were partly delivered when ``rst_core_n`` fell ends
without ``m_last``.

5 Port Budgets
==============

The budget in the table below is the share of the period left to the chip
outside the pin, counted from the reference register of section 3.3.

==========================  ========  ======  ========  =====================
Ports                       Clock     Dir     Budget    Share of period
==========================  ========  ======  ========  =====================
s_valid, s_last, s_data     clk_in    input   7.2 ns    45% of 16.0 ns
s_ready                     clk_in    output  7.2 ns    45% of 16.0 ns
m_ready                     clk_core  input   5.1 ns    40% of 12.8 ns
m_valid, m_last, m_data     clk_core  output  5.1 ns    40% of 12.8 ns
st_busy, st_error           clk_core  output  5.1 ns    40% of 12.8 ns
scan_en, scan_in            scan      input   16 ns     40% of 40.0 ns
scan_out                    scan      output  16 ns     40% of 40.0 ns
==========================  ========  ======  ========  =====================

The budgets assume a sky130_fd_sc_hd__buf_4 driving each input pin and a
10 fF load on each output pin. A weaker driver or a larger load must be
buffered next to the pin. ``st_busy`` and ``st_error`` come from registers on
``clk_core``, and a reader on any other clock must synchronize them.

6 Scan
======

The block has 8 scan chains of multiplexed-scan flip-flops, stitched by
location after placement, as the table below gives. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells whose test enable is ``scan_en``.

=======  ======  ========================  ================================
Chain    Flops   Clock                     Ports
=======  ======  ========================  ================================
0        1,101   clk_in, then clk_core     ``scan_in[0]`` to ``scan_out[0]``
1 to 7   1,101   clk_core                  ``scan_in[i]`` to ``scan_out[i]``
=======  ======  ========================  ================================

The 15 synchronizer stages are kept in their order inside the chains, and no
chain ends on a synchronizer's first stage. ``scan_en`` reaches the 8,808
scan flops and the clock gates through a tree of 512 buffers, 11 levels deep,
with a largest fanout of 45. ``scan_en`` must be low in functional mode, and
``scan_out`` is driven in both modes.

7 Power
=======

7.1 Feed points
---------------

The block's grid uses met1 rails, met4 straps and met5 straps across the core
and over the macros, joined to the met4 vccd1 and vssd1 pins of each SRAM.
The supply pins ``VDD`` and ``VSS`` are the ends of the met5 straps on the
west and east edges (78 ends of ``VDD``, 80 of ``VSS``), and the chip grid
must join the block at those points.

7.2 Static drop and current
---------------------------

The static IR drop is computed from the feed points alone, with every SRAM
at 6 mW on top of its Liberty power, as the table below gives. Drops add
along a hierarchy, so the 2% within the block is its share of the chip's
limit, and the chip must hold its own drop up to the feed points within the
rest.

==========================  ====================  ======================================
Item                        Value                 Note
==========================  ====================  ======================================
static drop, VDD            0.29% (5.18 mV)       limit 2% (36 mV), from the feed points
static drop, VSS            0.30% (5.32 mV)       limit 2% (36 mV), from the feed points
power, workload run         88.4 mW               of which 67.7 mW in the ten SRAMs
power, sustained part       89.8 mW               dwells back to back
supply current              49.9 mA at 1.80 V     sustained power divided by the supply
==========================  ====================  ======================================

The figures are those of run r14, on the layout of release 1.2. The power
was computed at the typical corner with the activity of the bench's
workload run. That run ends with the last ray's six KDP passes while the
gate bank idles, 8.7% of its cycles at 4 lanes, so its whole-run average
reads low. The sustained part, from the first data word that the sequencer
takes to the last (761.6 to 840,019.2 ns of the run), is the figure to plan
the supply for; its static drop was 0.29% (5.26 mV) on VDD and 0.30% (5.39
mV) on VSS (``make power-sustained``). The SRAMs' 67.7 mW holds their
Liberty power, 7.7 mW of clock edges now that each port is clocked only when
it is accessed, and the 6 mW taken on top for each macro, and is an
estimate, because the SRAM's Liberty view exists only at the typical corner.
Release 1.1 drew 124.3 mW on the workload run and 125.1 mW (69.5 mA) on the
sustained part, with 103.4 mW in the SRAMs; a chip planned for release 1.1
has margin for this one.

8 SRAM Views
============

The SRAM's Liberty view on this machine exists only at tt_025C_1v80. Its
cell delays and checks carry a 10% derate at ss and ff, and every timing or
power figure of an SRAM path at those corners, including the block's own
Liberty views, is an estimate. The view's 0.04 ns limit on input transition
is met by no approved cell, so the block holds those pins to 1.5 ns instead.
Since release 1.2 each SRAM's clk0 and clk1 are driven by clock gates
inside the block, so the SRAM sees a clock edge only in the cycles in which
its port 0 is accessed, and none on port 1 in functional mode; in shift mode
scan_en opens both gates. The SRAMs are the kit's layouts. The sign-off LVS took them as black boxes,
and its DRC checked their pins and the spacing and shorts of the block's
metal to them.

Each SRAM read is captured on the edge that also clocks the macro's next
access, so the capture rests on the macro keeping dout0 for a short time
after clk0 rises. That hold comes from a SPICE simulation of the kit's
netlist of the macro and is given once, per corner, in the plan (section
5.4). The clock check (``make check-layout``) requires, at each corner and
for every capture register, that the register's late clock arrival less
the early arrival at its macro's clk0, plus the register's hold time, stay
below that hold. The least margins of the final layouts are given in the
table below (run r29). The SRAMs and their capture registers hang from the
block's own tree, so the chip's clock does not change them.

=============  ==========  ==========  ==========  ==========================
Block          ss          tt          ff          Least at
=============  ==========  ==========  ==========  ==========================
``dpm``        1.497 ns    0.962 ns    0.748 ns    G6 (``u_lag/u_g6``)
``dpm8``       1.608 ns    1.020 ns    0.774 ns    R0 (``u_kdp/u_r0``)
``dpm_89mhz``  1.599 ns    1.016 ns    0.778 ns    R0 (``u_kdp/u_r0``)
=============  ==========  ==========  ==========  ==========================

9 Hand-off Views
================

``make handoff`` builds the views in the table below from the final database
into ``build/handoff``. They are generated and not committed. The Liberty
view of each corner is written in a session of its own with only that corner
loaded, from that corner's extracted parasitics and without the SDC's driving
cells, so that the chip's own drivers count once. Its area is the outline's.

============  ==================================  ===========================================
View          Files                               Contents
============  ==================================  ===========================================
GDS           dpm.gds                             final layout merged with cells and SRAMs
LEF           dpm.lef                             outline, pins with layers, obstructions
Liberty       dpm_slow.lib, dpm_typical.lib,      timing model of the ports at each corner,
              dpm_fast.lib                        marked as estimates
netlist       dpm.v, dpm_pg.v                     final netlist, without and with power pins
SPEF          dpm.slow.spef, dpm.typical.spef,    extracted parasitics of each corner
              dpm.fast.spef
SDC           dpm_func.sdc, dpm_shift.sdc         constraints of each mode, self-contained
cell list     cell_list.py, cells.txt,            the restriction script, the approved list
              cell_list.rst, cell_audit.txt       and its reasons, the audit of every netlist
manifest      MANIFEST                            size and SHA-256 of each file, the commit
                                                  and the sign-off report that read the GDS
============  ==================================  ===========================================

The hand-off SDC holds the port delays as numbers against the reference
registers of section 3.3, and sources no file. ``make handoff`` then runs
``scripts/check_handoff.py``, which holds the views to each other: the same
pins in the LEF, both netlists, the three Liberty views and the GDS labels,
each on its planned edge and layer, GDS pin shapes and labels inside the LEF
pins, SDCs that name only existing ports and clocks, and Liberty areas equal
to the outline. It fails on its bad case in ``tests/cases/``.

10 Cell List and Audit
======================

The approved list and the reason for each class of removed cells are given
in the cell list document (Kiltimagh-DPM Approved Cell List). ``scripts/cell_list.py
--out DIR`` writes the restricted views and the list ``cells.txt`` from the
installed kit. A changed netlist is audited against the list with::

    python3 scripts/audit_cells.py --cells build/cells/cells.txt NETLIST.v

It prints one PASS or FAIL line for each netlist, with the cell outside the
list, and exits with an error on any failure. ``make audit-all`` audits the
synthesized netlist and the netlist of every layout stage.

11 Work Left to the Chip
========================

The GDS holds filler cells in every free row site, no decap cells and no
metal fill. The sign-off DRC ran the kit's rules without its
density rules, so metal density was not checked. The chip must add metal
fill over and around the block, check density on the whole die, and run DRC
again with the fill in place. The SRAMs' insides were not checked by the
block's DRC or LVS (section 8).

12 The 8-lane Derivative
=================================  ========================  ==========================  =========
Item                               dpm (4 lanes)             dpm8 (8 lanes)              Run
=================================  ========================  ==========================  =========
cycles per sample slot             4                         2                           .
dwell, 512 gates x 8 pulses        16,396 cycles (210 us)    8,206 cycles (105 us)       r14
KDP tracker run per ray            6,167 cycles              6,167 cycles                r12
placed cells (final)               41,273 (43,911)           48,144 (52,203)             r14
power, workload run                88.4 mW                   104.0 mW                    r14
power, sustained part              89.8 mW                109.6 mW                    r14 / r12
supply current, sustained          49.9 mA at 1.80 V                60.9 mA at 1.80 V           r14 / r12
static drop, sustained, VDD / VSS  0.29% / 0.30%                0.34% / 0.35%               r14 / r12
clk_core insertion, ss             3.994 to 5.012 ns         3.571 to 4.263 ns           r14 / r12
clk_core insertion, tt             2.193 to 2.735 ns         1.948 to 2.343 ns           r14 / r12
clk_core insertion, ff             1.453 to 1.802 ns         1.289 to 1.559 ns           r14 / r12
clk_in insertion, ss               1.979 to 2.306 ns         2.157 to 2.567 ns           r14 / r12
clk_in insertion, tt               1.091 to 1.275 ns         1.184 to 1.411 ns           r14 / r12
clk_in insertion, ff               0.726 to 0.850 ns         0.788 to 0.940 ns           r14 / r12
SRAM clk0 insertion, ss (late)     4.512 to 5.012 ns         3.947 to 4.230 ns           r14 / r12
SRAM clk0 insertion, ff (late)     1.629 to 1.802 ns         1.425 to 1.538 ns           r14 / r12
clk_core latency, ss / tt / ff     4.489 / 2.472 / 1.638 ns  3.936 / 2.162 / 1.437 ns    r14
clk_in latency, ss / tt / ff       2.152 / 1.182 / 0.785 ns  2.368 / 1.300 / 0.866 ns    r14
scan chains                        8 x 1,101 flops (8,808)   8 x 1,149 or 1,150 (9,195)  r14
=================================  ========================  ==========================  =========

The figures are release 1.2's. Where two runs are named, the first gave
the 4-lane figure and the second the 8-lane one: the 8-lane layout of run
r14 equals run r12's, while the 4-lane layout changed in run r14, when its
floorplan took the released pins. The latency is that of the reference
register of each block's hand-off SDC (section 3.3):
``u_range/taps[179]$_DFFE_PP_/CLK`` for clk_core and
``u_fifo/g_entry[4].word[64]$_DFF_P_/CLK`` for clk_in in ``dpm8``. A chip
that takes either block must therefore derive its stream-port budgets from
the latency of the block it holds, and supply the higher current of
``dpm8`` where it may hold either. In ``dpm8`` chain 0 also starts on the
clk_in registers and changes domain once, to clk_core.

At 8 lanes the KDP tracker's six passes of a ray take 6,167 cycles, against
the 8,206 of a dwell, so they keep pace: in the workload run no data word
waited for the tracker, and every cycle in which the sequencer held a word
back was one of the sample slot's pace (``make throughput BLOCK=dpm8``). The
sustained part of the workload run at 8 lanes is 761.6 to 420,691.2 ns, 84.1%
of its cycles.

13 Release 1.3
==============

Release 1.3 changes the KDP function of both blocks and nothing else that a
chip sees at the ports. The range stage holds the PhiDP unwrap over gates
with LOW_SNR set (gate 0 excepted), and the KDP tracker coasts over them as
over REPLACED gates (plan, sections 6.4 and 6.5, which give both releases'
rules). Moment words, flags, ray order, stream timing and throughput are
release 1.2's, and only KDP values differ. Software that compares KDP output
with release 1.2 must expect different values after runs of low-SNR gates.

The change was made as an ECO on release 1.2's routed databases (plan,
section 9). The table below gives what changes for the chip.

=================================  ==========================================  ==========================================
Item                               dpm_eco (4 lanes)                           dpm8_eco (8 lanes)
=================================  ==========================================  ==========================================
ports, pins, pin order, outline    unchanged (frozen check; LEF equal pin      unchanged (frozen check; LEF equal pin
                                   for pin to release 1.2's)                   for pin to release 1.2's)
clock tree                         cells, places and sinks unchanged; one      cells, places and sinks unchanged; no
                                   leaf net rewired, +1.8 ps at ss and         clock net rewired
                                   +0.6 ps at ff at its 21 pins
clock latency for port budgets     release 1.2's (section 3.3)                 release 1.2's (section 12)
cells                              9 added, none moved or removed              8 added, none moved or removed
power, workload run                88.3 mW                                     103.9 mW
setup at ss, hold at ff            +0.836 ns, +0.096 ns                        +0.679 ns, +0.091 ns
views to take                      GDS, netlists, SPEF, Liberty, SDC and       the same, from ``make handoff-dpm8-eco``
                                   LEF from ``make handoff-dpm-eco``           in ``build/eco/dpm8/handoff``
                                   in ``build/eco/dpm/handoff``
=================================  ==========================================  ==========================================

The figures are those of run r16. The GDS differs from release 1.2's in the
base layers at the new cells and in the fill around them, as well as in
metal, so the change is not metal-only: a mask set made for release 1.2 needs
new base-layer masks too. The LEF and the clock latency at the ports are
release 1.2's, so a chip floorplan and port budgets made for release 1.2
stand; its timing must be closed again with the new netlist, SPEF and timing
views, and its DRC and LVS run on the new GDS.

14 Release 2.0
==============

Release 2.0 rebuilds both blocks from RTL, with the KDP slope fix, spare
cells and the clk_core root at its pin (plan, section 10). Outline, pins
(the LEF equal pin for pin to release 1.2's, which release 1.3 keeps), SRAM
places, power grid, ports, clocks, modes, constraints and port budgets are
unchanged, so a chip takes release 2.0 in place of release 1.3 with no pin,
port or clock change. Moment words, flags, ray order, stream timing and
throughput are unchanged; KDP values of dwells of more than one pass differ
from release 1.3's, since the slope now moves the right way in backward
passes (plan, section 6.5).

14.1 Clocks and chains
----------------------

The clk_core tree is new, with its root buffer 16 um from the pin. The table
below gives the reference latencies of the hand-off SDC (section 3.3),
midway between early and late, and the insertion at each corner.

=================================  ==========================  ==========================
Item                               dpm (4 lanes)               dpm8 (8 lanes)
=================================  ==========================  ==========================
clk_core reference register        u_kdp/word_position[1]      u_lag/middle_context[7]
clk_core latency, ss / tt / ff     3.442 / 1.878 / 1.236 ns    3.885 / 2.142 / 1.418 ns
clk_core register mean, ss         3.437 ns (1.3: 4.489)       3.888 ns (1.3: 3.935)
clk_core insertion, ss             2.884 to 3.891 ns           3.413 to 4.280 ns
clk_core insertion, tt             1.594 to 2.118 ns           1.894 to 2.345 ns
clk_core insertion, ff             1.058 to 1.394 ns           1.263 to 1.550 ns
clk_in reference register          u_fifo/g_entry[1].word[3]   u_fifo/g_entry[14].word[28]
clk_in latency, ss / tt / ff       2.471 / 1.344 / 0.885 ns    2.392 / 1.309 / 0.866 ns
clk_in insertion, ss               2.307 to 2.632 ns           2.219 to 2.546 ns
=================================  ==========================  ==========================

The latencies are those of each hand-off SDC's header, and the insertion
ranges those of the clock check (``make check-layout``), both from run r19.
The hand-off SDC names the reference register in full (with its
``$_DFFE_PP_`` or ``$_DFF_P_`` suffix and ``/CLK``).

The stream-port budgets of section 5 are unchanged and still count from the
reference register, so a chip that took release 1.3's latencies must take
the values above. Scan has 8 chains as before, now with the spare flops in
them: at 4 lanes seven of 1,114 flops and one of 1,113 (8,911), at 8 lanes
six of 1,162 and two of 1,163 (9,298).

The power figures of both blocks on the workload run, and on its sustained
part with the supply current at 1.80 V, are given in the table below (run
r19, typical corner, estimates that rest on the SRAM's typical view).

=================================  ==========================  ==========================
Item                               dpm (4 lanes)               dpm8 (8 lanes)
=================================  ==========================  ==========================
power, workload run                89.4 mW                     105.1 mW
power, sustained part              90.8 mW                     110.7 mW
supply current, sustained          50.5 mA                     61.5 mA
static drop, sustained, VDD / VSS  0.29% / 0.30%               0.34% / 0.35%
=================================  ==========================  ==========================

14.2 Spare cells
----------------

Each block holds 51 clusters of the 16 cells below, each cluster with its own
sky130_fd_sc_hd__conb_1 tie cell. 48 clusters stand near the points of a
10 x 7 grid of about 325 x 309 um that fall on rows outside the macro rings,
and three in the middle streets, so that every row site lies within
227.6 um of a cluster.

.. image:: images/dpm_spares.png
   :width: 70%

The picture above shows the 4-lane block's spare clusters (green) over its
placed cells, and ``doc/images/dpm8_spares.png`` shows the 8-lane block's on
the same grid. Both were drawn from release 2.0's placed layouts by ``make
spares-picture`` and committed in ``1d24f6b``. That target is still in the
build and writes ``doc/images/<block>_spares.png`` from the placed layout of
the checkout it runs in. Release 3.0's blocks keep the same grid.

=====================  ==============================  =====
Kind                   Cell                            Count
=====================  ==============================  =====
inverter, buffer       inv_4, buf_4                    2 each
NAND2, NOR2            nand2_2, nor2_2                 2 each
AND2, OR2, XOR2, MUX2  and2_2, or2_2, xor2_2, mux2_2   1 each
AOI, OAI               a21oi_2, o21ai_2                1 each
scan flip-flop         sdfxtp_2                        2
=====================  ==============================  =====

Every spare gate input and spare D pin is wired to its cluster's tie net
(``spare_tie_<n>_low``) on met1 to met3, and every spare gate output is
open. The spare flip-flops take clk_core from the tree without a clock gate
and scan_en on SCE, and sit in the scan chains. A metal-only change takes a
spare by cutting the wires of its inputs from the tie net, wiring its inputs
and output to the logic, and, for a flop, cutting the chain at that flop and
closing it again if the flop leaves the chain; a register taken so is
already clocked and scanned. Spare cells, tie cells and tie nets are all
named ``spare_*``.

14.3 What the chip must redo
----------------------------

The LEF, pins and port budgets of release 1.3 stand, so a chip floorplan
made for release 1.3 stands. The GDS, netlists, SPEF and timing views are
new, so the chip must read them all again, close its timing with the new
reference latencies, and run DRC and LVS on the new GDS. The hand-off views
come from ``make handoff`` and ``make handoff-dpm8`` at the release commit.

15 Release 2.1
==============

Release 2.1 reads a descriptor's pass_count of 0 as one pass (plan, sections
4.2 and 11). It is a metal-only change of release 2.0's layouts, made on
their spare cells: ``dpm_meco`` is the 4-lane block and ``dpm8_meco`` the
8-lane one, each built at release 2.1's commit ``01b4704`` by ``make
handoff-dpm-meco`` and ``make handoff-dpm8-meco`` (since release 3.0, through
``make release21`` at the head) with the same view names as before (``dpm.gds``,
``dpm.lef``, ``dpm.v`` and the rest).

15.1 What the chip redoes
-------------------------

Only these GDS layers differ from release 2.0's, as the layer comparison of
runs r20 and r21 found (``make gds-layers``): mcon (67/44), met1 (68/20), via
(68/44), met2 (69/20), via2 (69/44), met3 (70/20), via3 (70/44) and met4
(71/20). via4, met5 and every base layer are unchanged, li1 included, and
every cell instance is in the same place. A chip that holds release 2.0
therefore changes those eight masks. The LEF is equal pin for pin to release
2.0's (the hand-off's twin check), and ports, pins, clocks, modes, port
budgets, the clock tree and the reference latencies of the hand-off SDC
(3.442 / 1.878 / 1.236 ns at 4 lanes) are unchanged, as are the scan chains.
The chip reads the new netlists, SPEF and timing views, times again, and
runs DRC and LVS on the new GDS. Moment words, flags, ray order, stream
timing and throughput do not change; a descriptor with pass_count 0 no
longer sets ``st_error`` and its dwell runs as with 1.

15.2 Spares used and left
-------------------------

=====================  ===============================  ===============================
Item                   dpm_meco                         dpm8_meco
=====================  ===============================  ===============================
cluster used           25: nor_0 and or                 18: nor_0 and or
left in that cluster   14 of 16 (no OR2; nor_1 free)    14 of 16 (no OR2; nor_1 free)
tie cell used          spare_tie_16, LO                 spare_tie_23, HI (new net
                       (spare_tie_16_low now also       spare_tie_23_high)
                       ties u_seq/_1341_/A low)
other clusters         49 of 51 untouched, 16 each      49 of 51 untouched, 16 each
=====================  ===============================  ===============================

Every other spare input still reaches its tie net on met1 or above, which the
floorplan check confirms with the list of used spares
(``spares_used.txt`` beside each final database; ``make
check-floorplan-used`` at ``01b4704``). ``doc/images/dpm_meco_spares.png`` and
``dpm8_meco_spares.png`` show the used spares and the new wires.

15.3 The next change
--------------------

A later metal-only change starts from release 2.1's final database in the
same way: it takes free spares by their names (``spare_<n>_<kind>``, free
while the output is open) and places, lifts dont_touch from those and from
the tie nets it changes only, cuts their inputs from the tie net, wires them,
and routes the changed nets alone; ``eco/pass_zero/pass_zero.tcl`` at
``01b4704`` is the pattern. It must keep the tie-off wires of release 2.1 (spare_tie_16_low to
u_seq/_1341_/A at 4 lanes, spare_tie_23_high to u_seq/_2170_/D at 8) and
add its own spares to the list that the floorplan check reads.

16 Release 3.0
==============

Release 3.0 adds ``dpm_89mhz``, the 4-lane block with clk_core at 11.2 ns
(89.286 MHz), and rebuilds ``dpm`` and ``dpm8`` at 12.8 ns from the same RTL,
which holds release 2.1's function (plan, section 12). All three are new
layouts in the 4-lane slot: outline, pins (each LEF equal pin for pin to
release 2.0's 4-lane LEF), SRAM places and orientations, power grid, ports,
clocks, modes and port budgets of their grade. clk_in stays at 62.5 MHz and
the scan clock at 25 MHz.

16.1 The faster grade
---------------------

The faster grade's port budgets follow its period: m_* and st_* carry
4.48 ns (40% of 11.2 ns), s_* keep 7.2 ns on clk_in, scan_* keep 16 ns in
shift, and the crossings and reset ports are bounded at 5.6 ns. The output
stream's timing in cycles is that of release 2.1 at both lane counts, since
m_data, m_last and m_valid now leave registers at the pins with no cycle
added; a dwell of 512 gates and 8 pulses still takes 16,396 cycles, 183.6 us
at 11.2 ns. The table below gives its clocks and power from the hand-off
SDC's header, the clock check (``make check-layout``) and sign-off, all from
the release run r26.

=================================  ===========================================
Item                               dpm_89mhz
=================================  ===========================================
clk_core reference register        u_seq/g_tap[5].value[15]
clk_core latency, ss / tt / ff     3.658 / 2.008 / 1.327 ns
clk_core insertion, ss             3.196 to 4.063 ns
clk_core insertion, tt             1.765 to 2.227 ns
clk_core insertion, ff             1.168 to 1.463 ns
clk_in reference register          u_fifo/g_entry[11].word[0]
clk_in latency, ss / tt / ff       2.154 / 1.185 / 0.789 ns
clk_in insertion, ss               1.962 to 2.325 ns
power, workload run                103.0 mW (at most 115 mW)
power, sustained part              104.7 mW, 58.2 mA at 1.80 V
static drop, sustained, VDD / VSS  0.34% / 0.35%, each SRAM at 6.9 mW
=================================  ===========================================

Its timing views (``dpm_slow.lib``, ``dpm_typical.lib``, ``dpm_fast.lib``)
are written at 11.2 ns, one corner a session, and its hand-off SDC carries
the 11.2 ns clock and the budgets above as numbers. ``make handoff-dpm-89mhz``
builds the views into ``build/dpm_89mhz/handoff`` and holds its LEF pin for
pin to release 2.0's 4-lane LEF, rebuilt at ``01b4704``.

16.2 What the chip redoes
-------------------------

A chip that holds release 2.1 keeps its floorplan, pins and power grid with
any release 3.0 block. Each release 3.0 block is a new layout, so the chip
must read its GDS, netlists, SPEF and timing views again, close its timing
with the new reference latencies, and run DRC and LVS on the new GDS; a mask
set made for release 2.1 does not serve. A chip that takes ``dpm_89mhz``
must also drive clk_core at 11.2 ns and meet the 4.48 ns budgets on the
m_* and st_* ports. Release 2.1's spares and its metal-only change do not
carry over: release 3.0's blocks hold the change in their logic and have
their own 51 spare clusters, placed as release 2.0's.

17 Release 3.1
==============

Release 3.1 rebuilds ``dpm_89mhz`` alone, with the same RTL, pins, outline
and constraints as release 3.0. ``dpm`` and ``dpm8`` are byte for byte the
layouts of release 3.0, so a chip that holds them changes nothing. A chip
that holds release 3.0's ``dpm_89mhz`` must read its GDS, netlists, SPEF and
timing views again and close its timing with the new reference latencies:
the mean arrival at the port registers at ss is 3.754 ns, against 3.685 ns
before (runs r27 and r25). Its LEF is held pin for pin to release 2.0's
4-lane LEF as before. The block keeps 0.68 ns of setup slack at ss inside,
so a top-level change that moves its clock by a few tens of picoseconds
does not reach the setup limit.
