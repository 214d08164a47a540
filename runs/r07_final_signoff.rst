.. =============================================================================
.. r07_final_signoff.rst : whole sign-off with the bursts run and the table check
.. =============================================================================

===========================================================
Run r07: Whole Sign-Off with the Bursts Run and Table Check
===========================================================

1 Purpose
=========

Commit ``2d7fa34`` adds the bench's bursts run and has sign-off compare the
committed constant tables with their generator's output. The design,
constraints and flow are those of run r06, and ``make`` found every stage up
to date, so the layout is run r06's. The whole sign-off was run again with
``signoff run signoff/dpm.toml -j 12 --record`` to judge the new bench and
configuration on it.

2 Result
========

SIGNOFF OPEN after 2,883 s: 28 checks passed, and mutants and goals failed
and stand in ``signoff/pending``; frozen, levels, faults and record had
nothing to judge. The new or changed items are given in the table below.
Every figure written to ``runs/signoff.csv`` equals run r06's, so the file
did not change.

==========  ===================================================================
Check       Result
==========  ===================================================================
rebuilt     4 of 4: each rtl/dpm_tables_*.sv equals the copy in build/tables
bench       15 of 15 items, eleven runs with BENCH PASS
gatesim     22 of 22: the eleven runs on the synthesized and the final netlist
coverage    97.6% of lines, 96.4% of branches
mutants     25 of 30 (bar 26); control-logic draw 20 of 20
goals       bench_dwell_cycles 16,396 (at most 8,300)
==========  ===================================================================

The bursts run stalls the lag array in a pulse that is not the last while a
history write is pending. Survivor 31 repeats that write during the stall;
a scratch copy of the bench that counted SRAM accesses (not committed: the
bench may not reach inside the design) saw the extra writes and no wrong port
word. The five survivors are those of run r06.
