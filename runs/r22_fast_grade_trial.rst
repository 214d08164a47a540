.. =============================================================================
.. r22_fast_grade_trial.rst : trial of the faster speed grade at 11.2 ns
.. =============================================================================

=====================================
Run r22: Faster Grade Trial
=====================================

Run r22 is the first run of ``dpm_89mhz``, the 4-lane block with clk_core at
11.2 ns, on the RTL of commit ``a1e5b88`` (release 2.1's function, no timing
change) with the flow and constraints of ``3d02d2a``. ``make BLOCK=dpm_89mhz
place`` ran synthesis at 11.2 ns and the floorplan and placement stages with
scan flops, clock gates, 5% OCV and 0.4 ns of setup uncertainty in, and
``make BLOCK=dpm_89mhz all`` then took the layout to GDS. The unit table of
``make unit-paths`` (``ba154ea``) was read on the placed and the final
database, and ``signoff run signoff/dpm_89mhz.toml -j 8`` judged the layout
without ``--record``.

1 Synthesis and placement
=========================

Synthesis at 11.2 ns gave 41,323 cells with 8,809 registers (release 2.0's
4-lane synthesis at 12.8 ns: 38,922), with its own layout estimate met by
0.01 ns. Placement left 44,534 cells without taps and macros (release 2.0:
42,186) and a worst setup slack at ss of +0.919 ns with ideal clocks; hold
at ff was +0.164 ns.

The table below gives the placed setup slack at ss by unit, counting the
endpoints within 3 ns of slack and those under 0, 0.4 and 1.6 ns.

==========  =========  ====  ======  ======  =========  ==============================================
Unit        Endpoints  <0    <0.4    <1.6    Worst      Worst path
==========  =========  ====  ======  ======  =========  ==============================================
lanes       258        0     0       141     +0.944     multiplicand[2][2] to products[60]
lag         202        0     0       0       +2.056     late_context[8] to result_sum[110]
moments     684        0     0       171     +0.919     log_h_3[0] to level_p_5[14]
range       188        0     0       114     +0.995     phase[1] to u_mac.product[101]
tracker     62         0     0       19      +1.188     stage1_forward to slope[23]
kdp         5          0     0       3       +1.337     u_tracker.slope[9] to sram_write[1]
sequencer   771        0     0       14      +1.065     u_fifo word[7] to parse_state[2] (5.6 ns bound)
output      1          0     0       0       +2.986     m_ready to adv_q
ports       129        0     0       23      +1.470     u_out/read_ptr[0] to m_data[104]
==========  =========  ====  ======  ======  =========  ==============================================

No unit has a negative placed slack, so no datapath misses 11.2 ns at
placement and none needs a register stage on this evidence. Synthesis at
the shorter period builds faster arithmetic (2,401 more cells) where the
plan's estimate of section 12.2 had kept release 2.0's netlist. The worst
crossing path shows the 5.6 ns bound applied:

.. code-block:: text

    Startpoint: u_fifo/g_entry[9].word[7]$_DFF_P_ (clocked by clk_in)
    Endpoint: u_seq/parse_state[2]$_SDFFE_PP0P_ (clocked by clk_core)
               4.07   data arrival time
       5.60    5.60   max_delay
      -0.46    5.14   library setup time
               1.06   slack (MET)

2 Final layout
==============

The flow reached GDS with setup +0.393 ns at ss and hold +0.134 ns at ff from
its own extraction, 47,886 placed cells, a clk_core register mean of 3.434 ns
at ss and 0 routing and antenna violations. Global routing left 5 gcell
edges over their adjusted capacity by one track each, all with free tracks.
The unit table on the final database (propagated clocks, extracted) is given
below with the clock skew between the worst path's launch and capture
registers at their late arrivals.

==========  =====  ====  ======  =======  ========  ==========================================
Unit        Ends   <0    <1.6    Worst    Skew      Worst path
==========  =====  ====  ======  =======  ========  ==========================================
lanes       293    0     187     +0.783   +0.003    multiplier[0][0] to products[123]
lag         223    0     141     +1.214   -0.105    late_context[8] to result_sum[28]
moments     800    0     401     +0.847   +0.038    u_cordic.x_1[4] to g_stage[2].second[85]
range       196    0     150     +0.569   -0.219    phase[1] to u_mac.product[67]
tracker     65     0     46      +0.491   -0.072    slot to stage1_phase_gain[0]
sequencer   1,176  0     177     +0.823   +1.223    u_fifo word[2] to parse_state[2] (crossing)
ports       130    0     129     +0.393   .         u_out/read_ptr[0] to m_data[27]
==========  =====  ====  ======  =======  ========  ==========================================

On release 2.0's routed 4-lane database at 12.8 ns, read with the same
script, the lanes' worst path held +0.373 ns with its capture register
clocked 0.084 ns before the launch register (sign-off's extraction there gave
the 0.42 ns of the design review's reading of release 2.1). Here the lanes'
worst path has its two registers within 3 ps of each other. The crossing's
skew is that of the two domains' trees and falls under the 5.6 ns bound,
which ignores clock latency.

3 Sign-off
==========

.. code-block:: text

    PASS  slack        36 of 36 items passed, 739 s
    FAIL  mutants      1 of 2 items passed, 822 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
    PASS  drc          3 of 3 items passed, 1865 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_dwell_cycles=16396 synth_cells=41313 ... power_mw=103.32 period_ns=11.2 setup_slack_ns=0.48565 hold_slack_ns=0.11377 ...
    SIGNOFF FAIL dpm_89mhz (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, levels, faults

Every item passed but two. The record item failed because this run wrote no
row (no ``--record``). The mutants draw from this RTL caught 25 of 30 with
the survivors of release 2.0's 4-lane draw at the same lines (13, 16, 26, 31
and 32). Sign-off gave setup +0.486 ns at ss, hold +0.114 ns at ff,
power 103.3 mW in the workload run, static drop 0.33% (VDD) and 0.34% (VSS)
with each SRAM at 6.9 mW, clock skew 0.671 ns over the registers and a mean
clk_core arrival of 3.483 ns at ss.
