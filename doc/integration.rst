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
macros and about 40,000 placed standard cells. It runs on two asynchronous
clocks, ``clk_in`` for the input stream and ``clk_core`` for the rest, and
has one scan shift mode with 8 chains. The port behaviour is given in the
interface document (Kiltimagh-DPM Interface, sections 2 to 8).

2 Outline and Pins
==================

2.1 Outline
-----------

The outline is a rectangle with a width to height ratio of 1.5, wider than
tall. Its size is fixed at RTL freeze so that cells, taps and macros fill 48%
of the core. The first estimate is derived in the table below.

==================================  =================  ==========================
Item                                Value              Basis
==================================  =================  ==========================
SRAM macro                          683.1 x 416.54 um  macro LEF
SRAM area                           2.85 mm2           10 macros
standard-cell area                  0.50 mm2           estimate, 40,000 cells
core area                           6.97 mm2           3.35 mm2 at 48%
core width x height                 3,230 x 2,150 um   ratio 1.5
die outline                         set at RTL freeze
==================================  =================  ==========================

The block uses every routing layer up to met5 inside its outline (signals on
met1 to met4, power on met4 and met5), so chip signals are routed around it.

2.2 Pins
--------

Pins are placed by edge as the table below gives. Pin positions and layers are
set at RTL freeze and are carried in the LEF view.

=====  ====  ==========================================================
Edge   Pins  Ports
=====  ====  ==========================================================
west   69    clk_in, rst_in_n, s_valid, s_last, s_data[63:0], s_ready
east   131   m_valid, m_last, m_data[127:0], m_ready
south  21    clk_core, rst_core_n, st_busy, st_error, scan_en,
             scan_in[7:0], scan_out[7:0]
north  0
=====  ====  ==========================================================

3 Power
=======

3.1 Supply pins
---------------

The block grid uses met1 rails, met4 straps and met5 straps across the core
and over the macros, joined to the met4 vccd1 and vssd1 pins of each SRAM. The
supply pins are the ends of the met5 straps on the west and east edges, and
the chip grid must join the block at those points. The block's drop analysis
feeds the grid from these points alone. The names of the supply pins are set at
RTL freeze and are carried in the LEF view.

3.2 IR drop budget
------------------

The static IR drop inside the block is held within 2% of the supply on each
rail, measured from the feed points. Drops add along a hierarchy, so the 2% is
the block's share of the chip limit. The chip must hold its own drop up to the
feed points within the rest of that limit.

Each SRAM is taken at 6 mW on top of the power of its Liberty model, which is
stricter than 6 mW alone. The chip power estimate should add the same 6 mW for
each of the ten macros, 60 mW in total.

The SRAM Liberty model on this machine exists only at the typical corner
(tt, 1.8 V, 25 C). Every timing or power figure of an SRAM path at ss or ff is
therefore an estimate.

4 Clocks and Modes
==================

The block clocks are listed in the table below.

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

In shift mode the tester's scan clock drives both clock ports, and
``scan_en`` is high. The block's shift constraints allow 1.0 ns of skew between
the two ports, so the chip must deliver them within 1.0 ns of each other. Each
chain changes clock domain at most once. ``scan_en`` must be low in functional
mode. The 8 chains run from ``scan_in[i]`` to ``scan_out[i]``.

5 Resets
========

``rst_in_n`` and ``rst_core_n`` are asynchronous and active low, and each is
synchronized inside the block. The chip can assert and release them in any
order and can reset either domain alone. The clock of a domain must run for at
least four cycles while its reset is low, because every flip-flop has a
synchronous reset. A reset released with its clock stopped leaves the domain in
an unknown state.

6 Port Budgets
==============

The budget in the table below is the share of the period left to the chip
outside the pin. Port delays count from the mean clock arrival at the block's
registers, not from the clock pin, so the block's clock insertion delay must be
added when the chip's own budgets are derived.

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
buffered next to the pin.

``st_busy`` and ``st_error`` come from registers on ``clk_core``. A chip
reader on any other clock must synchronize them.

7 Hand-off Views
================

``make handoff`` builds the views listed below from the routed database into
``build/handoff``. They are generated files and are not committed; they were
built from run r06's layout. The Liberty view of each corner (slow,
typical, fast) is written in a session of its own with only that
corner loaded, from the extracted parasitics of that corner, and without the
SDC's driving cells, so that the integrating level's own drivers count once.
Port delays in the Liberty views include the block's clock insertion delay.

=========  ============================================================
View       Contents
=========  ============================================================
GDS        routed layout merged with the cell and SRAM layouts
LEF        abstract with outline, pins, supply pins and obstructions
Liberty    timing model of the ports
netlist    Verilog netlist of the routed design, scan chains included
SPEF       parasitics extracted from the routed design
SDC        constraints of the block, by mode (func and shift)
=========  ============================================================

8 Fill and Density
==================

The GDS holds filler cells (fill_1 to fill_8) in every free row site, no
decap cells and no metal fill. The sign-off DRC ran the kit's rules without
its density rules (run r06 noted that density was not checked), so metal
density and fill are left to the chip level. The SRAMs are the kit's layouts
and were checked as black boxes: their pins, and spacing and shorts to their
metal.
