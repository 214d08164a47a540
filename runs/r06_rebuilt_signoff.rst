.. =============================================================================
.. r06_rebuilt_signoff.rst : whole rebuild and sign-off on a new machine
.. =============================================================================

================================================
Run r06: Whole Rebuild and Sign-Off, New Machine
================================================

1 Purpose
=========

The design, constraints and flow of commit ``0dad512`` (the same as run r05's
commit ``5176308`` in everything that builds the layout) were rebuilt from an
empty build folder on a new machine, with ``make gds``, and the whole sign-off
was run on the result with ``--record``. The run shows whether the committed
files give the same layout and the same figures.

2 Stages
========

The figures of every stage are given in the table below, from the flow's own
reports in ``build/pnr/logs``. Setup is the worst slack at ss_100C_1v60 and
hold at ff_n40C_1v95, with the flow's own extraction. Cells are placed cells
without taps, fill and macros; area is their cell area. Placement figures are
before the clock tree, with ideal clocks. DRC is the router's marker count.

=================  ======  ==========  ========  =========  ==========  ===  =======  =======
Stage              Time    Setup (ns)  TNS (ns)  Hold (ns)  Overflow    DRC  Cells    Area
=================  ======  ==========  ========  =========  ==========  ===  =======  =======
Synthesis          15 s    .           .         .          .           .    38,971   .
Placement          13 s    +1.189      0.000     +0.164     .           .    41,384   464,652
Clock tree         16 s    +0.967      0.000     +0.150     .           .    43,907   486,846
Global route       .       +0.189      0.000     +0.150     2           .    44,255   489,658
Detailed route     26 s    -0.169      -0.292    +0.110     .           0    44,396   490,065
ECO                197 s   +0.050      0.000     +0.138     .           0    44,550   490,947
Finish             34 s    +0.043      0.000     +0.138     .           0    44,550   490,947
=================  ======  ==========  ========  =========  ==========  ===  =======  =======

Global route reported an overflow of 4 before its repair and 2 after, and
detailed routing ended with no marker. After detailed routing, 78 slew and 20
capacitance misses and 6 antenna nets were left; the ECO stage repaired them
(224 nets rerouted, 12 diodes) and left none. The synthesis time is that of
the CI run of commit ``0d74890`` on the same machine; synthesis reported
38,981 instances, and sign-off counts 38,971 cells in the same netlist.

The project's own layout checks (``make check-layout``) passed on the final
database: clock skew 0.793 ns at ss on clk_core with insertion from 3.486 to
4.279 ns, 0.271 ns on clk_in; the least SRAM capture margin 0.796 ns over the
three corners; hold buffers 1.63% of cell area; no net or pin above met4;
48.4% utilization. The scan_en tree has 512 buffers, depth 12 and a largest
fanout of 45.

3 Sign-off
==========

``signoff run signoff/dpm.toml -j 12 --record`` (signoff 1.6d) ended SIGNOFF
OPEN after 2,850 s: 27 checks passed, mutants and goals failed and stand in
``signoff/pending``, and frozen, rebuilt, levels, faults and record had
nothing to judge. Every figure written to ``runs/signoff.csv`` equals run
r05's. The main figures are given in the table below.

=======================  ==========================================================
Figure                   Value
=======================  ==========================================================
Setup, func              +0.347 ns at ss_100C_1v60 (u_range/phase[0] to the FIR MAC)
Hold, both modes         +0.111 ns at ff_n40C_1v95
Setup, shift             +5.253 ns at ss_100C_1v60
Clock slew               130 ps at tt_025C_1v80 (limit 150 ps)
Port skew                0.186 ns on clk_core, 0.048 ns on clk_in (limit 0.5 ns)
IR drop                  0.42% on VDD, 0.43% on VSS (7.81 mV)
Power                    124.4 mW on test=workload at tt_025C_1v80
Coverage                 97.6% of lines, 96.4% of branches
Gate-level runs          all ten on the synthesized and on the final netlist
DRC, LVS                 passed; the SRAMs are black boxes, density not checked
=======================  ==========================================================

The two failing checks printed the lines below.

::

    OPEN  mutants      1 of 2 items passed, 523 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
            proved equivalent, 3 set aside)
            note: survivor 13 (all): rtl/dpm_range.sv:197: u_range.phase[0]
            inverted as the condition of 'emit_b <= emit_a;'
            note: survivor 16 (all): rtl/dpm_lag_lanes.sv:83:
            u_lag.u_lanes.multiplier_load stuck at 1
            note: survivor 26 (all): rtl/dpm_lag_array.sv:119:
            u_lag.middle_context[8] stuck at 0 in '~middle_context.first'
            note: survivor 30 (all): rtl/dpm_sequencer.sv:126:
            '(parse_state == DATA) & slot_open' inverted, in u_seq.pad_go
            note: survivor 31 (all): rtl/dpm_lag_array.sv:174:
            u_lag.u_lanes.adv stuck at 1 in 'history_write & adv'
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_dwell_cycles: 16396 (at most 8300)

The control-logic draw of the mutants check passed (20 of 20 caught).

4 Reading
=========

The rebuild repeated run r05 exactly: the same cell counts, cell area, wire
length, slack, power and drop. The five surviving mutants were read against
the RTL: each changes an internal register or an SRAM's pins only in cycles
whose result no output uses at 4 lanes (the reasons are in
``signoff/pending``). Sign-off's proof of each gave no answer within its time
limit, and a run with ``patience = 10`` in a scratch copy of the
configuration gave the same five survivors, so the limit does not follow that
setting. The mutant bar therefore stays open, as does the locked 8-lane
throughput goal.
