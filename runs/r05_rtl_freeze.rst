.. =============================================================================
.. r05_rtl_freeze.rst : the sign-off run that decided RTL freeze
.. =============================================================================

=====================================
Run r05: Sign-Off at RTL Freeze
=====================================

1 Purpose
=========

Commit ``5176308`` carried the fixes of run r04 on the folded-FIR netlist at
4 lanes: an antenna ECO stage guided by the open timer's antenna check, one
tie cell for each tied SRAM pin, the hold check kept on ``scan_in``, sink
slews aimed at 200 ps at ss, shift budgets for the stream ports, and the nets
between ports and their buffers left untouched. The outline had been fixed
at 3260.02 x 2173.28 um (1.500:1, 47.8% at the start) in commit ``7b55d3f``.
The run built the layout from that commit and ran the whole sign-off on it,
to decide whether the RTL and the outline could be frozen.

2 Result
========

The sign-off passed 27 checks and failed two, as the table below gives.
DRC, LVS, antenna, slack in both modes at three corners, clocks, IR drop
and the cell audit all passed.

==========  ===================================================================
Check       Result
==========  ===================================================================
slack       setup +0.347 ns at ss, hold +0.111 ns at ff, shift setup +5.25 ns
antenna     passed: the ECO left no violation
ir          0.43% (7.8 mV), an estimate with the typical-only SRAM view
power       124.4 mW on the workload run, 103.4 mW of it in the SRAMs
size        38,971 synthesized cells; 41,384 placed, 44,550 final
mutants     25 of 30 caught (bar 26); survivor 13 in the folded FIR is new
goals       bench_dwell_cycles 16,396 against the locked 8,300
==========  ===================================================================

3 Decision
==========

No check failed for a reason that the RTL or the outline had to change. The
mutant survivors change no port output at 4 lanes, and the locked throughput
goal was the 8-lane figure, while the specification's rate at 4 lanes
(16,500 cycles) was met. RTL freeze was therefore declared on this netlist
(4 lanes, FIR folded to five multipliers) with the outline above, in commit
``eda1ca9``. Both failures were listed in ``signoff/pending``, and the
figures went to ``runs/signoff.csv`` in commit ``91351f1``. Runs r06 and r07
later rebuilt and signed off the same layout and matched every figure.
