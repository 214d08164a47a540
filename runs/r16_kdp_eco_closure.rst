.. =============================================================================
.. r16_kdp_eco_closure.rst : release 1.3 KDP ECO, scene and closure run
.. =============================================================================

=====================================================
Run r16: KDP ECO of Release 1.3, Scene and Closure
=====================================================

Run r16 covers the release 1.3 ECO from its testbench scene to the closure
sign-off of both ECO blocks, on the working tree of commits ``65003e6`` to
``f0c7863``. Release 1.2's final databases were rebuilt by make from the
frozen sources first, and their DEFs equalled run r15's apart from header
lines.

1 The new run before layout
===========================

The twelfth run, ``rain_gaps``, was run on the RTL in four states, with the
patched testbench, under three pairs of RTL and model (``make eco-scene
BLOCK=dpm_eco`` and ``BLOCK=dpm8_eco``; both lane counts print the same
lines). The release 1.2 pair agrees word for word and fails the accuracy rule
in both cells; the release 1.3 pair passes; the patched model against the
release 1.2 RTL fails the exact comparison from word 302 (KDP of gate 20).

.. code-block:: text

    released: exit 1
    rain_gaps: cell 1, gates 20 to 149 at 1.359 deg per gate, mean KDP error -86.4%, worst 185.6% at gate 87
    rain_gaps: cell 2, gates 170 to 289 at 0.560 deg per gate, mean KDP error -67.4%, worst 100.0% at gate 225
    patched: exit 0
    rain_gaps: cell 1, gates 20 to 149 at 1.359 deg per gate, mean KDP error -0.8%, worst 10.9% at gate 60
    rain_gaps: cell 2, gates 170 to 289 at 0.560 deg per gate, mean KDP error -2.6%, worst 16.8% at gate 210
    mixed: exit 1
    rain_gaps: 1 pass, outlier_run 6, gains zero below bin 12, phase gains 4 7 9 12 and slope gains 4 7 9 12 in bins 12 to 15
    rain_gaps: winding run at gate 100, steps through it exceed the direct step by 65536 (one turn is 65536)

All twelve runs passed on the patched RTL against the patched model at both
lane counts, in 0.8 to 1.7 s each; every one of the eleven released runs
failed on the patched RTL against the release 1.2 model, so each reaches the
new logic. Scratch runs, kept outside the project, gave these further
figures at 4 lanes: over 30 seeds the patched pair passed all (worst gate
33.2%) and the release 1.2 pair failed all; ``+test=random`` seeds 3 to 42
passed at both lane counts; and with six passes the released ``rain`` run
fails at ``+seed=39`` (worst 81.4% at gate 220), with 25 of 300 seeds of
gap-free rain failing under both rule sets (review finding 25), which is why
``rain_gaps`` runs one pass.

2 The ECO script
================

``eco/kdp_lowsnr/kdp_lowsnr.tcl`` ran on each block's release 1.2 database
in about 150 s, most of it the antenna check (110 s) and the views.

==========================  ==================  ==================
Figure (script log)         dpm_eco             dpm8_eco
==========================  ==================  ==================
cells added                 9                   8
enable pins moved           36 on 5 gates       36 on 4 gates
decision loads moved        3                   3
fill cells taken out        179                 150
nets rewired                24                  22
routing violations          0                   0
antenna violations          0                   0
==========================  ==================  ==================

A first version with one a21boi_2 for each accept copy drove 18 enable pins
and broke the slew limit on 37 pins (2.39 ns against 1.5) and the capacitance
limit on two outputs, so each gate now serves ten pins at most, as a21boi_4.

The worst paths through the pins that the new cells drive, from the flow's
extraction, were:

=====================================  ===========  ===========  ===========  ===========
Paths through the ECO's loads          dpm before   dpm after    dpm8 before  dpm8 after
=====================================  ===========  ===========  ===========  ===========
range enables, setup at ss (ns)        8.827        6.824        8.826        6.754
range enables, hold at ff (ns)         0.564        0.599        0.546        0.638
tracker decision, setup at ss (ns)     6.512        4.596        6.547        6.074
tracker decision, hold at ff (ns)      0.557        0.647        0.504        0.598
=====================================  ===========  ===========  ===========  ===========

The script's middle report, after the edits and before routing, has no
parasitics for the new wires and is not a figure. The crops
``doc/images/dpm_eco_cells.png`` and ``dpm8_eco_cells.png`` (``make
eco-picture``) show the new cells and their nets: the gate-number OR gates
beside the input register of the range stage, the enable gates among the
window's newest entry and the previous phase, and the decision gate beside the
tracker's word select, east of the range stage.

``make eco-clock-wires`` found one clock net rewired in ``dpm_eco``,
``clknet_leaf_70_clk_core`` (2 of 98 segments and vias gone, 3 new), whose
21 clock pins arrive 1.6 to 1.8 ps later at ss and 0.5 to 0.6 ps later at
ff; none in ``dpm8_eco``. The route kept clock wiring where the router
allowed it by rewiring only the changed nets.

3 Closure sign-off
==================

``make signoff-dpm-eco SIGNOFF_FLAGS=--record`` (8 jobs) and, in a copy of
the checkout and its build, ``make signoff-dpm8-eco SIGNOFF_FLAGS=--record``
(6 jobs) ran side by side. The sign-off runs took 49 and 51 minutes after
the own checks.

.. code-block:: text

    dpm_eco:  PASS  frozen       6 of 6 items passed, 570 s
              FAIL  mutants      1 of 2 items passed, 1416 s
                      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
              PASS  goals        6 of 6 items passed, 0 s
              figures: power_mw=88.346 setup_slack_ns=0.83582 hold_slack_ns=0.095966 excepted_endpoints=20099
              SIGNOFF FAIL dpm_eco (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record
    dpm8_eco: PASS  mutants      2 of 2 items passed, 1859 s
              PASS  goals        6 of 6 items passed, 0 s
              figures: power_mw=103.88 setup_slack_ns=0.67887 hold_slack_ns=0.091466 excepted_endpoints=20872
              SIGNOFF PASS dpm8_eco: 31 passed; not applicable: levels, faults, record

``dpm_eco`` failed only the mutants check, whose row was not yet in the
pending list: 25 of 30, the same survivors as release 1.2 (13, 16, 26, 30,
31), none in the ECO's logic. The row went in with the record rows (commit
``f0c7863``). ``dpm8_eco`` caught 27 of 30 (survivors 14, 26, 31).

=========================  ===========  ===========  ===========  ===========
Figure                     dpm r15      dpm_eco      dpm8 r15     dpm8_eco
=========================  ===========  ===========  ===========  ===========
setup slack at ss (ns)     +0.836       +0.836       +0.679       +0.679
hold slack at ff (ns)      +0.096       +0.096       +0.091       +0.091
power (mW)                 88.39        88.35        103.96       103.88
static drop, VDD (%)       0.29         0.29         0.32         0.32
cells added, frozen check  .            9            .            8
cells removed, resized,    .            0, 0, 0      .            0, 0, 0
moved
nets rerouted              .            26           .            23
=========================  ===========  ===========  ===========  ===========

The worst setup paths of both ECO blocks are release 1.2's and hold no ECO
cell: ``u_range/phase[1]`` to ``u_range/u_mac.product[63]`` at +0.836 ns in
``dpm_eco`` and ``u_lag/u_lanes.products[0]`` to
``u_lag/u_terms.term_r1im[30]`` at +0.679 ns in ``dpm8_eco``. The worst hold
paths, in the lag array's read capture and the moment unit, are unchanged
too, so no fix was needed in the ECO script. The equivalence check proved
each ECO netlist against the patched RTL's netlist, and the RTL comparison
left 559 of 27,167 compare points of ``dpm_eco`` and 799 of 28,328 of
``dpm8_eco`` to random cycles.

The proof was seen to fail on a partial ECO: in a scratch copy of the
checkout, the script moved only two of the three logic loads of word bit 2 to
the new decision net, and ``signoff run signoff/dpm_eco.toml --only equiv``
on that layout gave:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 157 s
            fail registers: 3 of 8828 registers' next states differ from the synthesised netlist: u_kdp.sram_write[0], u_kdp.sram_write[1], u_kdp.u_tracker.stage1_coast

Not checked in this run: the ECO blocks' hand-offs (run r17), and the
random starts of the netlist bench beyond sign-off's own.
