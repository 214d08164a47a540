.. =============================================================================
.. r20_release_2_1_closure.rst : closure of release 2.1's metal-only ECO
.. =============================================================================

=====================================
Run r20: Release 2.1 Closure
=====================================

Run r20 is the closure run of release 2.1 on both ECO blocks, in the working
checkout at commit ``fa27ba1``. ``make BLOCK=dpm_meco all`` and ``make
BLOCK=dpm8_meco all`` rebuilt release 2.0's final databases with the cell
views of ``162dbf1`` and ran the ECO script on each; ``signoff run
signoff/dpm_meco.toml --record -j 8`` and ``signoff run
signoff/dpm8_meco.toml --record -j 6`` then ran side by side and wrote the
rows of ``runs/signoff.csv`` that commit ``81a152f`` holds. The own checks
ran on the same build, target by target, and are listed in section 4.

1 Release 2.0 rebuilt with the new cell views
=============================================

The cell views of ``162dbf1`` add 58 hidden contacts in 17 approved cells,
four of them placed in release 2.0 (fa_1, fa_2, clkinv_16, sdlclkp_4).
Synthesis of the 4-lane RTL with these views gave a netlist byte for byte
equal to release 2.0's, and the layout of both blocks, rebuilt from the
release 2.0 netlists with these views into a folder of their own, gave final
DEFs byte for byte equal to those of release 2.0's build at ``13851cf``. The
ECO therefore starts from release 2.0's layout as released.

2 Verdicts
==========

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 205 s
    PASS  routing      6 of 6 items passed, 433 s
    FAIL  mutants      1 of 2 items passed, 649 s
    PASS  drc          3 of 3 items passed, 1305 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL dpm_meco (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record
    PASS  frozen       7 of 7 items passed, 255 s
    PASS  mutants      2 of 2 items passed, 920 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_dwell_cycles=8206 synth_cells=45774 ... power_mw=105.13 period_ns=12.8 setup_slack_ns=0.40476 hold_slack_ns=0.11314 ...
    SIGNOFF PASS dpm8_meco: 31 passed; not applicable: levels, faults, record

The 4-lane draw from the patched RTL caught 25 of 30, with the survivors of
every earlier draw (13, 16, 26, 31 and 32); the ECO block's own pending row
was added after this run. The 8-lane draw caught 27 of 30 (survivors 14, 26
and 32). The frozen items ports, pins, pin_order, outline, clock_tree,
placement and base_layers each found 0 changes in both blocks, and the goals
cells_added, cells_removed, cells_resized and cells_moved read 0; sign-off
counted 8 rerouted nets in each block.

=================================  ==============  ==============
Figure                             dpm_meco        dpm8_meco
=================================  ==============  ==============
setup slack, worst (ns)            +0.60977        +0.40476
hold slack, worst (ns)             +0.11745        +0.11314
power, workload run (mW)           89.386          105.13
static drop VDD / VSS              0.288% / 0.296% 0.326% / 0.334%
register mean clk_core, ss (ns)    3.459           3.935
RTL comparison, proved registers   8,467 of 8,829  8,640 of 9,216
LVS, instances compared            509,907         513,088
=================================  ==============  ==============

3 The ECO
=========

The script found the same structure in both blocks and used one NOR2 and one
OR2 of one cluster and one tie cell of another.

=====================================  ==================================  ==================================
Item                                   dpm_meco                            dpm8_meco
=====================================  ==================================  ==================================
zero-count term                        u_seq/_1337_ nor3_1, net _0201_     u_seq/_2081_ or3_4, net _0930_
its load, tied to                      u_seq/_1341_/A (nor4_1), 0          u_seq/_2170_/D (nand4b_1), 1
count-7 term                           u_seq/_1340_ and3_1                 u_seq/_2080_ nand3_1
ray descriptor gate rewired            u_seq/_2257_/B (and2_1)             u_seq/_2021_/B (and2_1)
its loads                              g_ray[0] and g_ray[1] value[632]    g_ray[0] and g_ray[1] value[632]
spares used                            spare_25_nor_0 (2121.52, 1082.56)   spare_18_nor_0 (2451.34, 775.20)
                                       spare_25_or (2124.74, 1085.28)      spare_18_or (2449.96, 777.92)
tie cell used                          spare_tie_16 LO (1803.20, 777.92)   spare_tie_23 HI (1470.62, 1085.28)
nets routed again                      8                                   8
routing / antenna violations           0 / 0                               0 / 0
global route overflow                  3 edges (those of release 2.0)      1 edge
run time of the ECO script             68 s                                about 70 s
=====================================  ==================================  ==================================

Places are the cells' lower-left corners in um. The 8 nets are
pass_count[0] to [2], the two new nets eco_pass_zero_upper and
eco_pass_zero_bit0, the zero-count term's net, the ray cluster's tie net and
the tie cell's net (spare_tie_16_low, or the new spare_tie_23_high).

The ECO script's own reports, before the change with release 2.0's
parasitics and after it with the new wires extracted, give the slack below
(the flow's extraction; setup at ss, hold at ff).

=======  ====================================  ==========  ==========
Block    Paths                                 2.0 (ns)    2.1 (ns)
=======  ====================================  ==========  ==========
dpm      range check, setup (6.4 ns bound)     +1.114      +1.114
dpm      range check, hold                     +1.241      +1.240
dpm      ray pass_count[0] registers, setup    +7.436      +7.436
dpm      ray pass_count[0] registers, hold     +0.206      +0.382
dpm8     range check, setup (6.4 ns bound)     +1.180      +1.209
dpm8     range check, hold                     +1.127      +1.128
dpm8     ray pass_count[0] registers, setup    +8.321      +8.320
dpm8     ray pass_count[0] registers, hold     +0.306      +0.470
=======  ====================================  ==========  ==========

The range check's paths are those through the output of the gate that took
the tie; the worst of them starts at a FIFO entry register and ends at
parse_state[2] under the crossing's 6.4 ns bound. The worst setup path into
the ray registers starts at rst_q and does not pass the rewired pin; the
hold paths pass it, and gain the two spare gates' delay.

4 Own checks on the same build
==============================

Each passed on both ECO blocks: ``bench`` (twelve runs of the patched bench
on the patched RTL), ``pass-zero-scene`` (release 2.0's RTL fails the
errors run on the pass_count 0 dwell alone, the patched RTL passes),
``equivalence`` of the patched RTL's netlist and of the final netlist
against the patched RTL, ``check-layout``, ``audit-all``, ``eco-clock-wires``
(0 of 1,093 and 0 of 1,203 clock nets changed), ``xprop``, ``xprop-final``,
``scan-sim`` through every chain of the final netlist, ``check-floorplan-used``
(six spare items with the list, as the check reads since ``e2cc935``, which
admits a listed tie cell), ``gds-layers`` and ``make handoff`` (30 checks). The GDS comparison found changes on 67/44, 68/20, 68/44, 69/20,
69/44, 70/20, 70/44 and 71/20 only, li1 of the same geometry, and every
placed instance identical (509,907 and 513,088).
