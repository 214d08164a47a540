.. =============================================================================
.. r24_release_3_0_closure.rst : closure sign-off of release 3.0
.. =============================================================================

=====================================
Run r24: Release 3.0 Closure
=====================================

Run r24 is the closure run of release 3.0's three blocks, in the working
checkout, with layouts built from commit ``9b9b9d1`` (the RTL of run r23's
freeze and the flow with the smaller global-route reserve). ``make BLOCK=dpm_89mhz all``,
``make all`` and ``make BLOCK=dpm8 all`` built the layouts, and ``signoff run
signoff/dpm_89mhz.toml --record -j 7``, ``signoff run signoff/dpm.toml
--record -j 4`` and ``signoff run signoff/dpm8.toml --record -j 4`` ran side
by side and wrote the rows of ``runs/signoff.csv`` that the closure commit
holds. An earlier start of the same three sign-offs on layouts routed with
the former reserve was stopped, without rows, when the faster grade's route
was changed to leave no overflow.

1 Verdicts
==========

.. code-block:: text

    SIGNOFF PASS dpm_89mhz: 30 passed; not applicable: frozen, levels, faults, record
    FAIL  mutants      2 of 3 items passed, 1643 s
            fail pending/all: nothing fails under the pending row dpm:mutants:all: remove the row
    SIGNOFF FAIL dpm (not signed off): 29 passed; failed: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpm8: 30 passed; not applicable: frozen, levels, faults, record

The draws from release 3.0's RTL caught 27 of 30 at 4 lanes (both 4-lane
blocks, survivors 13, 16 and 26) and 28 of 30 at 8 lanes (survivors 14 and
26), so every block meets the bar of 26. The 4-lane block failed only
because the pending row of release 2.0's draw no longer had a miss under it;
the row was taken out after this run. Survivors 31 and 32 of every earlier
4-lane draw were not drawn this time (31 was set aside by rule), so the
lines behind them are no better tested than before.

2 Figures
=========

The sign-off figures of the three blocks are given below.

=================================  ==============  ==============  ==============
Figure                             dpm_89mhz       dpm             dpm8
=================================  ==============  ==============  ==============
clk_core period (ns)               11.2            12.8            12.8
setup slack, worst at ss (ns)      +0.45143        +0.79087        +0.63374
hold slack, worst at ff (ns)       +0.11241        +0.11349        +0.11957
power, workload run (mW)           102.79          89.269          104.56
static drop, worst rail            0.341%          0.296%          0.333%
clk_core mean arrival at ss (ns)   3.443           3.739           3.213
placed cells                       47,770          45,747          52,904
synthesized cells                  41,020          38,884          45,297
dwell cycles, 512 x 8              16,396          16,396          8,206
mutants caught                     27 of 30        27 of 30        28 of 30
=================================  ==============  ==============  ==============

Against release 2.0 (run r19), the base grades gained setup slack (+0.610 to
+0.791 ns at 4 lanes, +0.405 to +0.634 ns at 8) and kept hold within 4 ps of
+0.117 and +0.113 ns. The faster grade's global route had no overflow before
or after its repair, and the base grades' had 1 and 2 gcell edges one track
over the adjusted capacity, each with free tracks; every block routed with
0 violations.
