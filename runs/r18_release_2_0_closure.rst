.. =============================================================================
.. r18_release_2_0_closure.rst : release 2.0 scenes, sweep and closure run
.. =============================================================================

===================================================
Run r18: Release 2.0 Scenes, Sweep and Closure
===================================================

Run r18 covers release 2.0 from the KDP scenes on the RTL to the closure
sign-off of both blocks with ``--record``, on the working tree of commits
``cbc966f`` to ``ec68190``, and the check of the cell view fix that followed
(``217e44b``).

1 Model and testbench against release 1.3
=========================================

The model and the testbench's top file were out of the lock for this
release. Their changes landed ahead of the RTL's (``aa84a4c``): ``cbc966f``
applied release 1.3's patches to them, and ``7febb00`` made the release 2.0
changes. Against release 1.3's patched files (``make eco-src`` at
``47dd1d5``) the model differs in one line and a comment, and the bench in
44 added and 25 removed lines. The model's slope update is the whole model
diff:

.. code-block:: text

    -          slope = wrap_signed(slope + ((gain_slope * error) >>> 2), 24);
    +          slope = wrap_signed(slope + ((direction * gain_slope * error) >>> 2), 24);

The bench diff renames the rain and rain_gaps tasks into dwells that take a
name, runs each dwell twice (the run's own scene, then the scene that seed
39 draws after ``$urandom(39)``), counts checked rays from before each dwell,
prefixes each failure message with the dwell's name, and sets rain_gaps to
six passes with its comment. No tolerance, check or run was removed, and the
run count stays at twelve. The other bench files are byte-identical to
release 1.3's.

2 Scenes and sweep
==================

``make kdp-scene`` ran rain and rain_gaps under release 1.3's slope update
(``tests/cases/release13_slope.patch`` applied to copies of the RTL and the
model) and under release 2.0's, and the gates run on a copy of the tracker
whose stage 2 reads the live direction. Both lane counts print the same
lines.

.. code-block:: text

    release13 rain: exit 0, 0 word mismatches
    rain, seed 39: slopes 1.393 and 0.574 deg per gate, second cell mean KDP error -16.5%, worst 70.6% at gate 220
    release13 rain_gaps: exit 1, 0 word mismatches
    rain_gaps, seed 39: cell 1, gates 20 to 149 at 1.547 deg per gate, mean KDP error -96.7%, worst 100.0% at gate 108
    release20 rain: exit 0, 0 word mismatches
    rain, seed 39: slopes 1.393 and 0.574 deg per gate, second cell mean KDP error -2.2%, worst 14.9% at gate 220
    release20 rain_gaps: exit 0, 0 word mismatches
    rain_gaps, seed 39: cell 1, gates 20 to 149 at 1.547 deg per gate, mean KDP error -1.0%, worst 7.0% at gate 79
    live gates: exit 1, 18 word mismatches

The six-pass rain scene of seed 39 passes under release 1.3's update in this
simulator (70.6% against 75%), so the failing scene under release 1.3's
rules is rain_gaps' seed 39 scene. Ten of the twelve bench runs fail against
the live-direction tracker; rain and rain_gaps do not. ``make kdp-sweep`` ran
300 seeds each of six-pass rain and rain_gaps on the 4-lane RTL: 600 of 600
passed, the closest being rain at seed 205 (worst gate 72.4%). With release
1.3's update the same sweep listed 306 failures (6 rain seeds and all 300
rain_gaps runs, whose seed 39 dwell fails in each), so the sweep fails as it
must.

3 Closure sign-off
==================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working tree and ``make
signoff-dpm8 SIGNOFF_FLAGS=--record`` in a clone of ``ec68190``, side by
side. Both failed routing and DRC on the same three faults, and ``dpm``
failed its mutants item, whose row was then rewritten for the new draw.

.. code-block:: text

    fail rules/Cut_Spacing/mcon: 3 in .../signoff/dpm/routing/violations.txt: spare_tie_23_low at 1482.810 1083.920 um, ...
    fail rule/ct.2: 3 of 'ct.2 : min. mcon spacing : 0.19um' at (1482.81, 1394.00) in dpm, (1482.81, 1083.92) in dpm, (1482.81, 485.52) in dpm
    SIGNOFF FAIL dpm (not signed off): 27 passed; failed: routing, drc; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF FAIL dpm8 (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, levels, faults, record

The three faults lie in one grid column of spare clusters, at the xor2_2's A
pin. The kit's xor2_2 draws its B input in met1 over two contacts that its
LEF omits, and the router, which cannot see them, put the A pin's contact
0.17 um below one of them. The cell views now add those contacts to xor2_2's
mcon obstructions (``217e44b``). Synthesis and placement of both blocks came
out unchanged. The 4-lane final DEF differs from the closure's in 54 lines,
all in spare tie nets, and ``signoff run --only routing`` on it passed (6 of
6 items). The 8-lane route changed further (4,666 lines of the routed DEF,
and one more antenna diode), with the flow's setup at ss +0.336 ns against
+0.334 ns. The DRC deck was not run on the fixed layouts here; run r19 runs
it.

The figures below are the closure's, recorded by ``--record`` (rows in
``9410bab``).

=================================  ==============  ==============
Figure                             dpm             dpm8
=================================  ==============  ==============
setup slack at ss (ns)             +0.610          +0.405
hold slack at ff (ns)              +0.117          +0.113
power, workload run (mW)           89.39           105.13
static drop (worst rail)           0.30%           0.33%
clk_core register mean at ss (ns)  3.459           3.935
synthesized cells                  38,912          45,514
placed cells, final                45,721          53,608
line and branch coverage           97.7%, 96.5%    98.1%, 97.0%
mutants caught                     25 of 30        27 of 30
RTL compare points left random     363 of 27,170   576 of 28,331
=================================  ==============  ==============

The mutants draw from the release 2.0 RTL set aside 6, 21 and 30 (4 lanes)
and 5, 21 and 30 (8 lanes) by rule. The 4-lane survivors are 13, 16, 26, 31
and 32, the 8-lane ones 14, 26 and 32, all at the lines of every earlier
draw's survivors (``signoff/pending``).

4 Not run
=========

The sustained-part power, the hand-offs and the twin check against release
1.2's LEF were left to run r19. The seed sweep was run at 4 lanes only in
this run; the 8-lane sweep is part of run r19.
