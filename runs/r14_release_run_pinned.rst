.. =============================================================================
.. r14_release_run_pinned.rst : second release run of release 1.2
.. =============================================================================

==============================================================
Run r14: Release Run with the Released Pins (Record Renewed)
==============================================================

1 Purpose
=========

Commit ``e096768`` makes the 4-lane floorplan take the released pins from
``flow/pins_dpm.tcl``, as the 8-lane one does (run r13, section 3). Two
fresh clones of it, beside the lock folder, each with an empty build folder
and ``HOME`` unset, ran side by side, without ``--record``:

- ``make signoff SIGNOFF_JOBS=8``, then ``make handoff`` (``dpm``);
- ``make signoff-dpm8 SIGNOFF_JOBS=6``, then ``make handoff-dpm8``.

2 The 8-lane block
==================

The 8-lane layout did not change: its final DEF equalled run r12's apart
from its header lines. Its sign-off gave SIGNOFF PASS with 31 checks passed,
the record check among them (16 of 16 against run r12's rows), with every
figure of run r12:

.. code-block:: text

    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

3 The 4-lane block
==================

The floorplan placed the 221 signal pins from the list (``FLOORPLAN
released pins 221 from pins_dpm.tcl``), and the hand-off LEF equals release
1.1's pin for pin: ``scripts/check_handoff.py --twin-lef`` against the LEF of
release 1.1's 4-lane layout passed its four twin checks (the outline, the
223 pin names, their directions and uses, and the 379 shapes on the same
layers at the same places). ``make handoff`` passed its 26 checks; its
manifest names ``e096768`` (clean) and the report below.

The synthesized netlist was byte-identical to run r12's, and the new pins
gave a new placement and clock tree. Every own check passed, and sign-off
passed every check but two:

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 1512 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 20099, recorded as 20098 (within 0.02)
    SIGNOFF FAIL dpm (not signed off): 29 passed; failed: record; open: mutants;
      not applicable: frozen, levels, faults

The record check holds a count such as the excepted endpoints to its
recorded value exactly, and one more endpoint now lies under an exception
than in run r12's layout, whose pins the floorplan had placed itself. Every
other figure lay within its band. The rows of ``dpm`` were therefore written
again from this run's layout, with ``signoff run signoff/dpm.toml --only
placement,routing,power,slack,constrained,exceptions --record`` in the same
clone (section 5), and the release run was made again (run r15).

=====================================  ==========================  ==========================
Figure (dpm)                           run r12 (own pins)          run r14 (released pins)
=====================================  ==========================  ==========================
setup at ss                            +1.053 ns                   +0.836 ns, u_range/phase[1]
                                                                   to u_mac.product[63]
hold at ff, both modes                 +0.115 ns                   +0.096 ns, u_g3.rdata[20]
                                                                   to u_g3.rdata[18] (scan)
shift setup at ss                      +5.038 ns                   +5.024 ns
power, workload run                    88.60 mW                    88.39 mW
static drop, VDD / VSS                 0.29% / 0.29%               0.29% / 0.30%
rtl, random points                     360 of 27,167               556 of 27,167
placed cells (placement / final)       41,256 / 44,409             41,273 / 43,911
cell area                              497,284 um2                 500,035 um2
hold-buffer share                      1.47%                       1.02%
least read-capture margin              0.920 ns                    0.870 ns
clk_core insertion, ss                 3.461 to 4.209 ns           3.994 to 5.012 ns
clk_core insertion, ff                 1.266 to 1.528 ns           1.453 to 1.802 ns
clk_core latency of the hand-off SDC   .                           4.489 / 2.472 / 1.638 ns
(ss / tt / ff)                                                     (release 1.1: 3.573 /
                                                                   1.967 / 1.305)
excepted endpoints                     20,098                      20,099
=====================================  ==========================  ==========================

The clock tree of the pinned 4-lane layout is deeper than run r12's: its
insertion at ss rose by about 0.6 ns and its spread from 0.75 to 1.02 ns,
within every limit of sign-off's clocks check (port-register skew 0.236 ns
at ss against 0.5 ns, clock slew 128 ps against 150 ps). The hand-off SDC's
reference latency follows it, and a chip must take its stream-port budgets
from these values (integration notes, section 3.3).

4 Gated SRAM clocks of the pinned 4-lane layout
================================================

``make sram-clocks`` in the same clone gave the figures below.

==========================================  =====================
Figure                                      dpm, run r14
==========================================  =====================
clk0 insertion, ss                          4.512 to 5.012 ns
clk0 against its capture registers, ss      -0.173 to +0.275 ns
clk0 insertion, ff                          1.629 to 1.802 ns
clk0 against its capture registers, ff      -0.097 to +0.077 ns
port-0 gate enable setup slack, ss          5.926 to 9.635 ns
port-0 gate enable setup slack, ff          10.300 to 11.569 ns
SRAM input hold slack, ss / ff (least)      0.431 / 0.161 ns
hold cells ahead of SRAM inputs             4 (40.0 um2)
==========================================  =====================

The power split of this layout differs from run r12's by 0.41 mW at most in
any part: SRAM Liberty power 7.75 mW, allowance 60.00, clock tree 6.31,
registers 7.35, other logic 6.98, total 88.39 mW. The bound on gating the
free-running enable registers is 2.79 mW, 0.94 + 0.24 mW of it in the SRAM
read-capture registers, as in run r12.

5 Record rows
=============

In the same clone, on this run's 4-lane layout, ``signoff run
signoff/dpm.toml --only placement,routing,power,slack,constrained,exceptions
--record`` passed its six checks and wrote the twelve figures of those
checks to ``runs/signoff.csv``; bench_dwell_cycles and synth_cells, whose
netlist is unchanged, kept run r12's values. The new rows of ``dpm`` (cell
area 500,035 um2, 20,099 excepted and 48,883 timed endpoints, hold +0.096
ns, setup +0.836 ns, power 88.39 mW, wire length 2,602,450 um) are commit
``1b51603``, the release commit of run r15; ``dpm8``'s rows stay those of
run r12.

6 Power over the sustained part
===============================

``make power-sustained`` in the same clone gave 89.83 mW for the 4-lane
block over the sustained part of the workload run (49.9 mA at 1.80 V), with
a static drop of 0.29% (5.26 mV) on VDD and 0.30% (5.39 mV) on VSS; the
window check passed. The 8-lane figures are run r12's, on the same layout.
