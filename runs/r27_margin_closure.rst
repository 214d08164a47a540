.. =============================================================================
.. r27_margin_closure.rst : closure of the faster grade's setup margin
.. =============================================================================

=========================================
Run r27: Release 3.1 Margin Closure
=========================================

Release 3.0's faster grade signed off with +0.072 ns of setup slack at ss.
Its worst path, from the KDP unit's ``slot`` register into the tracker's
stage 1 gain registers, was at +2.330 ns after placement and +1.437 ns on
the global routes, so no repair touched its drive-1 cells. Between the
global-route estimate and the routed extraction its nets gained 10% to 30%
of load and the path 1.15 ns of delay. The tree took 0.449 ns from it.

1 Stage margins
---------------

Release 3.0's stage databases of the faster grade (run r26) were timed as
each stage times itself, on the ten endpoints with the least slack in
sign-off's timing, with ``make worst-paths PATHS_STAGE=... PATHS_ENDPOINTS=...``.
The worst of the ten gave each stage's loss to sign-off (+0.072 ns) and its
margin, the goal of +0.40 ns plus that loss (plan, section 13.1).

==============  =================  =========  ========
Stage           Worst of the ten   Loss       Margin
==============  =================  =========  ========
placement       +1.213 ns          1.141 ns   1.54 ns
clock tree      +0.991 ns          0.919 ns   1.32 ns
routing         +0.907 ns          0.835 ns   1.23 ns
ECO             +0.136 ns          0.064 ns   0.46 ns
==============  =================  =========  ========

``make worst-paths`` read +0.068 ns on the worst endpoint from sign-off's
exported layout and parasitics, where sign-off's report gives +0.072 ns.
With these margins (commit ``513bdb2``) placement reached +1.400 ns of its
1.54 ns ("unable to repair all"), the tree stage +1.399 ns and the global
routes +1.240 ns, and the flow's extraction of the final layout gave
+0.597 ns, with 51,585 placed cells against 48,138.

2 Clock tree
------------

The new choice timed both builds within the stop. The faster grade kept the
build without timing regard for its better slack at ss:

.. code-block:: text

    TREE build timing insertion 3.674 ns (within the stop), register mean 3.305 ns, setup WNS at ss 0.340 ns
    TREE build none   insertion 3.635 ns (within the stop), register mean 3.254 ns, setup WNS at ss 0.383 ns
    TREE kept: none

The base grades kept the builds that release 3.0 kept (``dpm`` the timing
build, +0.824 against +0.617 ns; ``dpm8`` the other, the timing build being
at 4.128 ns over the stop), and their final DEFs came out byte for byte
equal to those of run r26.

The register mean at ss moved from 3.443 ns (run r24) to 3.685 ns (run r25)
with no change to the tree's scripts. Run r24's layout was rebuilt through
the tree stage at its commit ``9b9b9d1`` for this record. There the builder
made 9 levels, with 102 cells and 32.8 mm of wire in the first five, and the
build without timing regard was kept at a tree-stage register mean of
3.022 ns (3.129 ns with regard). At ``e374bab`` the placement carried the
output unit's read guard and the output registers in four columns, and the
builder made 12 levels, with 44 cells and 13.2 mm in the first five. Both
builds then read 3.265 and 3.296 ns, and the timing build was kept. The
three extra levels account for the 0.24 ns, which routing carried into
sign-off's figure.

A step that moved the worst paths' launch registers onto earlier nets of
their own clock was tried in the tree stage, in six trials from the same
placement and then in two closure sign-offs:

=======  ================================================  ==============  ==================  ========
Trial    Step                                              Setup, flow     Tree share, worst   Cells
                                                           extraction      ten paths
=======  ================================================  ==============  ==================  ========
none     no step                                           +0.597 ns       0.57 to 0.67 ns     51,585
40       40 paths, capture's branch or a buffer of its     +0.527 ns       0.31 to 0.37 ns     51,189
         own one level up
400      400 paths, no insertion control                   stopped         insertion 3.948 ns  .
0.02     400 paths, nets slowed by 0.02 ns at most         +0.636 ns       0.14 to 0.42 ns     50,316
0.05     the same at 0.05 ns                               +0.791 ns       0.27 to 1.30 ns     53,817
buffer   0.05 ns and a buffer of the bus's own             +0.462 ns       0.25 to 1.35 ns     53,293
=======  ================================================  ==============  ==================  ========

The trial of 400 paths stopped at the tree stage's 3.87 ns stop. The step
at 0.02 ns (commit ``c4b033b``) went to a closure sign-off: setup
+1.065 ns, hold +0.057 ns and 102.7 mW, but clocks failed with 79 clock pins
over 150 ps at tt (worst 328.6 ps, ``u_range/taps[219]``) and electrical
with a scan net at 200.8 fF against 198.7 fF and 1.514 ns against 1.5 ns,
where the flow had read it 2% under its limits. The ECO stage now repairs a
block whose worst pin lies within 10% of a limit (commit ``125159f``). With
the moved nets' loads also held to the tree's 0.20 ns sink slew at ss, the
second closure sign-off failed clocks alone, with 19 pins over 150 ps (worst
172.8 ps) at +0.708 ns, +0.109 ns and 102.6 mW. Every failing pin hung on a
net of the tree's higher levels. Held to 0.15 ns at ss, the step still left a
pin at 0.263 ns at ss after routing, and held to the last level it moved
nothing. The step left the flow (commit ``de67b33``).

3 Sign-off
----------

The layout of commit ``de67b33`` was signed off with ``--record`` (``-j 5``):

.. code-block:: text

    figures: ... power_mw=102.77 period_ns=11.2 setup_slack_ns=0.68234 hold_slack_ns=0.10909 ...
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS dpm_89mhz: 30 passed; not applicable: frozen, levels, faults, record

The figures against release 3.0 are given below.

=================================  ====================  ====================
Figure                             Release 3.0 (r26)     Release 3.1 (r27)
=================================  ====================  ====================
setup slack, worst at ss           +0.0721 ns            +0.6823 ns
hold slack, worst at ff            +0.1285 ns            +0.1091 ns
power, workload run                103.00 mW             102.77 mW
clk_core mean arrival at ss        3.685 ns              3.754 ns
placed cells                       48,138                51,585
cell area                          519,815 um2           529,630 um2
hold buffers, share of cell area   1.46%                 1.35%
global route overflow              0 edges               1 edge, one track
=================================  ====================  ====================

The worst ten setup paths at ss, one for each endpoint, are given below with
what the tree takes from each: the late launch arrival less the early capture
arrival less the reconvergence credit, read by ``make worst-paths`` from
sign-off's exported layout and slow-corner parasitics. Before is release
3.0's run r26, after is this run.

.. code-block:: text

    before (r26)
    rank  slack    launch   capture  credit   tree    start -> end
       1  0.0678   4.0182   3.5175   0.0520   0.4487  u_kdp/slot -> u_tracker.stage1_phase_gain[3]
       2  0.2472   4.0182   3.5194   0.0520   0.4468  u_kdp/slot -> u_tracker.stage1_slope_gain[2]
       3  0.3533   4.0182   3.5186   0.0520   0.4476  u_kdp/slot -> u_tracker.stage1_slope_gain[5]
       4  0.4079   3.9856   3.4799   0.0520   0.4537  u_range/phase[3] -> u_mac.product[67]
       5  0.4189   3.9856   3.4795   0.0520   0.4541  u_range/phase[3] -> u_mac.product[64]
       6  0.4619   3.9856   3.4800   0.0520   0.4536  u_range/phase[3] -> u_mac.product[60]
       7  0.4855   3.9856   3.4796   0.0520   0.4540  u_range/phase[3] -> u_mac.product[63]
       8  0.4859   4.0014   3.3983   0.1489   0.4542  u_out/adv_q -> u_out/m_data_q[66]
       9  0.4968   3.8283   3.5162   0.0520   0.2601  u_range/taps[29] -> u_mac.product[61]
      10  0.5101   3.9856   3.4800   0.0520   0.4536  u_range/phase[3] -> u_mac.product[57]

    after (r27)
       1  0.6798   3.9718   3.6573   0.2173   0.0972  u_kdp/slot -> u_tracker.stage1_phase_gain[0]
       2  0.7338   3.9718   3.6208   0.2173   0.1337  u_kdp/slot -> u_tracker.stage1_phase_gain[3]
       3  0.7707   4.2328   3.4852   0.0615   0.6861  u_range/phase[0] -> u_mac.product[95]
       4  0.8196   4.2328   3.4854   0.0615   0.6859  u_range/phase[0] -> u_mac.product[94]
       5  0.8425   3.9718   3.6571   0.2173   0.0974  u_kdp/slot -> u_tracker.stage1_phase_gain[4]
       6  0.8611   3.9527   2.4396   0.2173   1.2958  u_out/adv_q -> u_out/g_entry[1].u_gate (GATE)
       7  0.8732   3.9718   3.6575   0.2173   0.0970  u_kdp/slot -> u_tracker.stage1_slope_gain[4]
       8  0.8746   3.9527   2.4323   0.1640   1.3564  u_out/adv_q -> u_out/g_entry[2].u_gate (GATE)
       9  0.9011   4.2328   3.4855   0.0615   0.6858  u_range/phase[0] -> u_mac.product[97]
      10  0.9063   4.2328   3.4852   0.0615   0.6861  u_range/phase[0] -> u_mac.product[90]

Lines of sign-off's setup report at ss on the worst clk_core path, before
and after:

.. code-block:: text

    r26  Endpoint: u_kdp/u_tracker.stage1_phase_gain[3]$_DFF_P_
          0.1654    0.0006    4.0170 ^ u_kdp/slot$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)
          0.5141    1.9913   13.6855 v u_kdp/_4703_/X (sky130_fd_sc_hd__or4_1)
                    0.0520   14.3684   clock reconvergence pessimism
                              0.0721   slack (MET)
    r27  Endpoint: u_kdp/u_tracker.stage1_phase_gain[0]$_DFF_P_
          0.1735    0.0024    3.9721 ^ u_kdp/slot$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)
          0.2491    0.4912   13.7557 ^ u_kdp/u_cg_track.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_2)
          0.4975    1.7615   13.3915 v u_kdp/_4640_/X (sky130_fd_sc_hd__or4_1)
                    0.2173   14.6747   clock reconvergence pessimism
                              0.6823   slack (MET)

Of the 0.61 ns gained on this endpoint, 0.35 ns came from the tree (the
launch register and the tracker's gate now share the branch down to the
gate's input, and the credit rose from 0.052 to 0.217 ns) and 0.25 ns from
the data path (9.67 to 9.42 ns). The path still ends in an or4_1 of 1.76 ns,
since no stage saw it below its margin.

The tracker's paths now share the tree down to the gate's branch (credit
0.217 ns) and lose 0.10 to 0.13 ns to it. The range FIR's ``phase`` bus is
clocked at 4.23 ns, among the latest sinks, and its products about 0.6 ns
earlier, so those paths lose 0.69 ns. The output unit's clock-gate enable
paths are captured at the gate's own clock pin, 1.3 ns ahead of the
registers behind it, and they entered the worst ten as the rest gained. The
0.20 ns bound is missed and listed as pending. Setup meets the +0.40 ns goal
with 0.28 ns to spare.

4 The 8-lane ECO block of release 2.1
--------------------------------------

``make release21 RELEASE21_GOALS=signoff-dpm8-meco`` ran alone, in an empty
folder beside the specification's lock, with ``-j 5`` and no ``HOME``
(a first attempt under ``build/`` was stopped, since there the lock item has
nothing to compare). Every item other than the lock passed, mutants and the
record check included, and the lock failed on release 3.0's three files
alone:

.. code-block:: text

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 3 of 10 locked files are missing or changed: model/dpm_model.sv, signoff/dpm_89mhz.limits.toml, tb/dpm_tb.sv
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dpm8_meco (not signed off): 31 passed; failed: lock; not applicable: levels, faults

5 Not run
---------

The base grades were not signed off again: their flow is unchanged in
effect, and their final DEFs were shown equal to release 3.0's. No RTL
changed, so equivalence, the bench and the KDP sweep ran only as sign-off
and the own checks run them.
