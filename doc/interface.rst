.. =============================================================================
.. interface.rst : ports, packets and output words of dpm
.. =============================================================================

=====================================
Kiltimagh-DPM Interface (dpm)
=====================================

1 Design
========

The block takes dwells from the beamformer on a 64-bit input stream on
``clk_in`` and returns base moments and KDP on a 128-bit output stream on
``clk_core``. Configuration arrives in-band as descriptor packets on the input
stream. The block has no other programmable register, and its only status
outputs are ``st_busy`` and ``st_error``. The arithmetic behind every output
value is given in the block specification (Kiltimagh-DPM Moment Processor),
which this document cites by section number.

2 Ports
=======

The ports of ``dpm`` are listed in the table below. Budgets, pin edges, drivers
and loads are given in the integration notes.

==============  ===  =====  ========  =========================================================
Port            Dir  Width  Clock     Function
==============  ===  =====  ========  =========================================================
clk_in          in   1                input stream clock, 62.5 MHz
rst_in_n        in   1      async     reset of the clk_in domain, active low
s_valid         in   1      clk_in    input word valid
s_last          in   1      clk_in    last word of a packet
s_data          in   64     clk_in    input word
s_ready         out  1      clk_in    block accepts a word
clk_core        in   1                core clock, 78.125 MHz
rst_core_n      in   1      async     reset of the clk_core domain, active low
m_valid         out  1      clk_core  output word valid
m_last          out  1      clk_core  last word of a ray
m_data          out  128    clk_core  output word
m_ready         in   1      clk_core  sink accepts a word
st_busy         out  1      clk_core  packet being read, dwell, ray or output word in the block
st_error        out  1      clk_core  sticky stream error
scan_en         in   1      scan      shift enable, low in functional operation
scan_in         in   8      scan      scan chain inputs
scan_out        out  8      scan      scan chain outputs
==============  ===  =====  ========  =========================================================

The chains are stitched after placement, so ``scan_out`` is held low in the
RTL and carries the chain outputs only in the netlists from placement on.
There it shows the last flop of each chain, which may have no reset, so
``scan_out`` is defined only while ``scan_en`` is high. Every chain ends on a
clk_core flop. SRAM contents are not kept across a scan shift, because the
SRAM control pins are driven from shifting flops.

3 Stream Protocol
=================

Both streams use the same valid/ready rule. A word moves on a rising edge of
its clock at which valid and ready are both high. A source that raises valid
must hold valid, the word and its last bit unchanged until the word moves.
The block keeps the same rule on ``m_valid``, ``m_data`` and ``m_last``.

``s_ready`` is low while the 16-word input FIFO is full and during resets
(section 7). ``m_valid`` is high while the 8-word output FIFO holds a word.

4 Input Packets
===============

4.1 Packet types
----------------

Every input word is one transfer, and ``s_last`` marks the last word of a
packet. The first word of a packet is a header whose bits [63:56] give its type,
as listed below. Bits [55:0] of a header are ignored.

==========  ==============  =================================================
Type        Words           Contents
==========  ==============  =================================================
0x01        14              descriptor: header and 13 field words
0x02        1 + P x G       data: header and P x G sample words
other                       unknown type, an error
==========  ==============  =================================================

4.2 Descriptor fields
---------------------

The field words of a descriptor packet are given in the table below. Word 0 is
the header. Unlisted bits are ignored. A field outside its range is an error
(section 4.4).

======  =======  ===================  ======  =====================  ==============================
Word    Bits     Field                Format  Range                  Use (specification section)
======  =======  ===================  ======  =====================  ==============================
1       [9:0]    gate_count           u10     1 to 512               gates per pulse, G
1       [22:16]  pulse_count          u7      8 to 64                pulses per dwell, P
1       [27:24]  prescale             u4      0 to 15                sum shift (5.1)
1       [34:32]  pass_count           u3      0 to 6 (0 reads as 1)  KDP passes (6.5)
1       [43:40]  outlier_run          u4      1 to 15                outliers before re-seed (6.5)
1       [63:48]  outlier_threshold    u16     any                    KDP outlier limit (6.5)
2       [31:0]   noise_h              u32     any                    H noise (6.3)
2       [63:32]  noise_v              u32     any                    V noise (6.3)
3       [15:0]   z_offset             s16     any                    Z calibration (6.3)
3       [31:16]  zdr_offset           s16     any                    ZDR calibration (6.3)
3       [47:32]  phidp_offset         u16     any                    PhiDP offset (6.3)
4       [15:0]   snr_threshold        s16     any                    LOW_SNR limit (6.3)
4       [31:16]  rho_threshold        u16     any                    LOW_RHO limit (6.3)
5 to 9  16 each  tap 0 to 16          s16     any                    range FIR (6.4)
10-13   12 each  gain bins 0 to 15    2 x u6  any                    KDP gains (6.5)
======  =======  ===================  ======  =====================  ==============================

Tap k is held in word 5 + k/4 at bits [16*(k%4)+15 : 16*(k%4)]. Gain bin b is
held in word 10 + b/4 at bits [16*(b%4)+11 : 16*(b%4)], with the phase gain in
the low six bits and the slope gain in the high six.

A descriptor header clears the valid descriptor as soon as the sequencer reads
it. The new descriptor becomes valid when word 13 arrives with ``s_last`` and
every field is in range. It then serves every following data packet until the
next descriptor header or a reset of the clk_core domain.

4.3 Data packet
---------------

A data packet carries exactly P x G sample words in pulse-major order, all G
gates of pulse 0 first. Each sample word holds the four signed 16-bit values
given below.

=========  ================================
Bits       Value
=========  ================================
[63:48]    H in-phase (hi)
[47:32]    H quadrature (hq)
[31:16]    V in-phase (vi)
[15:0]     V quadrature (vq)
=========  ================================

Every data packet with a valid descriptor is a dwell. The dwell produces one
ray of output, whose words are described in section 5.

4.4 Stream errors
-----------------

Each error in the table below sets ``st_error``, which stays set until a reset
of the clk_core domain. After every drop the next word is taken as a header.

=============================================  =====================================================
Error                                          Outcome
=============================================  =====================================================
header of unknown type                         packet dropped through its ``s_last``
descriptor ``s_last`` before word 13           descriptor invalid, packet ends at that word
descriptor word 13 without ``s_last``          descriptor invalid, words dropped through next ``s_last``
descriptor field out of range                  descriptor invalid, words dropped through next ``s_last``
data packet with no valid descriptor           packet dropped through its ``s_last``
data ``s_last`` before word P x G              dwell aborted
data word P x G without ``s_last``             dwell completes, words dropped through next ``s_last``
=============================================  =====================================================

Note that a rejected descriptor leaves no valid descriptor, so the data packet
after it is dropped with an error rather than processed with older settings.

A last pulse starts when the sequencer reads its first sample word from the
input FIFO. An aborted dwell whose last pulse has not started produces no output
and takes no ray number. If its last pulse has started, the remaining gates of
that pulse are issued as zero samples with the ABORTED flag, and the ray is
closed with all G moment words, its KDP words and ``m_last``. Gates issued
before the abort do not carry the flag. The rules are given in the
specification, section 4.6.

5 Output Words
==============

5.1 Word header and order
-------------------------

Every output word starts with the 16-bit header given below.

===========  ==========  ====================================================
Bits         Field       Value
===========  ==========  ====================================================
[127:126]    kind        1 moment word, 2 KDP word
[125:122]    ray         ray number, modulo 16
[121:112]    gate        gate index of the first value in the word
===========  ==========  ====================================================

The ray number counts rays that start their last pulse, from 0 after a reset of
the clk_core domain. For each ray the stream carries the moment words of gates
0 to G-1 in gate order, then ceil(G/7) KDP words (74 for 512 gates).
``m_last`` is high on the last KDP word of the ray and low on every other word.
Rays leave in the order of their data packets, and words of two rays are never
interleaved (section 8).

5.2 Moment word
---------------

A moment word (kind 1) carries the base moments of one gate, as the table below
gives. The values are defined in the specification, section 6.3.

=========  ==========  ======  =================================
Bits       Field       Format  Unit
=========  ==========  ======  =================================
[111:96]   Z           s16     1/256 dB
[95:80]    ZDR         s16     1/256 dB
[79:64]    velocity    s16     pi/32768 rad of lag-1 phase
[63:48]    width       u16     table WT of section 6.3
[47:32]    rhoHV       u16     1/65536
[31:16]    PhiDP       u16     2*pi/65536 rad
[15:0]     flags       bits    section 5.4
=========  ==========  ======  =================================

5.3 KDP word
------------

A KDP word (kind 2) carries seven signed 16-bit KDP values. Bits [111:96] hold
the value of the header's gate, and each following 16-bit field holds the next
gate, down to bits [15:0] for gate + 6. The header's gate is 7 times the word's
index within the ray. Values of gates at or beyond G are zero. The value is
defined in the specification, section 6.5.

5.4 Flags
---------

The flag bits of a moment word are listed below. Bits [15:6] are zero.

=====  ==========  =====================================================
Bit    Name        Set when
=====  ==========  =====================================================
0      LOW_SNR     H signal-to-noise ratio below snr_threshold
1      LOW_RHO     rhoHV below rho_threshold
2      SATURATED   the final value of one of the gate's six sums is at
                   its saturation bound (specification, section 6.3)
3      ABORTED     the gate was issued as a zero sample of an abort
4      CLIP_H      H power at or below noise_h
5      CLIP_V      V power at or below noise_v
=====  ==========  =====================================================

6 Status and Flow Control
=========================

``st_busy`` is high while any dwell, ray or output word is in the block, and
while the sequencer is inside a packet, from its header to its ``s_last``, a
dropped packet included. It is driven by a register on ``clk_core`` and follows
the units by one cycle. Words that wait in the input FIFO do not raise it.

The datapath from the gate bank to the output FIFO advances only while the
output FIFO has at least four free entries. Holding ``m_ready`` low therefore
stalls the dwell, then the input FIFO and then ``s_ready``, and no word is lost
or repeated. The KDP estimator stalls on its own when the output FIFO cannot
take a word. The throughput goal and its measurement are given in the
specification, section 7.4.

7 Resets
========

``rst_in_n`` and ``rst_core_n`` are asynchronous and active low, and either can
be asserted alone. The clock of a domain must run for at least four cycles while
its reset is low. The outcome of each reset at the ports is given in the table
below.

========================  ===============================  ===============================
Item                      ``rst_in_n`` alone               ``rst_core_n`` alone
========================  ===============================  ===============================
``s_ready`` falls         by the 3rd ``clk_in`` edge       by the 6th ``clk_in`` edge
                          after ``rst_in_n`` falls         after ``rst_core_n`` falls
input FIFO                cleared, unread words lost       cleared, unread words lost
dwell in progress         aborted (section 4.4)            lost with no output
descriptor                kept if no word of a later       cleared
                          descriptor packet was
                          accepted, otherwise see below
ray numbers               continue                         restart at 0
output FIFO               words delivered as usual         cleared
``m_valid``               unchanged                        low by the 4th ``clk_core`` edge
                                                           after ``rst_core_n`` falls
``st_error``              unchanged                        cleared by the 5th ``clk_core``
                                                           edge, one edge after ``m_valid``
``st_busy``               unchanged                        low with ``m_valid``
first word after release  must be a header                 header, or discarded through
                                                           ``s_last`` (see below)
========================  ===============================  ===============================

``s_ready`` stays low until both domains are out of reset and the FIFO pointers
on both sides are clear. It then rises within 12 ``clk_in`` cycles after the
later of the two resets rises. A word offered in the first cycle after a reset
ends is held by its source and moves when ``s_ready`` rises.

The clk_in side keeps an in-packet bit, set by an accepted word without
``s_last`` and cleared by a word with ``s_last`` or by ``rst_in_n``. After a
reset of the clk_core domain alone, if the bit is set, ``s_ready`` rises as
usual and the words up to and including the next ``s_last`` are accepted and
discarded, so the sequencer's first word is a header. After ``rst_in_n`` the
source must start with a header. A reset of the clk_in domain alone does not
set ``st_error``.

The descriptor after ``rst_in_n`` depends on how far the sequencer had read,
which the port cannot see. Words still in the input FIFO are lost, while a
descriptor header that the sequencer has read has already cleared the valid
descriptor (section 4.2). If words of a later descriptor packet were accepted
before ``rst_in_n``, the valid descriptor afterwards can be the previous one,
none, or the new one (only if all 14 of its words were accepted). The source
must then send a descriptor before its next data packet.

A ray whose words were partly delivered when ``rst_core_n`` fell ends without
``m_last``. The sink must treat a reset of the clk_core domain as the end of any
partial ray.

8 Shared Resources and Ordering
===============================

The table below gives every place where two requests can meet on one address or
resource, with the outcome at the ports.

========================  =========================================  ==============================================
Resource                  Requests that meet                         Outcome
========================  =========================================  ==============================================
gate bank G0 to G7        read of gate g, write of gate g-D          no collision, every read sees the update of
                          (D is BANK_DISTANCE, 1)                    the previous pulse
ray SRAMs R0 and R1       range stage writes, KDP reads and          never the same slot at once
                          write-backs
output merge              moment words and KDP words                 moment words first, rays never interleaved
descriptor                new descriptor packet, ray in flight       the ray keeps the descriptor of its data packet
KDP ray slot              first gates of pass j+1, last              pass j+1 reads the written-back words
                          write-backs of pass j
input FIFO                transfer on ``s_*``, either reset          no word accepted in reset, unread words lost
output FIFO               transfer on ``m_*``, ``rst_core_n``        no word offered in reset
two resets                assertion and release of both              order is free
========================  =========================================  ==============================================

The rows are explained below.

Gate bank
   Port 0 of each bank SRAM alternates a read slot and a write slot, so the read
   of gate g and the write of gate g-D never fall in the same cycle. A pulse
   shorter than D+1 gates is followed by idle gate slots up to D+1 slots, so no
   gate is read before its update from the previous pulse is written. The
   padding is visible only as time. Port 1 is never used.

Ray SRAMs
   Rays take ray slots 0 (R0) and 1 (R1) alternately. A slot is busy from the
   start of its ray's last pulse to the ray's last KDP word. The range stage
   writes the slot of the ray in its last pulse, and the KDP estimator reads and
   writes the slot of the ray it tracks, starting after the range stage has
   written that ray's last gate. The range stage can therefore write one slot
   while the KDP estimator still works in the other, and the two never address
   the same SRAM. The sequencer starts a last pulse only when the ray's slot is
   free. While it waits, the input stalls and nothing is lost.

Output merge
   The moment word of the current gate takes the output FIFO first, and the KDP
   estimator waits. The last pulse of ray k+1 starts only after the last KDP
   word of ray k has entered the output FIFO, so the KDP words of ray k always
   precede the moment words of ray k+1. The KDP words of a ray follow its moment
   words, because its tracking starts after its last gate is written.

Descriptor during a ray
   At the start of a dwell's last pulse the whole descriptor is copied, with the
   ray number, into the ray descriptor of the ray's slot, and the prescale
   travels with each sample. A descriptor packet that follows the data packet,
   valid or rejected, therefore changes nothing in the ray still in flight and
   applies from the next data packet on (specification, section 4.4).

KDP pass turnaround
   Each pass starts at the gate where the previous pass ended and only after
   every write-back of that pass has completed. The next pass therefore reads
   the replaced values of the end gates, and the result equals strictly
   sequential passes (specification, section 6.5).

Resets
   ``s_ready`` is low before the logic behind it is in reset, and ``m_valid`` is
   low while the clk_core domain is in reset, so no transfer moves into or out
   of logic in reset. The two resets can be asserted and released in any order
   and overlap freely. The outcome is that of the union of the two columns of
   section 7.
