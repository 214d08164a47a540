.. =============================================================================
.. r02_trial_4_lanes.rst : lane count trial
.. =============================================================================

===============================
Run r02: Lane Count Trial
===============================

1 Purpose
=========

The specification lets the lag array have 4 or 8 lanes and asks for the count
that brings the placed cells nearest 40,000. The same RTL was synthesized and
placed with LANES = 4 in a copy of the sources, with the flow unchanged.

2 Result
========

The counts at both lane values are given in the table below. Placed cells
leave out taps and macros.

======  ================  ============  ===================  =================
LANES   Synthesized       Placed        Slot (cycles)        Dwell (cycles)
======  ================  ============  ===================  =================
8       45,529            48,107        2                    8,206
4       42,418            45,026        4                    16,396
======  ================  ============  ===================  =================

The dwell figures are the workload run's ``FIGURE dwell_cycles`` on the RTL.
Placement timing at 4 lanes met at ss with the lane multipliers as the
tightest clk_core paths.

3 Decision
==========

LANES is 4, since 45,026 lies nearer 40,000. A 512-gate, 8-pulse dwell then
takes 16,396 cycles, within the specification's 4-lane rate of 16,500. The
locked throughput goal of 8,300 cycles is the 8-lane figure, so it stays open
with this reason until the limit is set for 4 lanes.

With four cycles a sample the range stage's nine FIR multipliers are idle half
the time, so the FIR is folded to five multipliers used four times a gate.
