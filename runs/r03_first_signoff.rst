.. =============================================================================
.. r03_first_signoff.rst : first whole sign-off run, 4 lanes
.. =============================================================================

=========================================
Run r03: First Whole Sign-Off, 4 Lanes
=========================================

1 Purpose
=========

The design at commit ``f6c108a`` (4 lanes, FIR not yet folded) was taken
through the whole flow and the whole sign-off, to find every class of
violation.

2 Result
========

The flow reached GDS with 44,961 placed and 47,558 final cells, +0.299 ns of
setup at ss and +0.125 ns of hold at ff by its own report, no router DRC
marker and no antenna violation by the router's own check. The sign-off
passed 23 checks, DRC, LVS, IR drop and the gate-level simulation among them,
and failed the seven below.

===========  ===================================================================
Check        Failure
===========  ===================================================================
crossings    FIFO pointers, restart handshake and FIFO words not listed
antenna      6 met4 nets up to 4% over the side-area limit
slack        shift hold -0.88 ns at scan_out[7], driven from a clk_in flop
exceptions   the unused direction of the scan-hop bound matched no path
sdc          SRAM early check derate of 0.90 helped; stream ports in shift mode
goals        bench_dwell_cycles 16,396 against the locked 8,300
record       no runs/signoff.csv yet
===========  ===================================================================

3 Fixes
=======

The crossings were listed by scheme. The chain that changes domain now runs
from clk_in into clk_core, so every scan_out is driven by a clk_core flop, and
the scan-hop bound keeps only that direction. The SRAM check derate is 1.10
at both ends. The antenna repair was given a larger margin (run r04 showed
that this was not enough). The goal stays open at 4 lanes.
