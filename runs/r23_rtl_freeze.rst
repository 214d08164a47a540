.. =============================================================================
.. r23_rtl_freeze.rst : RTL freeze of release 3.0
.. =============================================================================

=====================================
Run r23: RTL Freeze of Release 3.0
=====================================

Run r23 declares the RTL of release 3.0 frozen at commit ``87805c2``, with
the flow of ``3ac7cab``. Placed timing of ``dpm_89mhz`` at ss meets 11.2 ns
with no negative slack (plan, section 12.2), so every later RTL change needs
a reason from a report, a review or a failing test. ``make BLOCK=dpm_89mhz
all``, ``make all`` and ``make BLOCK=dpm8 all`` built the three blocks from
this RTL, and the unit table of ``scripts/unit_paths.tcl`` was read on the
fast grade's placed and final databases.

1 RTL changes
=============

Two changes entered the RTL after run r22, each kept for its placed gain.
The table below gives the placed worst slack at ss with ideal clocks for the
rows each change aims at, at 11.2 ns.

=============================================  ============  ==============  ================
Row                                            r22 RTL       output change   tracker change
=============================================  ============  ==============  ================
output ports (m_data, m_valid, m_last)         +1.470 ns     +3.680 ns       +3.865 ns
tracker loop                                   +1.188 ns     +0.933 ns       +1.342 ns
tracker, 4 lanes at 12.8 ns                    .             +1.402 ns       +1.505 ns
tracker, 8 lanes at 12.8 ns                    .             +1.205 ns       +1.404 ns
=============================================  ============  ==============  ================

The output unit (``6ee5539``) now drives m_data, m_last and m_valid from a
head register (``u_out/m_data_q``, ``m_last_q``, ``m_valid_q``) behind its
own clock gate, fed from the oldest of seven entries or from the merge when
none is stored. The unit still holds eight words, and adv, kdp_ready and
st_busy are computed as before. A trace of the stream and status ports
compared equal, cycle for cycle, with the previous RTL in all twelve bench
runs at both lane counts, so no cycle is added to the sample schedule or to
the output stream. Placement moves the 130 registers, with any buffer or
inverter pair that timing-driven placement has put on a pin's net, to the
east edge beside their pins (``PLACE output registers moved to the east
edge: 130``).

The tracker (``87805c2``) forms stage 1's innovation in one adder from the
measurement, the complemented phase and the signed step, so the outlier
compare no longer waits on two carry chains; stage 1 registers that only
stage 2 reads load every cycle without an enable; phase and slope take their
clock through their own gate in stage 2 cycles, which takes the enable out of
their input multiplexers. Stage 2 keeps its text, which the KDP scene's
patch of release 1.3's slope update matches line by line, so its products
were not moved into stage 1. The same port trace compared equal at both lane
counts, so the pace of one gate every two cycles is unchanged. Any RTL change
moved untouched units by 0.15 to 0.3 ns at placement, so the tracker's gain
over run r22's RTL is +0.154 ns placed.

With each change the bench passed its twelve runs at both lane counts with
16,396 and 8,206 dwell cycles, ``make kdp-sweep`` passed 600 of 600 at each
lane count, and ``make kdp-scene``, ``make xprop``, ``make assert-case`` and
``make xprop-case`` gave their expected verdicts.

2 Placed timing at freeze
=========================

Synthesis gave 41,030 cells with 8,809 registers, and placement 44,438
cells without taps and macros. The placed slack at ss by unit is given
below.

==========  =========  ====  ======  ======  =========  ==============================================
Unit        Endpoints  <0    <0.4    <1.6    Worst      Worst path
==========  =========  ====  ======  ======  =========  ==============================================
lanes       256        0     0       71      +1.183     multiplicand[2][1] to products[60]
lag         196        0     0       0       +1.796     late_context[8] to result_sum[8]
moments     681        0     0       123     +1.000     log_noise_3[0] to db_snr_5[9]
range       186        0     0       109     +1.048     phase[1] to u_mac.product[169]
tracker     53         0     0       7       +1.342     stage1_phase_gain[1] to phase[23]
kdp         23         0     0       0       +1.790     passes_left[0] to address[8]
sequencer   762        0     0       11      +1.052     u_fifo word[19] to parse_state[1] (5.6 ns bound)
output      1          0     0       0       +2.959     adv_q to m_valid_q
ports       0          .     .       .       .          none within 3 ns
==========  =========  ====  ======  ======  =========  ==============================================

3 Final layouts
===============

The fast grade's final layout gave setup +0.177 ns at ss and hold +0.124 ns
at ff by the flow's extraction, 47,759 placed cells and 0 antenna
violations. Its worst paths after routing, with the skew between their
registers at the late arrivals, are given below.

==========  =======  ========  =================================================
Unit        Worst    Skew      Worst path
==========  =======  ========  =================================================
tracker     +0.177   +0.041    u_kdp/slot to stage1_phase_gain[1]
range       +0.257   -0.111    taps[27] to u_mac.product[66]
lanes       +0.531   +0.054    multiplier[2][0] to products[60]
moments     +0.648   +0.001    g_stage[2].second[39] to g_stage[3].second[73]
output      +0.724   -0.177    count[2] to m_data_q[65]
ports       +2.541   .         error_q to st_error
==========  =======  ========  =================================================

The output ports, the worst endpoints of run r22's final layout (+0.393 ns),
now hold +2.541 ns. The tracker's worst path after routing runs from the
slot register through the gain selection into the stage 1 gain registers,
which load every cycle since the change; run r22's layout held +0.491 ns
there, so the change's placed gain did not survive routing on this path.
No lane multiplier path loses more than 0.054 ns to skew.
