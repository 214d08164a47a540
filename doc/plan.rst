.. =============================================================================
.. plan.rst : specification of the Kiltimagh-DPM moment processor
.. =============================================================================

=====================================
Kiltimagh-DPM Moment Processor (dpm)
=====================================

1 Design
========

The block is the dual-polarization moment processor of a weather-radar signal
processor. It accepts one dwell at a time from the beamformer's dwell buffer on
a 64-bit input stream clocked by ``clk_in`` (62.5 MHz), computes the six base
moments of every range gate and the specific differential phase (KDP) of every
ray on ``clk_core`` (78.125 MHz), and returns them on a 128-bit output stream.
It is built in sky130 (sky130_fd_sc_hd on the restricted cell list of the
Cell List document) with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros, and
is implemented flat as one level named ``dpm``.

A dwell is a descriptor packet followed by a data packet of P pulses of G
gates. The lag array accumulates per-gate sums in the gate bank over the
pulses. During the last pulse the moment unit turns each gate's sums into base
moments, the range stage filters PhiDP along range into a ray SRAM, and the
KDP estimator then tracks the filtered PhiDP of that ray while the next dwell
accumulates.

1.1 Units
---------

The units are listed below in data-flow order.

========================  ==================  ==========================================
Unit                      Module              Main contents
========================  ==================  ==========================================
Input FIFO                dpm_input_fifo      16 x 65-bit asynchronous FIFO, Gray pointers
Descriptor sequencer      dpm_sequencer       packet parser, descriptors, gate and pulse counters
Lag array                 dpm_lag_array       LANES multipliers, accumulators, gate bank G0 to G7
Moment unit               dpm_moments         vectoring CORDIC, log2 units, moment arithmetic
Range stage               dpm_range           PhiDP unwrap, 17-tap FIR, ray SRAM writer
KDP estimator             dpm_kdp             two-state tracker, ray SRAMs R0 and R1
Output                    dpm_output          moment and KDP word merge, 8-word output FIFO
========================  ==================  ==========================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``dpm_sram``,
``dpm_clock_gate``, ``dpm_sync`` and ``dpm_reset_sync``. Shared types are in
``dpm_pkg``.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two functional clocks and one test mode, as the table below
gives.

==========  ==========  =========  =====  ============================================
Clock       Port        Period     Mode   Notes
==========  ==========  =========  =====  ============================================
clk_core    clk_core    12.8 ns    func   setup uncertainty 0.4 ns, hold 0.05 ns
clk_in      clk_in      16.0 ns    func   asynchronous to clk_core
scan clock  both ports  40.0 ns    shift  scan_en = 1, ports skewed by up to 1.0 ns
==========  ==========  =========  =====  ============================================

Timing is signed off at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with 5%
OCV. The only crossings are the input FIFO's Gray pointers, its restart
handshake and the two resets.

2.2 Resets
----------

``rst_in_n`` and ``rst_core_n`` are asynchronous, active-low inputs. Each is
synchronized into its own domain by two flip-flops and re-registered in each
unit, and every flip-flop has a synchronous reset or none. A clock must run
while its reset is low, for at least four cycles.

A reset of either domain alone clears both sides of the input FIFO. The
sequence is:

1. The domain's synchronized reset is passed to the other domain as a request.
2. The clk_in side lowers ``s_ready``. It is low no later than the third rising
   edge of ``clk_in`` after ``rst_in_n`` falls, and no later than the sixth
   after ``rst_core_n`` falls.
3. Once both sides have stopped, both pointers are cleared. Words that were
   accepted but not yet read by the sequencer are discarded.
4. ``s_ready`` stays low until both domains are out of reset and both pointers
   are clear. It then rises within 12 ``clk_in`` cycles.

The clk_in side keeps an in-packet bit, set by an accepted word without
``s_last`` and cleared by one with ``s_last`` or by ``rst_in_n``. After a
restart caused by ``rst_core_n`` alone, if the bit is set, the clk_in side
accepts and discards words up to and including the next ``s_last``, so that the
sequencer's first word is a header. After ``rst_in_n`` the source must start
with a header.

A reset of clk_in's domain alone aborts the dwell being received (4.6). The
core keeps its rays and the descriptor state that the sequencer has reached. A
descriptor header that the sequencer has read has already cleared the valid
descriptor (4.2), while descriptor words still in the input FIFO are lost.
Words already in the output FIFO are delivered. A reset of clk_core's domain
clears every descriptor, ray, counter and the output FIFO, so ``m_valid`` is
low while clk_core's domain is in reset, and ``st_error`` is cleared. The
enables of clock gates whose registers have a reset are forced on while their
domain is in reset. The tracker's phase and slope registers have none, and
their gate is not.

2.3 Modes
---------

In shift mode both clock ports carry the tester's scan clock. The chip may
deliver the two ports up to 1.0 ns apart, so the shift constraints apply 1.0 ns
of hold uncertainty between the two clocks, and each scan chain changes clock
domain at most once. No lockup latch or negative-edge flip-flop is on the
approved list. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells whose test
enable is ``scan_en``.

2.4 Clock tree latency of the 4-lane layout
-------------------------------------------

``clk_core`` enters on met2 at x = 1486.95 um on the south edge, at the foot of
the 100 um street between G5 and G6, in both blocks, which take the released
pin list. A sky130_fd_sc_hd__clkbuf_16 root buffer drives a trunk of about
1.4 mm up the street, and the tree spreads from its end over registers whose
centroid lies near (2050, 1100) um. The table below gives each tree at
ss_100C_1v60 with the slow extracted parasitics and the 5% derates, from the
release 1.2 layouts (runs r14/r15) and the release 1.1 4-lane layout (run
r11). Insertion runs from the early arrival at the first sink to the late
arrival at the last, and the register mean is the latency that the hand-off
constraints take.

=====================================  ================  ================  ================
Figure                                 4 lanes, r14/r15  8 lanes, r14/r15  4 lanes, r11
=====================================  ================  ================  ================
registers and SRAM clock pins          7,735 + 20        8,122 + 20        7,735 + 20
clock gates in the tree                84                82                64
cells from pin to sink                 9 to 11           10 to 13          8 to 11
root buffer at x, y (um)               1441, 249         1443, 12          1444, 124
insertion, all sinks (ns)              3.994 to 5.012    3.571 to 4.263    3.220 to 3.933
insertion, registers (ns)              4.001 to 4.917    3.589 to 4.263    3.263 to 3.933
register mean (ns)                     4.489             3.935             3.574
buffers in the first five levels       18                23                40
wire they drive (mm)                   17.8              4.7               10.6
mean stage delay there (ns)            0.50              0.29              0.32
mean arrival at the sixth level (ns)   2.99              1.85              2.10
=====================================  ================  ================  ================

The latest and earliest register branches of the release 1.2 blocks are split
below, the latest in late arrivals and the earliest in early ones. They end at
``u_lag/u_g6.rdata[11]`` and ``u_lag/u_terms.term_ph[22]`` (4 lanes) and at
``u_seq/g_tap[3].value[14]`` and ``u_lag/sum_address[46]`` (8 lanes).

=========================  =================  =================  =================  =================
Segment (ns, wire in um)   4 lanes, latest    4 lanes, earliest  8 lanes, latest    8 lanes, earliest
=========================  =================  =================  =================  =================
pin to root buffer         0.196 (298)        0.177 (298)        0.061 (55)         0.055 (55)
root buffer and trunk      0.585 (1374)       0.529 (1374)       0.529 (1446)       0.479 (1446)
levels 1 to 4              2.290              1.896              1.240              1.167
nets of levels 1 to 4      794 to 1409        943 to 1430        3 to 522           11 to 731
below level 4              1.846              1.399              2.433              1.888
cells below level 4        4 buffers          3 and a gate       5 and a gate       6 and a gate
insertion                  4.917              4.001              4.263              3.589
=========================  =================  =================  =================  =================

The 4-lane tree is not deeper, its trunk is shorter, and on these branches no
wire below the root takes more than 0.06 ns. The gates whose registers lie far
from them (the lag array's address, result, step and input gates, up to
1.75 mm) exist in both blocks and are entered early. The extremes of 3.994 and
5.012 ns are the clk1 pin of G2 and the clk0 pin of G7, whose gates sit within
84 um of the macros.

The extra delay lies in two places. The root buffer stands 249 um up the
street instead of at the pin, so its port wire takes 0.135 ns more than at 8
lanes, and its slower input edge costs 0.06 ns more in the root buffer. The
larger part lies in levels 1 to 4. At 4 lanes their buffers drive 0.8 to
1.3 mm of wire each on average (0.17 to 0.25 pF on the latest branch), so a
stage takes about 0.5 ns, while at 8 lanes they drive 110 to 200 um and the
tree crosses the channel further down, on more buffers in parallel. The 4-lane
tree reaches its sixth level 1.13 ns later on average and recovers 0.55 ns
below it, where it has one or two levels fewer. About 0.45 ns of the 1.018 ns
spread comes from the derates, and the registers' late arrivals alone span
0.49 ns (8 lanes 0.30 ns).

This shape was set when the tree was built. At the clock tree stage the
4-lane tree spanned 3.592 to 4.360 ns with 0.43 ns of skew of its own, beyond
the stage's 0.20 ns bound, against 3.335 to 3.890 ns and 0.13 ns at 8 lanes,
and repair, routing and extraction then added 0.40 to 0.65 ns against 0.24 to
0.37 ns. The same netlist with its own pins gave 3.461 to 4.209 ns (run r12),
so the tree follows the placement, and nothing in the flow holds its insertion.

The release 1.2 tree stayed frozen in release 1.3, since the functional ECO
was made on it. Release 2.0 places and fixes the root buffer beside the pin
before the tree is built, builds the tree with and without regard to
data-path timing and keeps the one with the lower register mean at ss, and
stops the clock tree stage when the late insertion at ss exceeds 3.87 ns
there (section 10.3).

3 Ports
=======

Port names and budgets are given in the table below. Port delays count from the
mean clock arrival at the registers. External drivers are
sky130_fd_sc_hd__buf_4 and loads are 10 fF.

==============  ===  =====  ========  =====  =======================
Port            Dir  Width  Clock     Edge   Budget
==============  ===  =====  ========  =====  =======================
clk_in          in   1                west
rst_in_n        in   1      async     west
s_valid         in   1      clk_in    west   input 7.2 ns
s_last          in   1      clk_in    west   input 7.2 ns
s_data          in   64     clk_in    west   input 7.2 ns
s_ready         out  1      clk_in    west   output 7.2 ns
m_valid         out  1      clk_core  east   output 5.1 ns
m_last          out  1      clk_core  east   output 5.1 ns
m_data          out  128    clk_core  east   output 5.1 ns
m_ready         in   1      clk_core  east   input 5.1 ns
clk_core        in   1                south
rst_core_n      in   1      async     south
st_busy         out  1      clk_core  south  output 5.1 ns
st_error        out  1      clk_core  south  output 5.1 ns
scan_en         in   1      scan      south  shift input 16 ns
scan_in         in   8      scan      south  shift input 16 ns
scan_out        out  8      scan      south  shift output 16 ns
==============  ===  =====  ========  =====  =======================

Both streams are valid/ready: a word moves on a rising edge where valid and
ready are both high. A source must hold valid and the word until it moves.

4 Input Stream
==============

4.1 Packets
-----------

Every input word is one transfer. ``s_last`` marks the last word of a packet.
The first word of a packet is a header, whose bits [63:56] give its type.
Bits [55:0] of a header are ignored.

==========  =========  ============================================
Type        Words      Contents
==========  =========  ============================================
0x01        14         descriptor: header and 13 field words
0x02        1 + P x G  data: header and P x G sample words
other                  unknown, an error
==========  =========  ============================================

4.2 Descriptor packet
---------------------

The descriptor's field words follow its header, as the table below gives. Word
numbers count from the header (word 0). Unlisted bits are ignored.

======  =======  ===================  ======  ==========  =================================
Word    Bits     Field                Sign    Range       Unit
======  =======  ===================  ======  ==========  =================================
1       [9:0]    gate_count           u10     1 to 512    gates
1       [22:16]  pulse_count          u7      8 to 64     pulses
1       [27:24]  prescale             u4      0 to 15     right shift of each product sum
1       [34:32]  pass_count           u3      0 to 6      KDP passes (0 reads as 1)
1       [43:40]  outlier_run          u4      1 to 15     outliers before a re-seed
1       [63:48]  outlier_threshold    u16     any         2*pi/4096 rad
2       [31:0]   noise_h              u32     any         accumulator units, whole dwell
2       [63:32]  noise_v              u32     any         accumulator units, whole dwell
3       [15:0]   z_offset             s16     any         1/256 dB
3       [31:16]  zdr_offset           s16     any         1/256 dB
3       [47:32]  phidp_offset         u16     any         2*pi/65536 rad
4       [15:0]   snr_threshold        s16     any         1/256 dB
4       [31:16]  rho_threshold        u16     any         1/65536
5 to 9  16 each  taps 0 to 16         s16     any         Q1.14
10-13   12 each  gains, bins 0 to 15  u6+u6   any         see 6.5
======  =======  ===================  ======  ==========  =================================

Tap k lies in word 5 + k/4 at bits [16*(k%4)+15 : 16*(k%4)]. Gain bin b lies
in word 10 + b/4 at bits [16*(b%4)+11 : 16*(b%4)], with the phase gain in the
low six bits and the slope gain in the high six.

A pass_count of 0 is valid and reads as one pass: the ray descriptor loads 1
where the descriptor holds 0 (4.4), so the KDP estimator runs one forward pass
exactly as for 1. A pass_count of 7 is out of range. That is the rule of
release 2.1; the releases differ as follows.

=============  ===========================================================
Release        pass_count 0
=============  ===========================================================
2.0 and older  out of range: ``st_error``, the descriptor stays invalid
2.1            valid, one pass
=============  ===========================================================

A descriptor header clears the valid descriptor at once. The descriptor becomes
valid only when word 13 arrives with ``s_last`` and every range above holds.
An earlier ``s_last``, a word 13 without ``s_last``, or a field out of range
sets ``st_error``; the descriptor stays invalid and words are dropped through
the next ``s_last``. A valid descriptor serves every following data packet
until the next descriptor header or a reset of clk_core's domain.

4.3 Data packet
---------------

A data packet carries exactly P x G sample words in pulse-major order (all gates
of pulse 0, then pulse 1). Each sample word holds four signed 16-bit values:

=========  ==========
Bits       Value
=========  ==========
[63:48]    H in-phase (hi)
[47:32]    H quadrature (hq)
[31:16]    V in-phase (vi)
[15:0]     V quadrature (vq)
=========  ==========

A data packet with no valid descriptor sets ``st_error`` and is dropped through
its ``s_last``. A packet that ends early (``s_last`` before word P x G) sets
``st_error`` and aborts the dwell (4.6). A packet whose word P x G lacks
``s_last`` completes its dwell normally, sets ``st_error``, and the words that
follow are dropped through the next ``s_last``. An unknown type sets
``st_error`` and is dropped through its ``s_last``. After every drop the next
word is a header. ``st_error`` is sticky until a reset of clk_core's domain.

4.4 Sample issue
----------------

The sequencer issues one sample to the lag array every 16/LANES advancing
cycles (cycles in which ``adv`` is high, 7.3), which is 4 at the chosen 4
lanes, and an idle slot also lasts 16/LANES advancing cycles. A pulse shorter than D+1 gates, where D is
the gate bank's read-to-write distance in gates (5.2), is followed by idle gate
slots up to D+1 slots, so that no gate is read before its update from the
previous pulse is written.

The sequencer starts the last pulse of a dwell only when the ray slot that the
ray will use is free (4.5) and every KDP word of the previous ray has entered
the output FIFO, so that the moment words of a ray never mix with the KDP
words of the one before. At that start it copies the whole descriptor, with
the ray number, into that slot's ray descriptor. Every unit after the lag array
reads its fields from the ray descriptor of the gate's slot, so a new
descriptor can be loaded while the ray is still in flight. The prescale travels
with each sample.

4.5 Ray numbers and slots
-------------------------

The ray number counts rays that start their last pulse, from 0 after a reset of
clk_core's domain, modulo 16. Ray slot 0 uses ray SRAM R0 and slot 1 uses R1.
Rays take the slots alternately, starting with slot 0 after a reset of
clk_core's domain. A slot is busy from the start of its ray's last pulse until
its last KDP word has entered the output FIFO. The KDP estimator starts on a ray
once the range stage has written its last gate. The two slots let the range
stage's trailing writes and the KDP estimator's write-backs of one ray overlap
the start of the next.

4.6 Abort
---------

A dwell ends early on a short data packet or on a reset of clk_in's domain. A
last pulse starts when the sequencer reads its first sample word. If the
dwell's last pulse has not started, it produces no output. If its last pulse
has started, the sequencer issues the remaining gates of that pulse as zero
samples with the aborted flag, so the ray is closed with its full count of
moment words, its KDP words and ``m_last``, and its slot is released as usual.
Gates issued before the abort carry no aborted flag.

5 Lag Array and Gate Bank
=========================

5.1 Sums
--------

For a sample of gate g in pulse p, with current samples h = (hi, hq),
v = (vi, vq) and the previous pulse's samples h' and v' of the same gate, the
lag array forms the six terms below in full precision (16 products).

=========  ====================================================
Term       Value
=========  ====================================================
t_ph       hi*hi + hq*hq
t_pv       vi*vi + vq*vq
t_r1re     hi*hi' + hq*hq' + vi*vi' + vq*vq'
t_r1im     hq*hi' - hi*hq' + vq*vi' - vi*vq'
t_cre      hi*vi + hq*vq
t_cim      hq*vi - hi*vq
=========  ====================================================

Each term is shifted right arithmetically by the dwell's prescale
(``t >>> prescale``, rounding toward minus infinity). In pulse 0 the
accumulators take the shifted terms, saturated to the bounds below, and t_r1re
and t_r1im are taken as zero (t_cre reaches +2^31 when every input is -32768).
In later pulses each shifted term is added to its accumulator with saturation.
The powers ph and pv saturate to [0, 2^32-1]; r1re, r1im, cre and cim saturate
to [-2^31, 2^31-1]. An aborted zero sample gives zero terms.

5.2 Gate bank
-------------

Every bank SRAM holds one word per gate at address = gate index.

=====  ===========================================
SRAM   Word per gate
=====  ===========================================
G0     ph (unsigned)
G1     pv (unsigned)
G2     r1re
G3     r1im
G4     cre
G5     cim
G6     this pulse's H sample, [31:16] hi, [15:0] hq
G7     this pulse's V sample, [31:16] vi, [15:0] vq
=====  ===========================================

Port 0 of every bank SRAM alternates a read slot and a write slot. The read
slot reads gate g and the write slot writes gate g-D, with D fixed by the
pipeline (at most 8; ``BANK_DISTANCE`` in ``dpm_pkg``). Port 1 is tied
inactive. On the last pulse the sums go to the moment unit and nothing is
written back. Read data arrives after the falling edge and is captured on the
next rising edge by a register enabled by the read, not by the advance enable.

5.3 SRAM clocks
---------------

From release 1.2 each SRAM port is clocked only in the cycles in which it is
accessed, since the SRAM's Liberty view charges 13.8 pJ for every edge on
clk0 or clk1, selected or not, and release 1.1 clocked all twenty ports on
every cycle (103.4 mW of the 4-lane block's 124.3 mW on the workload run,
run r11, 60 mW of it the allowance taken on top of each SRAM).

- Port 0 keeps every read and write in the slots above. Its clock passes a
  clock gate (``dpm_clock_gate``) whose enable is the port's access strobe,
  read or write, the same signal that drives csb0.
- Port 1's clock passes a second gate whose functional enable is low, so the
  port's clock stops in functional mode while its pins stay on a clock for
  timing analysis. Reads stay on port 0, because port 1's pins face the die
  edge in both bank rows, where there are no rows for capture registers and
  too few tracks for the buses.
- Both gates take scan_en as test enable, so in shift mode the macros see
  the shift clock as before. The SRAM wrapper has a scan_en input that the
  lag array and the KDP estimator wire through. The SRAM gates are not forced
  on in reset, unlike the register gates, because the SRAM has no reset.
- With no edge in idle cycles, dout0 holds longer than one cycle; the read
  capture stays enabled by the read of the cycle before alone, so it takes
  no stale word.
- The clock tree balances each gated SRAM branch against the registers
  beside it, so the gate's delay comes out of the branch ahead of it and the
  SRAM's clock pin stays near its capture registers' arrival.

No unit's logic changes, and the change is invisible at the ports in every
bench run of both blocks.

5.4 SRAM read hold
------------------

A bank or ray SRAM read is captured on the clk_core edge that follows it
(5.2). When the next cycle also accesses the macro, that edge reaches clk0
too, and after it the macro starts to precharge its bitlines and lets go of
dout0, which falls to 0 until the next read. The capture register must
therefore be clocked no later than clk0 plus the macro's dout0 hold, less
the register's own hold time. The SRAM's Liberty view times dout0 only from
the falling edge, so the hold after the rising edge is taken from a SPICE
simulation of the kit's transistor netlist of the macro (``make
sram-hold``, run r29). It is the time from clk0 crossing half the supply to
the first dout0 bit leaving its level by 10% of the supply, the earliest of
the 32 bits after a read of ones that is followed by a read or a write, with
dout0 at the Liberty minimum load of 1.72 fF and a 50 ps clock ramp.

=========  ======================  ===================================
Corner     Process and conditions  dout0 hold after clk0 rises
=========  ======================  ===================================
slow       ss, 100 C, 1.60 V       1.645 ns
typical    tt, 25 C, 1.80 V        1.118 ns
fast       ff, -40 C, 1.95 V       0.864 ns
=========  ======================  ===================================

Two conditions of the simulation differ from the block. The netlist
carries no wiring capacitance, which on the clock, sense-enable and
precharge nets can only delay the release, while on the bitlines it would
slow their discharge during the read. The simulated low phases (3 ns at tt,
6 ns at ss, 2.5 ns at ff) are shorter than the block's 6.4 or 5.6 ns, and a
longer low phase leaves the read bitline lower, so its precharge takes
longer. The clock check (``make check-layout``) reads this table and passes
a layout only where every capture register, at every corner, is clocked
within the hold of its macro's clk0.

6 Moments, Range and KDP
========================

6.1 Log2 unit
-------------

L(x) maps an unsigned 32-bit x to log2(x) in unsigned fixed point with 11
fraction bits (one unit is 1/2048 of an octave). The result needs 17 bits,
since L(2^32 - 1) = 65,544, and every later step keeps its full width with no
wrap. Only sat16 and the stated modulo operations limit values. L(0) = 0.
For x >= 1:

1. e = position of the leading one (0 to 31).
2. m = (x << (31 - e)) mod 2^31, the 31 fraction bits; f = m >> 20 (11 bits).
3. L(x) = 2048*e + f + C[f >> 6], where C has 32 entries
   C[i] = round(2048 * (log2(1 + (i + 0.5)/32) - (i + 0.5)/32)).

dB(d) converts a signed log difference d to 1/256 dB:
``dB(d) = (d * 6165) >>> 14`` (6165/16384 = 256 * 10*log10(2) / 2048).

6.2 Vectoring CORDIC
--------------------

V(x, y) takes signed 32-bit x and y and returns a magnitude and a 16-bit angle.
All arithmetic is on 34-bit signed X and Y and a 20-bit angle A (2^20 = one
turn), with ``>>>`` arithmetic:

1. X = x, Y = y, A = 0. If X < 0: X = -X, Y = -Y, A = 2^19.
2. For i = 0 to 15: if Y >= 0, X' = X + (Y >>> i), Y' = Y - (X >>> i),
   A' = A + T[i]; otherwise X' = X - (Y >>> i), Y' = Y + (X >>> i),
   A' = A - T[i]. T[i] = round(2^20 * atan(2^-i) / (2*pi)).
3. angle = ((A + 8) >> 4) mod 2^16; mag = X (non-negative).

The log magnitude is Lm(mag) = L(max(mag >> 1, 1)) + 2048 - 1474, where 1474
removes the CORDIC gain 1.64676 (log2 = 0.7196).

6.3 Base moments
----------------

For each gate of the last pulse, with the ray descriptor's fields:

=============  ==================================================================
Quantity       Definition
=============  ==================================================================
S_h            ph - noise_h if ph > noise_h, else 1 and flag CLIP_H
S_v            pv - noise_v if pv > noise_v, else 1 and flag CLIP_V
Lh, Lv         L(S_h), L(S_v)
Z              sat16(dB(Lh) + z_offset)
ZDR            sat16(dB(Lh - Lv) + zdr_offset)
velocity       angle of V(r1re, r1im), as signed 16-bit (32768 = pi)
width          WT[min(max(Ls - Lm(mag of r1), 0) >> 5, 255)], Ls defined below
rhoHV          0 if CLIP_H or CLIP_V, else 65535 if Lc >= Lp, else AT[y[10:3]] >> (y >> 11), and 0 if y >> 11 >= 16
PhiDP          (angle of V(cre, cim) + phidp_offset) mod 2^16
flags          see the table of 7.2
=============  ==================================================================

Here Ls = L(max((S_h + S_v) >> 1, 1)) + 2048 on the 33-bit sum,
Lc = Lm(mag of V(cre, cim)), Lp = (Lh + Lv) >> 1 and y = Lp - Lc. The tables
are WT[i] = round(65535 * min(1, (sqrt(2)/pi) * sqrt(ln2 * (32*i + 16)/2048)))
and AT[j] = round(65535 * 2^(-(8*j + 4)/2048)), 256 entries each. sat16 clamps
to [-32768, 32767]. The flag LOW_SNR is set when dB(Lh - L(noise_h)) <
snr_threshold (signed), LOW_RHO when rhoHV < rho_threshold, and SATURATED when
ph or pv equals 2^32 - 1 or any of r1re, r1im, cre and cim equals -2^31 or
2^31 - 1. These are the final sums, so a sum that reached a bound in an
earlier pulse and then left it does not set SATURATED. Note that a zero vector
is not special: V(0, 0) gives the angle that the iterations produce with Y = 0
taken as Y >= 0.

6.4 Range stage
---------------

The FIR has ceil(17 / (16/LANES)) multipliers, five at 4 lanes, each used
16/LANES times a gate. PhiDP is unwrapped along range in 20-bit two's
complement, modulo 2^20. Gate 0 gives u[0] = PhiDP[0] zero-extended, whatever
its flags. From release 1.3, a later gate g with LOW_SNR set holds the unwrap,
u[g] = u[g-1], and its PhiDP is not kept as the previous phase. Every other
gate g gives u[g] = u[g-1] + w(PhiDP[g] - PhiDP[p]), where p is the last
earlier gate without LOW_SNR (gate 0 if there is none) and w takes the 16-bit
difference as signed. In release 1.2 and earlier every gate g >= 1 unwraps
against the gate before it, u[g] = u[g-1] + w(PhiDP[g] - PhiDP[g-1]), whatever
its flags. The 17-tap FIR gives

    y[g] = sum over k = 0..16 of tap[k] * u[clamp(g + k - 8, 0, G - 1)]

and the filtered value is F[g] = ((y[g] + 2^17) >>> 18) mod 2^16, as signed
16 bits in units of 2*pi/4096 rad. Gates beyond either end of the ray take the
end gate's value. The range stage writes one ray SRAM word per gate at address
g:

========  ===========================================================
Bits      Field
========  ===========================================================
[31:16]   F[g]
[15:8]    rhoHV[15:8]
[7:0]     [0] LOW_SNR, [1] LOW_RHO, [2] REPLACED (0 when written), rest 0
========  ===========================================================

6.5 KDP estimator
-----------------

The estimator tracks a phase phi (signed 24-bit, units 2*pi/4096/256 rad) and a
slope s (signed 24-bit, units 2*pi/4096/65536 rad per gate) along the ray,
modulo 2^24. It runs pass_count passes. Pass j runs forward (gate 0 to G-1)
when pass_count - 1 - j is even and backward otherwise, so the last pass runs
forward. Each later pass starts at the gate where the previous one ended,
with phi and s carried over, and starts only after every write-back of the
previous pass has completed. The outlier count is cleared at the start of
every pass.

For each gate, dir = +1 forward and -1 backward, z = stored F << 8, and the
gains g1 (phase, low six bits) and g2 (slope, high six bits) are those of bin
rhoHV[15:12] of the stored word. The first gate of pass 0 seeds the track with
phi = z and s = 0, whatever its flags, and is not written back. Every other
gate follows these rules:

1. Prediction: phip = phi + dir * (s >>> 8); innovation
   e = (z - phip) modulo 2^24, as signed 24 bits.
2. A gate whose stored REPLACED or LOW_SNR flag is set: phi = phip, s
   unchanged, the outlier count unchanged, and the word is written back with
   F = phip >>> 8, REPLACED set and bits 0 and 1 kept.
3. Otherwise, an outlier (``|e| > outlier_threshold << 8``): the count increments.
   If it then equals outlier_run, phi = z, s = 0, the count clears and nothing
   is written. Otherwise phi = phip, s is unchanged, and the word is written back
   with F = phip >>> 8 and REPLACED set.
4. Otherwise: phi = phip + ((g1 * e) >>> 6), s = s + ((dir * g2 * e) >>> 2),
   and the count clears. The sign is applied to the product before the
   arithmetic shift, and dir is the direction under which the gate's
   prediction was made.

A low-SNR gate is therefore never counted as an outlier and never causes a
re-seed. The rules above are those of release 2.0. Releases differ as the
following table gives.

=============  ==========================  ================================
Release        Rule 2 reads                Slope update of rule 4
=============  ==========================  ================================
1.2 and older  REPLACED                    s = s + ((g2 * e) >>> 2)
1.3            REPLACED or LOW_SNR         s = s + ((g2 * e) >>> 2)
2.0            REPLACED or LOW_SNR         s = s + ((dir * g2 * e) >>> 2)
=============  ==========================  ================================

Before release 2.0 the slope moved the wrong way in backward passes, since
there a measurement above the prediction means a slope below s.

The KDP value of a gate is s >>> 8 (signed 16 bits) after the gate's update in
the last pass.

For a rain cell of constant PhiDP slope under the conditions in the table
below, the KDP values from 40 gates after the cell's start to 20 gates before
its end must have a mean within 25% of the true slope, and every gate must lie
within 75% of it.

=================  ==============================================================
Condition          Value
=================  ==============================================================
PhiDP slope        rising, 0.4 to 0.7 or 1.2 to 1.8 degrees a gate
cell length        110 to 130 gates
pulse_count        16
H SNR              37 dB per sample
rhoHV              0.995
prescale           6
taps 0 to 16       triangular (weights 1 to 9 to 1), sum 16384 (unity gain)
gains              phase and slope gains 4, 7, 9 and 12 in bins 12 to 15, 0 below
pass_count         6
outlier_threshold  200
outlier_run        6
=================  ==============================================================

The testbench's rain run holds the design to this with two cells of different
slope separated by a gap of random phase. From release 1.3 its rain gaps run
applies the same bounds over each of two cells, gaps included, in a single
pass, and from release 2.0 in six passes. Both cells contain runs of low-SNR
gates, one of them at least outlier_run gates long and one whose steps wind the
release 1.2 unwrap by a whole turn. The state update takes one gate every two
cycles. Six passes of 512 gates take 6,144 cycles plus a drain of a few cycles
per pass, within the 7,168 cycles before the next dwell's last pulse.

7 Output Stream
===============

7.1 Words
---------

Every output word has a 16-bit header in bits [127:112]: [127:126] kind,
[125:122] ray number, [121:112] gate index of its first value. For each ray the
stream carries the moment words of gates 0 to G-1 in order and then
ceil(G/7) KDP words. ``m_last`` is high on the last KDP word of the ray.

=========  ====================  ======================================
Bits       Moment word (kind 1)  KDP word (kind 2)
=========  ====================  ======================================
[111:96]   Z                     KDP of gate first + 0
[95:80]    ZDR                   KDP of gate first + 1
[79:64]    velocity              KDP of gate first + 2
[63:48]    width                 KDP of gate first + 3
[47:32]    rhoHV                 KDP of gate first + 4
[31:16]    PhiDP                 KDP of gate first + 5
[15:0]     flags                 KDP of gate first + 6
=========  ====================  ======================================

KDP values of gates at or beyond G are zero.

7.2 Flags
---------

The flag bits of a moment word are given below. The other bits are zero.

=====  ==========  ====================================================
Bit    Name        Set when
=====  ==========  ====================================================
0      LOW_SNR     H signal-to-noise ratio below snr_threshold
1      LOW_RHO     rhoHV below rho_threshold
2      SATURATED   the final value of one of the gate's six sums is at
                   its saturation bound (6.3)
3      ABORTED     the gate was issued as a zero sample of an abort
4      CLIP_H      H power at or below noise_h
5      CLIP_V      V power at or below noise_v
=====  ==========  ====================================================

7.3 Flow control
----------------

The datapath from the gate bank read to the output FIFO advances on one enable,
``adv``, which is high while the output FIFO has at least four free entries.
Back-pressure on ``m_ready`` therefore stalls the dwell, then the input FIFO,
then ``s_ready``, and loses nothing. The KDP estimator stalls on its own when
the FIFO cannot take a word. ``st_busy`` is high while any dwell, ray or
output word is in the block, and while the sequencer is inside a packet, from
its header to its ``s_last``, a dropped packet included.

7.4 Throughput
--------------

In a sustained run of 512-gate, 8-pulse dwells with the input always valid and
the output always ready, a dwell takes 4,096 sample slots of two cycles plus
the descriptor and data headers. The testbench's workload run prints
``FIGURE dwell_cycles N``, the clk_core cycles between the first sample words
of two consecutive such dwells. The goal is at most 8,300 cycles with 8 lanes. LANES may be 4 or 8, since
only those divide 16. With 4 lanes a sample slot takes 4 cycles and the goal
becomes 16,500 cycles.

8 Floorplan
===========

The die is a 1.5:1 rectangle, wider than tall, whose area is set at RTL freeze
so that cells, taps and macros fill 48% of the core. The ten macros of
683.1 x 416.5 um take 2.845 mm2. The netlist at RTL freeze has 0.454 mm2 of
cells with scan flops, and taps take 1.6% of the core, so the core needs
(0.454 + 2.845 x 0.984) / (0.48 - 0.016) = 7.02 mm2. The row count is then
chosen so that the SRAM edges fall within 0.45 um of 0.8 um above a multiple
of the 6.9 um grid, and the width follows from the height at 1.5:1. The
outline frozen at RTL freeze is given below.

=========  =====================================  ==================
Item       Value                                  Note
=========  =====================================  ==================
die        0 0 3260.02 2173.28 um                 1.500:1, 7.085 mm2
core       4.60 5.44 3255.42 2167.84 um           795 rows
start      47.8% utilization                      cells, taps, macros
=========  =====================================  ==================

RTL freeze was declared at that netlist (4 lanes, FIR folded to five
multipliers). Later RTL changes need a reason from a report, a review or a
failing test.

The eight bank SRAMs stand in a north row (G0 to G3) and a south row (G4 to
G7), with port 0 facing the central channel and neighbours mirrored, so that
each pair's side pins face a shared street of at least 40 um. The two ray
SRAMs stand at the east end, stacked, with port 0 facing a corridor between
them. Every macro keeps a 30 um placement ring. Input stream pins are on the
west edge, output stream pins on the east edge at the corridor's mouth, and
clock, reset, status and scan pins on the south edge.

The units are placed by the global placer from their connections, with no
region or fence. The table below gives where each unit's cells lie in run
r09 (the 5th to 95th percentile of cell origins, in um) and why it sits
there.

==============  ======  ============  ============  ===================================================
Unit            Cells   x             y             Reason
==============  ======  ============  ============  ===================================================
input FIFO      2,024   1409 to 1669  753 to 1015   between the west pins and the sequencer that reads it
sequencer       3,423   1705 to 2198  783 to 1191   between the FIFO, the lag array and the moment unit
lag array       7,864   1120 to 1917  476 to 1686   across the channel, between the bank rows' port 0 pins
moment unit     14,273  1621 to 2287  1216 to 1569  beside the lag array's outputs, north of the sequencer
range stage     7,195   1969 to 2438  579 to 919    toward R1 and the FIR's ray writes
KDP estimator   3,131   1878 to 2724  947 to 1221   in the corridor between R0 and R1
output FIFO     2,144   2438 to 2896  1044 to 1268  at the corridor's mouth, next to the east pins
==============  ======  ============  ============  ===================================================

The input FIFO therefore sits about 1.4 mm east of its pins, and the 65
input wires (``s_valid``, ``s_last``, ``s_data``) cross the empty west part
of the channel. This is the cheaper side for the long wires. The write side
has the 8.8 ns that the 7.2 ns input budget leaves in a 16 ns period, while
the FIFO's words are read across the clock crossing under a 6.4 ns bound.
In run r09 the worst clk_in input path had +3.29 ns of setup slack at ss in
sign-off timing, to an entry's clock-gate enable. The flow's own timing of
the same database gave +5.06 ns to an entry's data, +0.305 ns of hold at ff
and +6.03 ns on ``s_ready``. Global routing left 4 gcell
edges one track over capacity after its repair, all inside the moment unit
and none on these wires. No path or congestion figure calls for a region,
so none is set.

Signals route on met1 to met4. Power uses met1 rails, met4 straps and met5
straps, joined to each SRAM's met4 supply pins. The supply pins are the met5
strap ends on the west and east edges, and static IR drop is computed from
those points alone, within 2% per rail with every SRAM at 6 mW on top of its
own Liberty power.

The SRAM inputs carry a Liberty transition limit of 0.04 ns that no approved
cell meets. The constraints set a 1.5 ns limit on those pins instead, and the
flow reads a run-time copy of the SRAM Liberty without the 0.04 ns figure.
The SRAM views exist only at the typical corner, so SRAM timing at ss and ff
takes a 10% derate and is an estimate.

8.1 The 8-lane derivative
-------------------------

The 8-lane block ``dpm8`` (LANES = 8, set by the define ``DPM_LANES`` of its
design description) keeps the 4-lane block's die, core, rows, SRAM positions
and orientations, placement rings, street blockages, taps and power grid: its
floorplan runs the same script on its own netlist, and the frozen outline
sets every macro position. Only the pins are not derived again. The 4-lane
floorplan places them for wire length from its own netlist, so the 8-lane one
would place them elsewhere; instead ``flow/pins_dpm.tcl``, written by
``scripts/pin_placement.py`` from the 4-lane floorplan (``make
pin-placement``), gives each of the 221 signal pins its layer and rectangle,
and the floorplan stops on a port without one. The hand-off check holds the
two blocks' LEF views to each other pin for pin.

The extra logic is the second group of four lane multipliers with its term
adders in the lag array, and the range stage's FIR, which at two cycles a
sample needs nine multipliers where the 4-lane block folds it onto five. The
table below gives where each unit lies in the two placed layouts
(``scripts/unit_placement.py`` on each ``3_place.def`` of the layouts built
at commit ``40c170f``, the 5th to 95th percentile of cell origins in um; the
registers of the lanes and of the term adders are listed apart, since the
units keep only their registers' names).

==================  =======  ============  ============  =======  ============  ============
Unit                Cells 4  x, 4 lanes    y, 4 lanes    Cells 8  x, 8 lanes    y, 8 lanes
==================  =======  ============  ============  =======  ============  ============
input FIFO          2,023    1409 to 1669  753 to 1017   2,033    1179 to 1442  800 to 1044
sequencer           3,296    1704 to 2199  781 to 1191   3,355    1508 to 2306  870 to 1227
lag array           7,725    1123 to 1909  479 to 1681   10,875   1287 to 1705  492 to 1635
lane registers      259      1636 to 1907  468 to 688    515      1386 to 1690  500 to 906
term registers      208      1133 to 1827  718 to 1651   206      1336 to 1493  609 to 1439
moment unit         14,278   1621 to 2287  1219 to 1569  14,398   1533 to 2279  1251 to 1599
range stage         7,199    1968 to 2438  579 to 919    10,601   1810 to 2318  656 to 1096
KDP estimator       3,124    1878 to 2721  947 to 1221   3,146    1749 to 2732  903 to 1248
output FIFO         2,143    2438 to 2896  1044 to 1268  2,124    2432 to 2934  1050 to 1303
==================  =======  ============  ============  =======  ============  ============

The global placer sets the extra lanes, again with no region or fence, in the
south half of the channel at 1386 to 1690 um, across the middle street
between the G1 and G2 columns (1411 to 1511 um), where the lag array's
port-0 wires to both bank rows meet. The lag array packs into a narrower band
(418 um wide against 786 um), and the input FIFO moves 230 um further west,
towards its pins. The range stage grows by 3,400 cells and reaches 180 um
further north and 160 um further west, between the lag array and R1. Placed utilization of the
core (cells, taps and macros) is 49.1% against 48.2%, and the cells without
the macros fill 14.3% of the free core against 12.5%.

.. image:: images/dpm_congestion.png
   :width: 49%
.. image:: images/dpm8_congestion.png
   :width: 49%

The maps above (4 lanes left, 8 lanes right) were drawn from release 1.1's
placed layouts by ``make congestion-map`` and committed in ``6a80270``. That
target left the build in release 2.1's work (``5067400``), because the open
layout viewer drew no map without its window. The maps colour
each gcell of the placed layout by the share of its met1 to met4 tracks that
the open layout viewer's global router uses, from blue (free) to red (full);
the SRAMs show full. That router is not the flow's, so the maps show where the
demand lies, and the flow's global route gives the figures. At 8 lanes the
demand is higher in the narrower lag array, and a red column runs north to
south in the middle street, where its tracks are nearly full. The
flow's global route of the 8-lane layout left 17 gcell edges one track over
capacity before repair and 14 after it (4 lanes: 8 and 4), with the tightest
window at 109% of what detailed routing can fill and no part of the die above
100%; detailed routing ended with no violation in either block. So the same
outline holds the 8-lane logic without a region or a change of the
placement density.

9 Functional ECO (release 1.3)
===============================

Release 1.3 changes only the KDP function of both blocks (sections 6.4 and
6.5): the range stage holds the unwrap over low-SNR gates, and the tracker
coasts over them as over REPLACED gates. A run of receiver-noise gates inside
a rain cell otherwise re-seeds the tracker once outlier_run of them are
counted, and its random steps can wind the unwrapped PhiDP by a whole turn, so
that every gate after the run is an outlier and KDP reads zero after the gap.
Moment words, flags, ray order, stream timing and the write-back schedule are
unchanged.

9.1 Method
----------

The change is made as an ECO on the routed databases of release 1.2, the way
a change after sign-off is made. The frozen sources stay as release 1.2 has
them, so ``make signoff`` and ``make signoff-dpm8`` still rebuild and judge
release 1.2. The RTL, model and testbench changes are the patches
``eco/kdp_lowsnr/rtl.patch``, ``model.patch`` and ``tb.patch``, which make
applies to a copy of the sources in ``build/eco/src``. The patched RTL is
synthesized by the same script into the ECO's reference netlist, and the
blocks ``dpm_eco`` and ``dpm8_eco`` (``make dpm-eco``, ``make dpm8-eco``) are
built by ``eco/kdp_lowsnr/kdp_lowsnr.tcl`` from each frozen block's final
database as make rebuilds it.

The RTL change is a few gates off the tracker's state loop and adds no
register. In the range stage, a gate with LOW_SNR other than gate 0 zeroes the
phase step and the previous-phase register holds. In the netlist this is one
enable: the newest window entry and the previous phase load on accept, and a
held gate must leave both unchanged, so their 36 enable pins take accept &
!(LOW_SNR & gate != 0). In the tracker the decision bit, word bit 2, becomes
bit 2 | bit 0 at all of its logic loads, which cover the re-seed, coast,
write-back and outlier-count logic.

The script finds every object by its register names and checks what it finds:
each enable net must be the accept register through buffers alone, and each
word bit must come from one two-way select of the two ray SRAMs' read
registers. It then adds the cells below, each started at the centre of the
pins on its nets.

==========================  ===========================  ================  =================
Cells                       Function                     dpm               dpm8
==========================  ===========================  ================  =================
or4, or4, or3               gate != 0 from input_gate    3                 3
a21boi_4                    enable, ten pins at most     5                 4
nand2b_2 or or2_2           bit 2 | bit 0                1 (bit 0 is       1
                                                         inverted there)
==========================  ===========================  ================  =================

Fill is taken out within 12 um and two rows of each start point (179 fill
cells in dpm, 150 in dpm8), every other cell is locked, and the legalizer
moves only the new cells. The router rewires the nets whose pins changed
(24 and 22) after an incremental global route, the project's antenna check
runs on the result, the rows are filled again, and the script writes the
final database, DEF, netlists, LEF, extracted parasitics and timing views
under the usual names, so that the layout checks, sign-off and ``make
handoff-dpm-eco`` read them as for any block.

The layouts hold no spare cells, so the ECO cannot be metal-only. It changes
the base layers at the new cells and in the fill around them, and a mask set
made for release 1.2 would need new base-layer masks too. Spare cells in the
next base layout would allow a metal-only change of this size.

9.2 Sign-off configurations
---------------------------

``signoff/dpm_eco.toml`` and ``signoff/dpm8_eco.toml`` include each block's
locked limits unchanged and the common settings, keep the power goals of
release 1.2 (100 mW and 115 mW), and freeze ports, pins, pin order, outline,
clock tree (its cells, places and sinks) and placement against release 1.2's
final DEF. The frozen check compares the netlist without fill and taps, so
its figures count logic cells alone and the fill that the ECO took out and put
back is not among them; an ``except`` entry for fill would match nothing and
fail. Goals hold cells_added to 60 at most, and cells_removed and cells_moved
to zero. The hand-off holds each ECO block's LEF pin for pin to its release
1.2 block's.

The router also moves wires of neighbouring nets, clock nets among them,
which the frozen check does not see. ``make eco-clock-wires`` compares every
clock net's wiring in the two DEFs and times the clock arrival at the pins of
each changed net before and after, at ss (late) and ff (early), in a session
per corner.

9.3 Verification
----------------

The twelfth testbench run, ``rain_gaps``, holds two rain cells with runs of
low-SNR noise gates of 8, 1, 2 and 7 gates (outlier_run is 6), and in each
cell a run of three weak echoes that step PhiDP by 0.35 turn a gate, which
winds the release 1.2 unwrap by a turn. The gain table is the rising one of
the rain run (zero below bin 12), and the dwell runs one pass. The rain
accuracy rule of 6.5 is applied over each cell, gaps included, and the run
checks its own scene: LOW_SNR on every gap gate and on no rain gate, and one
turn gained through each winding run.

One pass is used because the tracker's slope update (6.5, rule 4) adds
g2 * e in both directions, so in a backward pass it moves the slope away from
the true one. After several passes the last pass can enter a cell with a slope
error that lasts beyond the rule's first 40 gates. This is release 1.2's
behaviour, with or without gaps, and is not changed by release 1.3 (see the
Kiltimagh-DPM Design Review, finding 25).

The release 1.3 files named in this section (the patches, the ECO script,
its design descriptions and sign-off configurations) are kept at its release
commit ``ad158d5`` and left the build with release 2.0 (section 10.4).

10 Release 2.0
==============

Release 2.0 rebuilds both blocks from RTL that holds release 1.3's low-SNR
rules and the slope update of 6.5 rule 4, with spare cells and with the
clk_core root at its pin. Outline, die area, pins, SRAM places, power grid,
ports, clocks, modes, constraints and port budgets are those of release 1.2,
so a chip takes release 2.0 in place of release 1.3.

10.1 Slope update
-----------------

Before release 2.0 the slope moved the wrong way in backward passes. The
tracker's stage 1 registers now capture the direction with the gains, so
stage 2 applies the direction under which stage 1 predicted the same gate.
The live direction has already turned for the last gate of every pass, the
last pass's included. The negation is made on the products' side of the slope
adder: in a backward pass the complemented innovation is summed into the
masked shifts and g2 is added once, which gives -(g2 * e) modulo 2^26 and
keeps the sign off the slope register's own path. The sum into {s, 2'b00}
keeps bits 25 to 2, which is the rule with the sign applied before the
shift.

The table below gives the worst setup slack into the tracker's slope and
phase registers at ss (``make tracker-loop``).

==================  ======================================  ====================================
Register group      Release 1.2, 4 lanes (flow at ad158d5)  Release 2.0, 4 lanes
==================  ======================================  ====================================
slope               +1.330 ns                               +1.351 ns (from stage1_forward)
phase               +1.430 ns                               +1.550 ns
==================  ======================================  ====================================

The release 2.0 column is from a layout of the release 2.0 RTL with the
release 1.2 flow; section 10.5 gives the final layouts'.

10.2 Spare cells
----------------

Spare cells serve later metal-only changes. ``flow/spares.tcl`` places
clusters of 16 approved cells, each with its own conb_1 tie cell, after the
taps and before global placement, and fixes them.

=====================  ==============================  =====
Kind                   Cell                            Count
=====================  ==============================  =====
inverter               sky130_fd_sc_hd__inv_4          2
buffer                 sky130_fd_sc_hd__buf_4          2
NAND2, NOR2            nand2_2, nor2_2                 2 each
AND2, OR2, XOR2, MUX2  and2_2, or2_2, xor2_2, mux2_2   1 each
AOI, OAI               a21oi_2, o21ai_2                1 each
scan flip-flop         sky130_fd_sc_hd__sdfxtp_2       2
=====================  ==============================  =====

Sites are found by query of the rows, taps, placement blockages and a 20 um
margin round each signal pin, on a regular grid over the rows outside the
macro rings, so that no row site lies more than 250 um in a straight line
from a cluster. Every spare gate input and every spare D pin is tied to its
cluster's tie cell by a routed wire, and gate outputs are left open. The gates
and the tie nets are marked dont_touch, so repair neither moves nor sizes
them. The spare flip-flops take clk_core from the tree, ungated, and scan_en on
SCE, and the scan stitch chains them with every other flop. One pattern,
``spare_*``, names every spare cell, tie cell and tie net (cells
``spare_<n>_<kind>``, ties ``spare_tie_<n>``, nets ``spare_tie_<n>_low``).

A change takes a spare by cutting its inputs from the tie net and wiring
them and its output in metal. A register taken from the spares is already on
the tree and in a chain.

The spares are inserted by the flow, not written into the RTL. On the first
placed 4-lane layout with spares, sign-off's structure, equiv, rtl and
gatesim checks all passed with no allow entry: structure 6 of 6 items,
equiv 8,809 of 8,809 registers' clocks and edges and 133 of 133 outputs
proved equal to the synthesized netlist, rtl 8,470 of 8,829 registers' next
states proved and no difference in 64 random runs of 20,000 cycles, gatesim
24 of 24. The spare flip-flops are not among the registers that equiv and rtl
compare, since the synthesized netlist lacks them. With scan_en low they
drive nothing but the next flop's scan input, so the floorplan check and the
scan shift simulation cover them.

10.3 Clock root
---------------

``flow/clock_root.tcl`` inserts a clkbuf_16 on the clk_core port net and
fixes it at the nearest street row site, 16 um from the pin, before the tree
is built. The root net and buffer are dont_touch, and any root or repeater
that the builder hangs behind it is removed, so the root drives the trunk
itself. The tree is built twice, in a session of its own each, with and
without regard to data-path timing (``flow/4_tree.tcl``), since a second
build in the same session did not repeat the first. The clock tree stage
keeps the tree with the lower register mean at ss. Where every buffer of one
of the first five levels drives less than 500 um, that whole level is
removed, since such stacked levels cost 0.3 to 0.4 ns and cover no distance.

The clock tree stage reports the insertion, skew and wire of the first five
levels, and stops when the late insertion at ss exceeds 3.87 ns, the 4.0 ns
target less the 0.13 ns that routing and extraction added in release 1.2
(``scripts/check_tree.tcl``, ``make check-tree``). ``make check-tree-case``
rebuilds release 1.2's 4-lane layout from its release commit through the
clock tree stage, where the stop reads 3.592 to 4.360 ns and fails.

10.4 What stays, and the releases before
----------------------------------------

Outline and die area, pins (the LEF equal pin for pin to release 1.2's),
SRAM places and orientations, power grid, ports, clocks, modes, constraints
and port budgets, the 8 balanced chains, the cell list, and every target and
goal of release 1.3 stay. The hand-off timing views change with the tree.
The head builds release 2.0 alone. Release 1.3's patches apply only to
release 1.2's sources, so they left the build, and releases 1.2 and 1.3 are
rebuilt from their release commits. Once the lock holds release 2.0's model
and bench, such a rebuild fails its lock item alone while every other
verdict stands.

10.5 Results
------------

The table below gives the clk_core tree of both blocks at ss after routing,
from sign-off's clock figures and the flow's final report of run r18, beside
release 1.2's (plan, section 2.4).

======================================  =============  =============  =============  =============
Figure                                  4 lanes, 2.0   8 lanes, 2.0   4 lanes, 1.2   8 lanes, 1.2
======================================  =============  =============  =============  =============
root buffer at x, y (um)                1471.5, 5.4    1471.5, 5.4    1441, 249      1443, 12
tree kept                               no timing      timing         .              .
late insertion at the tree stage (ns)   3.522          3.864          4.360          3.890
register mean, sign-off (ns)            3.459          3.935          4.489          3.935
cells in the first five levels          69             47             18             23
wire they drive (mm)                    14.6           13.8           17.8           4.7
mean arrival at the sixth level (ns)    2.27           2.39           2.99           1.85
======================================  =============  =============  =============  =============

At 4 lanes the root's move and the removal of a stacked level take the
register mean 1.03 ns under release 1.2's; the buffers of levels 2 to 5 drive
at most 0.6 mm each. At 8 lanes the tree built with regard to timing had the
lower mean at the stage (3.483 against 3.509 ns), and its second and third
levels drive about 1.1 mm each, so the register mean equals release 1.2's.

On the final layouts (``make tracker-loop`` at ``1529143``, the flow's
extracted parasitics) the worst path into the tracker's slope register has
+1.190 ns at 4 lanes, from stage1_forward, and +1.029 ns at 8, and into its
phase register +1.144 and +1.227 ns. The loop keeps more than 1 ns at ss in
both blocks, and the block's worst paths lie elsewhere.

Spare cells take 1.78% of the placed cells at 4 lanes and 1.52% at 8. The
flow's global route left 3 gcell edges one track over capacity at 4 lanes,
all in the moment unit, and 10 at 8 lanes, one of them in the lag array at
(1463, 1415) um, 16 um above a spare cluster; detailed routing ended with no
violation in either block. ``make congestion-map`` drew no heat map on the
release 2.0 layouts: the open viewer reported the map as not populated
(GUI-0066) when run without its window, so the channel's congestion is read
from the flow's global route alone, and the target left the build with
release 2.1. Sign-off's routing and DRC checks of run r18
found three mcon spacing faults in each block, all at spare XORs, where the
router placed the tied A pin's contact beside a contact under the met1 B pin
that the cell's LEF omits. The cell views now carry those contacts, and the
4-lane layout then passed the routing check with placement and synthesis
unchanged. Since release 2.1 the cell view script finds such contacts for
every approved cell from the kit's GDS (58 contacts in 17 cells, four of
them placed here); with those views synthesis and both final DEFs of
release 2.0 came out byte for byte the same (run r20).

11 Release 2.1
==============

Release 2.1 reads a pass_count of 0 as one pass (4.2). Under release 2.0 such
a descriptor set ``st_error`` and stayed invalid, and the data packet after
it was dropped for want of a valid descriptor, so a dwell lost its moments
because a KDP setting was left at zero. The change is made in metal alone, on
release 2.0's spare cells, in both blocks; a chip that holds release 2.0
changes its metal and via masks and nothing below them.

11.1 Function
-------------

The range check's pass-count term becomes ``in_data[34:32] == 7``, and the
ray descriptors load bit 0 of pass_count as ``pass_count[0] |
~(pass_count[1] | pass_count[2])`` of the descriptor, under the register's
reset. The map sits after the descriptor register, on a full-period clk_core
path, and not on in_data, whose read multiplexer paths lie under the 6.4 ns
bound of the clk_in to clk_core crossing (design review, finding 32). The
descriptor register itself keeps the value loaded. Moment words, KDP rules,
flags, ray order, stream timing and throughput do not change, nor does any
dwell with a pass_count of 1 to 6.

11.2 Method
-----------

This section describes release 2.1's commit ``01b4704``, whose files
``make release21`` runs (12.4); the files named here left the head with
release 3.0, whose sources hold the change. At ``01b4704`` the head kept
release 2.0's RTL, model, bench and scripts, so that ``make signoff`` and
``make signoff-dpm8`` still built and judged release 2.0, and the locked
files stayed release 2.0's. The changes are the patches
``eco/pass_zero/rtl.patch``, ``model.patch`` and ``tb.patch``, which ``make
eco-src`` applies to a copy in ``build/eco/src``; the design descriptions
``designs/dpm_meco.json`` and ``designs/dpm8_meco.json`` name the copy.
``make BLOCK=dpm_meco`` and ``BLOCK=dpm8_meco`` synthesize the patched RTL
with the same script into the ECO's reference netlist, rebuild release 2.0's
final database in the same run, and run ``eco/pass_zero/pass_zero.tcl`` on
it. The script:

1. finds in_data[32] to in_data[34] as the data inputs of the pass_count
   registers' D gates, traces back from field_bad's D pin to the
   three-input gate on those bits that detects a zero count, and checks that
   its output has one load;
2. traces back from every ray descriptor register to the one whose D gate
   reads the descriptor's pass_count[0], expects that bit of both copies, and
   checks that the gate takes the reset term and feeds those two registers
   alone;
3. takes a free nor2_2 and or2_2 of the cluster nearest those gates and the
   tie cell nearest the zero term's load, by name pattern and a query of
   their places, and lifts dont_touch from them and from the tie nets they
   change only;
4. wires the NOR2 to pass_count[1] and [2], the OR2 to pass_count[0] and the
   NOR2's output, and moves the ray gate's pass_count[0] input to the OR2;
5. ties the zero term's load to the value that the term takes at any other
   count: 0 from the tie cell's LO for a nor3 term, 1 from its HI for an or3
   term;
6. puts dont_touch back, writes the used spares to ``spares_used.txt``,
   destroys the wires of the nets whose pins changed, routes them with the
   incremental global route and the detailed router, and judges antennas in
   a session of its own on the written DEF (no diode may be added);
7. writes the final database, netlists, LEF, SDC, SPEF and timing views as
   the flow's last stage does, and reports the paths through the tie's load
   and into the ray registers before the change, with release 2.0's
   parasitics, and after it, with the new wires extracted.

No cell is added, removed, resized or moved, there is no legalization, and
fill and taps stay. The sign-off configurations ``signoff/dpm_meco.toml`` and
``signoff/dpm8_meco.toml`` include the locked limits unchanged, and their
[frozen] table keeps ports, pins, pin order, outline, clock tree, placement
and base layers against release 2.0's final DEF, with no exception. Goals
hold cells_added, cells_removed, cells_resized and cells_moved at 0.

11.3 Verification
-----------------

The model maps 0 to 1 in its range check and in the pass count its tracker
reads. In the patched bench, error case 17 (pass_count 0) leaves the errors
run, and error case 25 (a rejected descriptor after a good one) takes
pass_count 7 as its bad field. After case 25 the errors run sends a 40-gate,
8-pulse dwell twice on the same samples, with pass_count 1 and then 0, and
checks that ``st_error`` stays low, that both rays arrive whole and agree
word for word but for the ray number, and that some KDP value is nonzero.
``make pass-zero-scene`` runs the errors run of the patched bench on release
2.0's RTL, where the dwell alone fails (``st_error`` set, its ray lost), and
on the patched RTL, where it passes. Every other run and check of release
2.0's bench stays, in its twelve runs.

Beyond sign-off, the ECO blocks' own checks (``make BLOCK=dpm_meco
own-checks``) run the patched bench and the scene, the equivalence of the
patched RTL's netlist and of the final netlist with the patched RTL, the
floorplan check's spare items given the used spares (``check-floorplan-used``,
with its bad case), the layout checks, the GDS layer comparison with release
2.0's (``gds-layers``, with its bad case), the cell audit, the clock nets whose
wiring the router moved (``eco-clock-wires``), scan shift through every chain
and the four-state runs.

11.4 Results
------------

Runs r20 (closure) and r21 (release) give the figures; both blocks used one
NOR2 and one OR2 of one cluster and one tie cell of another, and routed 8
nets again with no routing or antenna violation. Synthesis kept the
zero-count term as a net of its own in both blocks: a nor3_1 into a nor4_1
at 4 lanes, tied low, and an or3_4 into a nand4b_1 at 8 lanes, tied high.

=====================  ===================================  ===================================
Item                   dpm_meco                             dpm8_meco
=====================  ===================================  ===================================
spares                 spare_25_nor_0, spare_25_or          spare_18_nor_0, spare_18_or
tie cell               spare_tie_16, LO to u_seq/_1341_/A   spare_tie_23, HI to u_seq/_2170_/D
ray gate               u_seq/_2257_/B                       u_seq/_2021_/B
=====================  ===================================  ===================================

The slack from the ECO script's reports (flow's extraction, setup at ss and
hold at ff) is given below; sign-off's worst setup and hold slack of both
blocks equal release 2.0's.

=======  ====================================  ==========  ==========
Block    Paths                                 2.0 (ns)    2.1 (ns)
=======  ====================================  ==========  ==========
dpm      range check, setup (6.4 ns bound)     +1.114      +1.114
dpm      range check, hold                     +1.241      +1.240
dpm      ray pass_count[0] registers, setup    +7.436      +7.436
dpm      ray pass_count[0] registers, hold     +0.206      +0.382
dpm8     range check, setup (6.4 ns bound)     +1.180      +1.209
dpm8     range check, hold                     +1.127      +1.128
dpm8     ray pass_count[0] registers, setup    +8.321      +8.320
dpm8     ray pass_count[0] registers, hold     +0.306      +0.470
=======  ====================================  ==========  ==========

No clock net's wiring changed in either block (0 of 1,093 and 0 of 1,203
clock nets), so clock insertion at every sink is release 2.0's. The GDS
comparison finds differences on mcon, met1 to met4 and via to via3 only,
with li1 of the same geometry and every placed instance identical.

12 Release 3.0
==============

Release 3.0 adds a faster speed grade of the 4-lane block, ``dpm_89mhz``,
with clk_core at 11.2 ns (89.286 MHz) in place of 12.8 ns, so that a
512-gate, 8-pulse dwell takes about 184 us in place of 210 us. It drops into
the 4-lane slot: outline, pins, SRAM places and orientations, power grid,
ports, clocks, modes and function are those of release 2.0's 4-lane block,
and its LEF is held pin for pin to that block's. clk_in stays at 62.5 MHz and
scan shift at 25 MHz. The grade is named for its clock, since fast and slow
already name the corners of the hand-off views. All three blocks, ``dpm``,
``dpm8`` and ``dpm_89mhz``, are built from one RTL, which holds release 2.1's
function (4.2) from the start of this release.

12.1 Budgets
------------

The fast grade's budgets are given below beside the base grade's. Each
functional constraint file sets the clk_core period and the m_* and st_*
budget of its grade (``constraints/dpm_func.sdc``,
``constraints/dpm_89mhz_func.sdc``) and then reads the common body
``constraints/dpm_func_body.sdc``, which derives the other clk_core bounds
from the period.

======================================================  ===============  ===========================================
Item                                                    Base grade       Fast grade
======================================================  ===============  ===========================================
clk_core period at ss_100C_1v60                         12.8 ns          11.2 ns
setup and hold uncertainty, OCV                         0.4/0.05 ns, 5%  unchanged
m_* and st_* port delays, 40% of the period             5.1 ns           4.48 ns
s_* port delays on clk_in, 45% of 16 ns                 7.2 ns           unchanged
crossings and reset ports, half a clk_core period       6.4 ns           5.6 ns
scan_en, scan_in and scan_out in func, one period       12.8 ns          11.2 ns
SRAM read data to its capture register, half a period   6.4 ns           5.6 ns
SRAM power in the static drop, 6 mW x 12.8 / period     6.0 mW           6.9 mW
workload power, typical corner                          at most 100 mW   at most 115 mW (the 8-lane slot's figure)
dwell of 512 gates and 8 pulses                         16,500 cycles    unchanged
clk_core register mean at ss after routing              4.0 ns           unchanged
placed cells                                            45,721 (2.0)     estimate 48,000, ceiling 96,000
======================================================  ===============  ===========================================

The crossing bound keeps the bits of one Gray pointer value within one
clk_core edge of each other, so it follows the clk_core period. The SRAM
gives read data after the falling edge, so its capture keeps half a period
without a constraint of its own. Setup at ss uses the same SRAM view and
10% derate as the base grade.

12.2 Where the time goes
------------------------

The first synthesis and placement at 11.2 ns (run r22), with scan flops,
clock gates, OCV and uncertainty in, left no unit with negative slack at ss:
the worst placed endpoints were the moment arithmetic (+0.919 ns), the lane
multipliers (+0.944 ns) and the range FIR's products (+0.995 ns). Synthesis
at the shorter period builds faster arithmetic, with about 6% more cells
than at 12.8 ns, so no datapath took a register stage. Two changes were
made, each kept for its placed gain (run r23):

- The output unit drives m_data, m_last and m_valid from a head register with
  no logic between it and the pins, fed from the oldest of seven entries or
  from the merge when none is stored. The unit still holds eight words, and
  the stream's timing is unchanged cycle for cycle. Placement moves these
  130 registers to the east edge beside their pins. The output ports went
  from +1.470 to +3.680 ns placed, and after routing from the worst
  endpoints of the block to +2.5 ns.
- The tracker's loop is shortened within its two cycles (12.3).

The RTL was frozen at run r23, with placed timing at ss meeting 11.2 ns with
no negative slack (worst +1.000 ns). After the freeze the output unit's read
pointer was given zeros for its unused code (a synthesis warning and an
undecided equivalence check gave the reason), and the output registers were
spread over four columns at the east edge to clear the route's overflow
there (run r25). The tree and routing took the rest:
the tree is built as the base grade's, with its root at the clk_core pin and
the clock tree stop of release 2.0, and no lane multiplier path loses more
than 0.06 ns to skew between its launch and capture registers, where release
2.0's 4-lane tree lost 0.42 ns on one.

12.3 The tracker's loop
-----------------------

The tracker's state update cannot take a register stage, because each gate
needs the previous gate's state, and the pace is one gate every two cycles at
both lane counts. A ray's passes run between the end of its last pulse and
the start of the next dwell's last pulse, that is 7 of 8 pulses of the
shortest dwell: 14,336 cycles at 4 lanes and 7,168 at 8, against 6,144 for
6 passes of 512 gates. The loop is therefore shortened within its two
cycles. Stage 1 forms the innovation in one adder from the measurement, the
complemented phase and the signed step, so the outlier compare waits on one
carry chain in place of two. The stage 1 registers that only stage 2 reads
load in every cycle without an enable, and phase and slope take their clock
from a gate of their own in stage 2 cycles, which takes the enable out of
their input multiplexers. Stage 2's products stay where they were, since the
KDP scene of 10.1 patches that stage's text. The pace does not change at
either lane count: the stream and status ports of every bench run are equal,
cycle for cycle, to those of the RTL before.

12.4 One RTL, three blocks
--------------------------

The RTL, model and bench took release 2.1's function from its patches in the
first commit of the release, and the model and bench are locked from then on,
so that no test can be weakened to close timing. Every timing change enters
the one RTL, so ``dpm`` and ``dpm8`` are rebuilt from it at 12.8 ns and
signed off again, each holding every release 2.0 target and its LEF equal pin
for pin to release 2.0's. Releases 2.0 and 2.1 are rebuilt from their
release commit ``01b4704`` by ``make release21``, which clones that commit
and runs its own make files (section 11).

13 The Faster Grade's Margin (release 3.1)
==========================================

Release 3.0's faster grade signed off with +0.072 ns of setup slack at ss
(run r26), on a path from the KDP unit's ``slot`` register into the
tracker's stage 1 gain registers. The layout of run r24, which differed only
by the output unit's read guard, the output registers' columns and the met2
reserve, gave +0.451 ns, so the figure was not stable against small changes
of the layout. Two causes were found in the flow. Repair stopped at zero
slack by each stage's own timing, while every stage before extraction saw
the worst path far better than sign-off did: the path was at +2.330 ns after
placement and +1.437 ns on the global routes, and its drive-1 cells at slews
near 1 ns were never touched. The clock tree took 0.449 ns from it, because
its two registers share only the root buffer and the 5% derates act on about
3.3 ns of unshared tree. Release 3.1 changes the flow alone. The grade's
sign-off configuration holds setup at ss to at least +0.40 ns, more than the
0.38 ns that the three small changes moved it.

13.1 Setup margins
------------------

Each stage repairs setup to the goal plus that stage's own loss to sign-off.
The loss is taken on the ten endpoints with the least slack in sign-off's
timing of release 3.0's faster grade (run r26): the worst slack that the
stage's own timing gives on those ten endpoints, less sign-off's worst slack
on them (+0.072 ns). A negative loss would count as zero. Each stage's
database from run r26 was timed as the stage times it, with ``make
worst-paths PATHS_STAGE=...`` and the ten endpoints as ``PATHS_ENDPOINTS``.

=================  ==========================================  ==========  ========  ===========
Stage              Timing of the stage                         Worst of    Loss      Margin
                                                               the ten
=================  ==========================================  ==========  ========  ===========
placement          ideal clocks, placement estimate            +1.213 ns   1.141 ns  1.54 ns
clock tree         propagated clocks, placement estimate       +0.991 ns   0.919 ns  1.32 ns
routing            propagated clocks, global-route estimate    +0.907 ns   0.835 ns  1.23 ns
ECO                the flow's extraction of the routed layout  +0.136 ns   0.064 ns  0.46 ns
=================  ==========================================  ==========  ========  ===========

The estimates fall short of the extraction by more than any fixed figure
would cover. On the worst path the routed wires loaded every net 10% to 30%
more than the global-route estimate, and the drive-1 cells on it lost 1.15 ns
between the two. The base grades keep release 3.0's margins (0.0 ns, and
0.05 ns at the ECO stage), since they sign off with +0.785 and +0.789 ns and
their layouts then stay as released.

13.2 Clock tree
---------------

The tree is still built twice from the placed design, with and without
regard to the data paths. A build whose late insertion at ss exceeds the
stage's 3.87 ns stop is never kept. Of two builds within the stop, the one
with the better worst setup slack at ss (propagated clocks, placement
estimate, before repair) is kept, and the lower register mean decides when
the two are within 0.01 ns. Release 3.0's builds, timed again in the same way,
are given below. The rule keeps the build that release 3.0 kept in each
block, so the base grades' layouts do not move.

==========  ======================================  ======================================  ======
Block       Build with timing regard                Build without                           Kept
==========  ======================================  ======================================  ======
dpm         3.467 ns, mean 3.178 ns, +0.824 ns      3.564 ns, mean 3.200 ns, +0.617 ns      timing
dpm8        4.128 ns, over the stop                 3.607 ns, mean 3.256 ns, +0.669 ns      none
dpm_89mhz   3.643 ns, mean 3.265 ns, +0.494 ns      3.669 ns, mean 3.296 ns, +0.487 ns      timing
==========  ======================================  ======================================  ======

What the tree takes from a path is the late arrival at the launch register
less the early arrival at the capture register less the reconvergence
credit, as sign-off times them. With 3.5 to 4.2 ns of insertion and the 5%
derates, two registers that share only the root lose about 0.36 ns before
any skew, and release 3.0's worst paths lost 0.45 ns. Release 3.1 aims at
0.20 ns at most on each of the faster grade's worst ten paths. The tree
builder takes no bound of this kind, so a step of the clock tree stage was
tried that moved the launch registers of the worst paths, with the rest of
their bus and on their own clock (free-running or from the same gate), onto
an earlier net within 250 um, before repair. It brought the tree's share of
the worst ten paths to 0.14 to 0.60 ns in a trial, but the moved registers
hung on the tree's higher nets, whose long wires left up to 79 clock pins
over sign-off's 150 ps slew at the typical corner. Held to the slew that
passes, the step found no move on the faster grade's layout, so it left the
flow, and the tree stays as built (run r27). The bound is missed, and the
miss stands in the pending list with its figure. The worst paths run from
free-running registers clocked late in the tree (the range FIR's ``phase``
bus at 4.17 ns) into registers of a branch some 0.6 ns earlier, so the skew
between branches rather than the derates takes most of it. Meeting it needs
a tree built with such pairs in one branch, which the builder's geometric
clusters do not give. No skew is set on purpose.

The ECO stage also repairs a block whose worst pin lies within 10% of its
slew or capacitance limit by the flow's extraction. Sign-off's extraction
read a scan net of a trial layout 0.9% over its capacitance limit where the
flow read it 2% under.

13.3 Global-route reserve
-------------------------

Global routing holds back a share of each signal layer's tracks for what it
does not count itself: the via landings and short jogs that reach the cell
pins, and the local peaks that detailed routing builds inside a gcell. The
route stage sets the reserve as a layer adjustment (met1 0.40, met2 0.30,
met3 0.10, met4 0.10). It is derived here from the routed layouts of release
3.0's release run r26, with ``dpm`` and ``dpm_89mhz`` built at ``0696a6b``
and ``dpm8`` at ``a50a65a``, whose flow is the same. The figures were read
from the final databases by ``make route-usage`` (``scripts/route_usage.tcl``).

Before signal routing, each layer loses tracks to the power grid and the
cells. A track counts as taken wherever a minimum-width wire on it would come
closer than minimum spacing to a power or cell shape. The met1 rails, 0.48 um
wide on every row boundary, take 2 of the 8 met1 tracks of a 2.72 um row. The
met4 straps (1.60 um, VDD and VSS 23 um apart) take 9% of met4 with their
vias, and the via stacks from the straps down to the rails take 2.5% of met2
and 3.9% of met3. Cell pins are on li1 except in a few cells. Cell
obstructions on met1, mostly in the scan flops, take 1.6% of met1 on average
and 12% to 17% of the densest met1 gcells, where flops are packed. What is
left are the open tracks.

Detailed routing fills the open tracks with wires along the layer's direction
and with access, that is via landings and jogs across the direction, which
the global router does not count. A reserve ``r`` must therefore hold the
access of the densest places, ``r`` at least ``A``, and must leave the global
router room for the wires that detailed routing put there, ``1 - r`` at least
``W``. Both are read in the densest window of 15 rows (40.8 um square) of
each block, outside the macros. The router also rounds each gcell edge's
capacity down to whole tracks, so the reserve that it applies is larger than
the adjustment. Run r26's routes applied 42%, 33%, 12% and 14% on met1 to
met4. Release 2.0's adjustments give about 48%, 40%, 20% and 14% by the same
rounding, which is computed from the tracks per gcell and not read from a
route.

The reserve of each layer follows from the three blocks as below. Power and
cells are means over all windows, in shares of all tracks. Access and wires
are those of the densest window of the worst block, in shares of the open
tracks. The range runs from the largest access share to one less the largest
wire share.

=====  ==========  =====  =====  ===========  ===========  ============  ===============  ===============
Layer  Tracks per  Power  Cells  Access       Wires        Reserve       Release 3.0,     Release 2.0,
       gcell                                               range         applied          applied
=====  ==========  =====  =====  ===========  ===========  ============  ===============  ===============
met1   20.3        24.1%  1.6%   12.8% (dpm)  54.9% (dpm)  0.13 to 0.45  0.40 (0.42)      0.45 (0.48)
met2   15.0        2.5%   0.0%   9.5% (dpm8)  62.4% (dpm)  0.10 to 0.38  0.30 (0.33)      0.35 (0.40)
met3   10.1        3.9%   0.0%   7.2% (dpm)   69.1% (dpm)  0.07 to 0.31  0.10 (0.12)      0.15 (0.20)
met4   7.5         9.0%   0.0%   2.6% (dpm)   83.3%        0.03 to 0.17  0.10 (0.14)      0.10 (0.14)
                                              (dpm_89mhz)
=====  ==========  =====  =====  ===========  ===========  ============  ===============  ===============

Release 3.0's reserves lie inside every range, so they are kept. met1 and
met4 have the least room, 3 points below the top of their ranges, and met3
sits 5 points above the access that it must hold. Release 2.0's met1 and met2
reserves lie above the top of their ranges, so the global router had to
spread the wires of the base grade's densest window. This agrees with the
faster grade's route under them, which left 5 gcell edges one track over.
met4 must not take a larger reserve: the densest 1% of its gcells already
fill 80% to 86% of their open tracks, at the applied ceiling of 86%.

In the three blocks the densest windows fill 56% to 68% of met1's open
tracks, 57% to 71% of met2, 62% to 76% of met3 and 84% to 85% of met4. The
densest met1 window of each block overlaps the area where the global router
reported its tightest spot. Single gcells
reach 83% to 100% on every layer, so the ranges are taken at the window
scale. The global routes of run r26 ended with 0 (``dpm_89mhz``), 1 (``dpm``)
and 4 (``dpm8``) gcell edges one track over, and detailed routing ended with
no violations in all three.

The ranges rest on layouts that were routed with the present reserves, and a
different reserve moves the wires, so a change outside them needs a route of
its own. No route with other reserves was run for this derivation. The wider
spacing that the straps may require is not counted, and clock wires are
counted with the signal wires.

14 Building
===========

Every block is rebuilt from the committed files and the installed tools
alone. The flow needs the machine's synthesis, place-and-route, simulation
and equivalence tools (``tools/README.rst`` gives their versions and which
one runs each step), the sky130A PDK in ``$PDK_ROOT``, Verilator, OpenROAD
and KLayout, and the sign-off command ``signoff``. Results go to ``build/``
(``build/pnr`` for ``dpm``, ``build/dpm8`` and ``build/dpm_89mhz`` for the
others), and every target takes ``BLOCK=dpm8`` or ``BLOCK=dpm_89mhz``. A
stage runs again only when the content of one of its inputs changes, not
its time stamp.

14.1 Targets
------------

The make targets are listed below. In run r09 the 4-lane layout took about
6 minutes and ``make signoff`` 57 minutes in all.

==============================================  ===========================================================================
Target                                          Result
==============================================  ===========================================================================
``make``, ``make dpm8``, ``make dpm-89mhz``     synthesis and every layout stage to the final GDS of the block
``make signoff``, ``make signoff-dpm8``,        the block's own checks with their bad cases, then its whole ``signoff`` run
``make signoff-dpm-89mhz``
``make handoff``, ``make handoff-dpm8``,        the hand-off views in the block's ``handoff`` folder with their manifest
``make handoff-dpm-89mhz``                      and check, which holds the 8-lane LEF to the 4-lane block's and the faster
                                                grade's to release 2.0's 4-lane LEF, pin for pin
``make own-checks``                             bench, cell list, equivalence of the synthesized and final netlists,
                                                floorplan and spares, clock tree stop, layout, audit, KDP scenes, scan and
                                                reset checks
``make bench``                                  the twelve testbench runs on the RTL, in four states
``make ci``                                     the checks of every landing, which ``.ci/run`` calls: all three blocks
                                                through placement, the KDP scenes and the bad cases
``make handoff-twin-release20``                 after a hand-off (any ``BLOCK``): its LEF held pin for pin to release 2.0's
                                                4-lane LEF, rebuilt at ``01b4704`` by ``make release21``
``make handoff-twin-release12``                 after ``make handoff``: the 4-lane LEF held pin for pin to release 1.2's,
                                                rebuilt from its release commit (needs the repository's history)
``make release21``                              releases 2.0 and 2.1 rebuilt and judged with the make files of ``01b4704``
                                                in ``RELEASE21_DIR`` (default ``build/release21``), for the goals in
                                                ``RELEASE21_GOALS`` (default: sign-off and hand-off of both ECO blocks)
``make release21-pictures``                     the used spares and rewired nets of both release 2.1 layouts, into
                                                ``doc/images/dpm_meco_spares.png`` and ``dpm8_meco_spares.png``
``make picture``                                a PNG of one layout stage (``DPM_PICTURE_STAGE``, default ``3_place``) in
                                                the build folder
``make spares-picture``                         the spare clusters over the placed layout, into
                                                ``doc/images/<block>_spares.png``
``make unit-paths``                             setup slack at ss by unit on one stage's database (``UNIT_STAGE``,
                                                default ``3_place``), with the clock skew on each unit's worst path
``make tracker-loop``                           the worst setup path at ss into each register group of the tracker's loop
``make worst-paths``                            after a sign-off: the worst ``PATHS_COUNT`` (10) setup paths at ss with what
                                                the tree takes from each, on sign-off's layout and parasitics, or on a
                                                stage's database with ``PATHS_STAGE``
``make route-usage``,                           track usage of met1 to met4 on a routed database (section 13.3), and its
``make route-usage-case``                       stop on a database without routed wires
``make check-tree``, ``make check-tree-case``   the clock tree stage's 3.87 ns stop on the block's tree, and on release
                                                1.2's 4-lane tree rebuilt from its commit, where it must fail
``make cell-views-case``                        the cell views' search for hidden contacts, on its bad case
``make kdp-scene``                              rain and rain_gaps under release 1.3's slope update (must fail the
                                                accuracy rule) and release 2.0's (must pass), and a tracker that reads the
                                                live direction (must fail the words)
``make kdp-sweep``                              outside CI: 300 seeds each of six-pass rain and rain_gaps on the RTL,
                                                listing every failure
``make power-sustained``                        power and static drop over the sustained part of the workload run
``make throughput``                             where the sample stream waits in the workload run, and the tracker's pace
``make sram-hold``                              the SRAM's dout0 hold after clk0 rises at the three corners, by SPICE on
                                                the kit's netlist of the macro (section 5.4; about 70 minutes on 15 cores)
``make sram-clocks``                            the gated SRAM clocks of the final layout at ss and ff: clk0 against the
                                                read-capture registers, gate enable setup slack, hold at the SRAM inputs
``make power-split``                            after a sign-off: its workload power split into SRAM Liberty power, SRAM
                                                allowance, clock tree, registers and other logic
``signoff run signoff/dpm.toml``                the sign-off alone (``signoff/dpm8.toml``, ``signoff/dpm_89mhz.toml``);
                                                only SIGNOFF PASS signs a block off
==============================================  ===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` also writes the block's figures to
``runs/signoff.csv``, whose rows the record check of later runs compares.
A sign-off run with ``--only`` must be given its own ``--out`` folder,
because a run empties its folder first.

14.2 Memory
-----------

One sign-off takes about 7 GB for its own process and about 2.5 GB for each
timing job at ``-j N`` (``SIGNOFF_JOBS``, default 10), so it needs about
20 GB at ``-j 5`` and about 32 GB at the default. Three sign-offs at
``-j 5`` side by side need about 58 GB and ran out of memory on this 47 GB
machine, which other jobs share. Run r26 lost the rebuilt ``dpm8_meco``
sign-off to the out-of-memory killer while four sign-offs ran at once, and
the check of release 3.0's clean checkout found one sign-off killed for
memory in the same way. At most two sign-offs are therefore run side by
side, each at ``-j 4`` or ``-j 5``.
