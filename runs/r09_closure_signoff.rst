.. =============================================================================
.. r09_closure_signoff.rst : closure and release sign-off from a clean checkout
.. =============================================================================

===========================================================
Run r09: Closure and Release Sign-Off from a Clean Checkout
===========================================================

1 Purpose
=========

Commit ``0d3bae5`` carries the bounded clock-tree clusters, the fixed
antenna ECO, the hand-off views and the Makefile's ``HOME`` for a user who
has none (run r08). ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
ran from a fresh clone of that commit, beside the lock folder, with an empty
build folder and ``HOME`` unset. The release run ``signoff run
signoff/dpm.toml --release -j 6 --out build/signoff_release`` ran on the same
build once the layout was built, with ``HOME`` set to an empty folder, and
``make handoff`` followed.

2 Stages
========

The figures of every stage are given in the table below, from the flow's
own reports. Setup is the worst slack at ss_100C_1v60 and hold at
ff_n40C_1v95, with the flow's own extraction. Cells are placed cells without
taps, fill and macros, and area is their cell area. The placement was
identical to run r06's, and the final DEF to run r08's.

=================  ======  ==========  ========  =========  ==========  ===  =======  =======
Stage              Time    Setup (ns)  TNS (ns)  Hold (ns)  Overflow    DRC  Cells    Area
=================  ======  ==========  ========  =========  ==========  ===  =======  =======
Synthesis          .       .           .         .          .           .    38,971   .
Placement          18 s    +1.189      0.000     +0.164     .           .    41,384   464,652
Clock tree         19 s    +1.502      0.000     +0.150     .           .    43,865   489,032
Global route       .       +0.503      0.000     +0.128     4           .    44,110   491,236
Detailed route     27 s    +0.575      0.000     +0.091     .           0    44,239   491,603
ECO                253 s   +0.574      0.000     +0.123     .           0    44,376   492,291
Finish             25 s    +0.570      0.000     +0.123     .           0    44,376   492,291
=================  ======  ==========  ========  =========  ==========  ===  =======  =======

Global routing overflowed on 8 gcell edges before its repair and 4 after,
all inside the moment unit, and detailed routing ended with no marker. The
ECO found 67 slew and capacitance misses after detailed routing and
repaired them (121 nets rerouted), added 12 antenna diodes on 6 nets, and
joined tied SRAM pins to neighbouring tie nets in five edits (G0's
``addr1[0]`` twice, which carried ``addr1[1]`` along the second time). It
left no antenna violation and no macro input without a net. Every own check passed with its
bad case failing as it must: bench and its bad case, the cell audit of every
netlist, equivalence of the synthesized and the final netlist, the floorplan
and layout checks, the scan shift through every chain of every stage, and the
four-state reset runs.

3 Sign-off
==========

The build took 6 minutes and the own checks 2, and the whole sign-off then
ran for 49 minutes, 57 minutes for ``make signoff`` in all. It gave SIGNOFF OPEN, with
29 checks passed and only the mutants row of ``signoff/pending`` open, as
its last lines show:

.. code-block:: text

    PASS  lvs          10 of 10 items passed, 1630 s
    PASS  drc          3 of 3 items passed, 2968 s
            note: density was not checked
    OPEN  mutants      1 of 2 items passed, 1236 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_dwell_cycles=16396 synth_cells=38971 die_area_um2=7.0849e+06
      core_area_um2=7.0296e+06 cell_area_um2=4.9229e+05 wire_length_um=2.5459e+06
      power_mw=124.26 period_ns=12.8 setup_slack_ns=0.78826 hold_slack_ns=0.11427
      timed_endpoints=48844 exceptions=16 excepted_endpoints=20057 max_delays_ns=19.2
    SIGNOFF OPEN dpm (not signed off): 29 passed; open: mutants;
      not applicable: frozen, levels, faults, record

The main figures are given in the table below. ``runs/signoff.csv`` holds the
recorded figures of this run.

=================  ======================================================================
Check              Result
=================  ======================================================================
slack              setup +0.788 ns at ss (u_lag/u_lanes.products[65] to
                   u_lag/u_terms.term_ph[24]); hold +0.114 ns at ff in both modes;
                   shift setup +5.156 ns; clk_in input ports +3.294 ns at ss
goals              bench_dwell_cycles 16,396 (at most 16,500); die area 7,084,936 um2
                   (at most 7,085,000)
ir                 0.42% (7.56 mV) on VDD and 0.43% (7.81 mV) on VSS, estimates
power              124.26 mW on the workload run, 103.4 mW of it in the SRAMs, an
                   estimate
lvs, drc           passed; SRAMs as black boxes, density not checked
gatesim            22 of 22, the eleven bench runs on the synthesized and final netlist
coverage           97.6% of lines (871 of 892), 96.4% of branches (352 of 365)
mutants            25 of 30 (bar 26), control-logic draw 20 of 20
=================  ======================================================================

The goals now judge the dwell against the 4-lane 16,500 cycles and the die
area against the frozen outline, and both pass.

4 Release run
=============

The release run gave SIGNOFF FAIL after 53 minutes: 30 checks passed, the
record among them, and mutants failed, since the release bars allow nothing
open. It lists nothing else as open or failed:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 3187 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dpm (not signed off): 30 passed; failed: mutants;
      not applicable: frozen, levels, faults

5 Findings from runs r05 to r07
===============================

5.1 Clock tree
--------------

In run r06, clk_core's 0.793 ns of skew at ss ran from the earliest early
arrival (3.486 ns, clk1 of ray SRAM R0) to the latest late arrival (4.279
ns, clk0 of the same macro). About 0.4 ns of it was the 5% early and late
derates on a 4 ns insertion. Compared at their late arrivals alone, the
registers lay 3.893 to 4.220 ns apart (0.327 ns): the earliest were behind
the moment unit's log clock gates near the middle of the die, the latest
were KDP and output FIFO registers next to R0, about 1.1 mm east and 1.1 mm
north of the south clock pin. The SRAM clock pins lay 3.853 to 4.279 ns
apart. Clock gates were reached 1.04 to 3.41 ns in and are not sinks. The
tree ran 9 to 12 levels deep, with single-fanout levels that only balanced
depth.

The least SRAM capture margin (0.796 ns, G2 at ss) was set by G2's clk0
arriving 0.24 ns before its capture registers, on branches that split at the
root, and by the derate window, which the project's capture check applies
without pessimism removal. The builder's own skew bound could not help: its
log showed that its 200 ps limit was already taken by the margin it keeps
for routing (CTS-0911). Three trial trees at the clock-tree stage (4
threads, the same placement) were read against the stock one: leaf clusters
of at most 30 sinks within 200 um gave the lowest insertion (3.13 to 3.31 ns
at build, against 3.29 to 3.54), the least skew (177 against 247 ps), +0.5
ns of setup and fewer hold buffers; a longer buffer spacing gave a deeper
tree, and a diameter bound alone gave 405 ps of skew. The bounded clusters
were carried through routing and kept (``flow/4_cts.tcl``). The table below
compares the final layouts of runs r07 and r09.

=====================================  ============  ============
Figure                                 r07           r09
=====================================  ============  ============
tree depth (levels)                    9 to 12       8 to 11
clk_core insertion at ss (ns)          3.486-4.279   3.220-3.933
clk_core skew figure at ss (ns)        0.793         0.712
registers, late arrivals at ss (ns)    3.893-4.220   3.606-3.933
SRAM clock pins, late at ss (ns)       3.853-4.279   3.559-3.801
least SRAM capture margin (ns)         0.796         0.922
hold buffers (% of cell area)          1.63          1.24
setup at ss, sign-off (ns)             +0.347        +0.788
hold at ff, sign-off (ns)              +0.111        +0.114
cell area (um2)                        490,947       492,291
=====================================  ============  ============

5.2 Input stream placement
--------------------------

The input FIFO lies 1.4 to 1.7 mm east of the west pins, beside the
sequencer, so the 65 input wires cross the empty west part of the channel.
The write side has 8.8 ns for that wire, and the worst clk_in input path
had +3.29 ns at ss in this run, while the FIFO's read side works across the
crossing under a 6.4 ns bound. The 4 gcell edges left over capacity after
global routing's repair are all inside the moment unit. Neither calls for a
region guide, so none was added. The floorplan section of the specification
(Kiltimagh-DPM Moment Processor, section 8) now gives where each unit was
placed and why.

5.3 Record of run r05
---------------------

Run r05, which decided RTL freeze, now has its own record
(``r05_rtl_freeze.rst``).

5.4 Range-stage phase fanout
----------------------------

In run r07 the worst setup path ran from ``u_range/phase[0]`` into the FIR's
multiply-accumulate. The flop is not duplicated: its output drives 190 loads
through a tree of 17 inverters and buffers that the timing repair built. In
the layout of run r09, the worst path through it had +0.937 ns at ss, +6.668
ns at tt and +8.939 ns at ff in the flow's own timing, and it is not among
sign-off's worst paths, which now start in the lag array (+0.788 ns from ``u_lag/u_lanes.products[65]`` to ``u_lag/u_terms.term_ph[24]``). It
holds at every corner and was left alone.

6 Hand-off
==========

``make handoff`` in the same clone, with ``HOME`` unset, built every view,
and its check passed and failed on its bad case:

.. code-block:: text

    check_handoff: 26 passed, 0 failed
    commit   0d3bae5e04eec7607668c366a4ea50b7ec49de0c (with uncommitted changes)
    signoff  signoff 1.6d, build/signoff/dpm/report.json, SIGNOFF OPEN, not passed: mutants (open)
    check_handoff fails on its bad case as it must

The uncommitted change in the manifest's commit line is ``runs/signoff.csv``,
which the recording sign-off run had written. The hand-off SDC gave the
reference latencies that the integration notes list.

7 Not checked
=============

Metal density was not checked by the sign-off DRC, and the SRAMs' insides
were checked by neither DRC nor LVS. The sign-off's register comparison of
the final netlist with the RTL proved 26,576 of 27,147 compare points and
left 571 (361 in run r07) to 64 random runs of 20,000 cycles, which found no
difference. The power and every SRAM timing figure at ss and ff rest on the
typical-only SRAM view and are estimates.
