.. =============================================================================
.. r19_release_2_0.rst : release 2.0 sign-off from clean checkouts
.. =============================================================================

=====================================
Run r19: Release 2.0
=====================================

Run r19 is the sign-off of release 2.0, commit ``1529143``. Two clones of it
stood beside the lock of the specification, each with an empty build folder,
and every command ran without ``HOME``. One clone ran ``make signoff``, then
``make handoff``, ``make handoff-twin-release12`` and ``make
power-sustained``; the other ran ``make signoff-dpm8``, ``make
handoff-dpm8`` and ``make power-sustained BLOCK=dpm8``. The two sign-offs
ran side by side without ``--record``, so the record check compared the rows
of closure run r18.

1 Verdicts
==========

.. code-block:: text

    PASS  routing      6 of 6 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1516 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=89.385 period_ns=12.8 setup_slack_ns=0.6095 hold_slack_ns=0.11745 ...
    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=105.13 period_ns=12.8 setup_slack_ns=0.40506 hold_slack_ns=0.11308 ...
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

The routing and DRC checks that failed in run r18 passed on both blocks with
the amended xor2_2 view. Every figure of the record lay within its bound of
run r18's rows; the 4-lane figures equal them, and the 8-lane setup slack
read +0.40506 ns against +0.40517 ns. The mutants draws equal run r18's: 25
of 30 at 4 lanes (survivors 13, 16, 26, 31, 32) and 27 of 30 at 8 (14, 26,
32). The RTL comparison left 363 of 27,170 and 576 of 28,331 compare points
to random cycles, as in run r18.

2 Worst paths
=============

The worst path of each block at ss and at ff, from sign-off's timing
reports, is given in the table below.

=======  =====  =========  =====================================================================
Block    Check  Slack      Path
=======  =====  =========  =====================================================================
dpm      setup  +0.610 ns  u_lag/u_lanes.multiplier[3][2] to u_lag/u_lanes.products[27]
dpm      hold   +0.117 ns  u_seq/g_tap[1].value[15] to u_seq/g_ray[1].value[227]
dpm8     setup  +0.405 ns  u_kdp/slot to u_kdp/u_tracker.stage1_slope_gain[5]
dpm8     hold   +0.113 ns  u_kdp/read_gate[9] to u_kdp/wait_gate[9]
=======  =====  =========  =====================================================================

The 4-lane setup path is a lane multiplier of six full-adder stages, whose
launch register is clocked 0.41 ns later than its capture register by the
new tree. The 8-lane one selects the slope gain from the stored word's bin:
an or4_2 drives 95 fF there in 2.5 ns into a scan flop with an enable, whose
setup is 1.12 ns, and its capture register sits behind the tracker's clock
gate. Both hold paths are register-to-register copies of the sequencer's and
the estimator's descriptor and gate registers, held by the flow's hold
margin.

3 Hand-offs and power
=====================

``make handoff`` passed 26 checks and ``make handoff-dpm8`` 30, and both
manifests name ``1529143`` (clean). ``make handoff-twin-release12`` rebuilt
release 1.2's 4-lane layout from ``1b51603`` and held the new LEF to it:

.. code-block:: text

    PASS   twin        outline 3260.02 by 2173.28 um, dpm.lef 3260.02 by 2173.28 um
    PASS   twin        223 pins here, 223 in dpm.lef, the same names
    PASS   twin        directions and uses of 223 common pins are the same
    PASS   twin        379 shapes of 223 common pins on the same layers at the same places

The sustained part of the workload run gave the figures below (``make
power-sustained``, SIGNOFF PARTIAL by design, power and ir alone).

=================================  ==============  ==============
Figure                             dpm             dpm8
=================================  ==============  ==============
window (ns)                        761.6 to        761.6 to
                                   840,019         420,691
power (mW)                         90.82           110.75
drop, VDD / VSS                    0.29% / 0.30%   0.34% / 0.35%
=================================  ==============  ==============

4 Also run at the release commit
================================

In the working tree at ``1529143``, ``make kdp-sweep BLOCK=dpm8`` passed
600 of 600 runs (300 seeds each of six-pass rain and rain_gaps at 8 lanes),
and ``make tracker-loop`` read +1.190 ns (4 lanes) and +1.029 ns (8 lanes)
into the tracker's slope register at ss. CI was not part of this run.
