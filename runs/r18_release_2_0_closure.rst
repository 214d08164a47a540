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

5 Appendix: model and bench against release 1.3
===============================================

The full diffs of ``model/dpm_model.sv`` and ``tb/dpm_tb.sv`` at ``7febb00``
against release 1.3's patched files (``a/``, from ``make eco-src`` at
``47dd1d5``) follow.

.. code-block:: diff

    diff --git a/model/dpm_model.sv b/model/dpm_model.sv
    index 7b7d65c..9711d83 100644
    --- a/model/dpm_model.sv
    +++ b/model/dpm_model.sv
    @@ -534,8 +534,10 @@ package dpm_model;
                 ray[gate] = word;
               end
             end else begin
    +          // The direction's sign goes on the product before the shift, since
    +          // the two orders round differently in a backward pass
               phi = wrap_signed(predicted + ((gain_phase * error) >>> 6), 24);
    -          slope = wrap_signed(slope + ((gain_slope * error) >>> 2), 24);
    +          slope = wrap_signed(slope + ((direction * gain_slope * error) >>> 2), 24);
               count = 0;
             end
     
    diff --git a/tb/dpm_tb.sv b/tb/dpm_tb.sv
    index a99405c..dfe7e8b 100644
    --- a/tb/dpm_tb.sv
    +++ b/tb/dpm_tb.sv
    @@ -868,7 +868,7 @@ module dpm_tb;
       localparam real RAIN_MEAN_TOLERANCE = 0.25;
       localparam real RAIN_GATE_TOLERANCE = 0.75;
     
    -  task automatic run_rain();
    +  task automatic rain_dwell(string name);
         real first_slope = (1.2 + 0.6 * uniform()) / 360.0;
         real second_slope = (0.4 + 0.3 * uniform()) / 360.0;
         real phase = uniform();
    @@ -878,6 +878,7 @@ module dpm_tb;
         real worst = 0.0;
         int worst_gate = 0;
         int kdp;
    +    int checked_before = bench.rays_checked;
     
         dwell = default_dwell(RAIN_GATES, 16, 6);
         dwell.prescale = 4'd6;
    @@ -905,7 +906,7 @@ module dpm_tb;
         drain();
     
         // Slope of the words that passed the exact comparison, in 2^-20 turn per gate
    -    if (bench.rays_checked == 0)
    +    if (bench.rays_checked == checked_before)
           return;
         truth = second_slope * 1048576.0;
         for (int g = 220; g < 270; g++) begin
    @@ -919,12 +920,22 @@ module dpm_tb;
             worst_gate = g;
           end
         end
    -    $display("rain: slopes %0.3f and %0.3f deg per gate, second cell mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
    -             first_slope * 360.0, second_slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
    +    $display("%s: slopes %0.3f and %0.3f deg per gate, second cell mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
    +             name, first_slope * 360.0, second_slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
         if (mean > RAIN_MEAN_TOLERANCE || mean < -RAIN_MEAN_TOLERANCE)
    -      bench.fail("mean KDP of the second cell outside its tolerance");
    +      bench.fail($sformatf("%s: mean KDP of the second cell outside its tolerance", name));
         if (worst > RAIN_GATE_TOLERANCE)
    -      bench.fail("KDP of a second-cell gate outside its tolerance");
    +      bench.fail($sformatf("%s: KDP of a second-cell gate outside its tolerance", name));
    +  endtask
    +
    +  // The run's own scene, then the one that seed 39 draws, so that every run
    +  // also judges one fixed six-pass scene
    +  localparam int RAIN_REPLAY_SEED = 39;
    +
    +  task automatic run_rain();
    +    rain_dwell("rain");
    +    void'($urandom(RAIN_REPLAY_SEED));
    +    rain_dwell($sformatf("rain, seed %0d", RAIN_REPLAY_SEED));
       endtask
     
       // ---------------------------------------------------------------------------
    @@ -936,9 +947,8 @@ module dpm_tb;
       // rain gate, so an unwrap through every gate gains a whole turn there. The
       // rain tolerances apply over each cell, gaps included.
       //
    -  // The dwell runs one pass. The slope correction keeps its sign in backward
    -  // passes, so after several passes the last one can enter the first cell
    -  // with a slope error that lasts beyond gate 40, with or without gaps.
    +  // The dwell runs six passes, so the cells are judged after five turns of
    +  // direction and a slope update of the wrong sign in backward passes shows.
       localparam int GAPS_GATES           = 300;
       localparam int GAPS_FIRST[2]        = '{20, 170};
       localparam int GAPS_LAST[2]         = '{150, 290};
    @@ -948,6 +958,7 @@ module dpm_tb;
       localparam int GAPS_WINDING_LENGTH  = 3;
       localparam int GAPS_PHASE_GAIN      = 12;
       localparam int GAPS_SLOPE_GAIN      = 12;
    +  localparam int GAPS_PASSES          = 6;
     
       typedef enum int {GATE_RAIN, GATE_NOISE, GATE_WINDING} scene_gate_t;
     
    @@ -966,7 +977,7 @@ module dpm_tb;
     
       // Words that passed the exact comparison, from 40 gates after the cell's
       // start to 20 before its end
    -  task automatic check_cell(int number, real slope);
    +  task automatic check_cell(string name, int number, real slope);
         int first = GAPS_FIRST[number - 1];
         int last = GAPS_LAST[number - 1];
         real truth = slope * 1048576.0;
    @@ -987,15 +998,15 @@ module dpm_tb;
             worst_gate = g;
           end
         end
    -    $display("rain_gaps: cell %0d, gates %0d to %0d at %0.3f deg per gate, mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
    -             number, first, last - 1, slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
    +    $display("%s: cell %0d, gates %0d to %0d at %0.3f deg per gate, mean KDP error %0.1f%%, worst %0.1f%% at gate %0d",
    +             name, number, first, last - 1, slope * 360.0, mean * 100.0, worst * 100.0, worst_gate);
         if (mean > RAIN_MEAN_TOLERANCE || mean < -RAIN_MEAN_TOLERANCE)
    -      bench.fail($sformatf("mean KDP of cell %0d outside its tolerance", number));
    +      bench.fail($sformatf("%s: mean KDP of cell %0d outside its tolerance", name, number));
         if (worst > RAIN_GATE_TOLERANCE)
    -      bench.fail($sformatf("KDP of a gate of cell %0d outside its tolerance", number));
    +      bench.fail($sformatf("%s: KDP of a gate of cell %0d outside its tolerance", name, number));
       endtask
     
    -  task automatic run_rain_gaps();
    +  task automatic gaps_dwell(string name);
         real  slope[2];
         real  phase = uniform();
         real  echo = 0.0;
    @@ -1003,11 +1014,12 @@ module dpm_tb;
         int   steps;
         int   direct;
         bit   low_snr;
    +    int   checked_before = bench.rays_checked;
     
         slope[0] = (1.2 + 0.6 * uniform()) / 360.0;
         slope[1] = (0.4 + 0.3 * uniform()) / 360.0;
     
    -    dwell = default_dwell(GAPS_GATES, 16, 1);
    +    dwell = default_dwell(GAPS_GATES, 16, GAPS_PASSES);
         dwell.prescale = 4'd6;
         smooth_taps(dwell, 8);
         rising_gains(dwell, GAPS_PHASE_GAIN, GAPS_SLOPE_GAIN);
    @@ -1036,10 +1048,10 @@ module dpm_tb;
         void'(bench.send_data(samples));
         drain();
     
    -    if (bench.rays_checked == 0)
    +    if (bench.rays_checked == checked_before)
           return;
    -    $display("rain_gaps: %0d pass, outlier_run %0d, gains zero below bin 12, phase gains %0d %0d %0d %0d and slope gains %0d %0d %0d %0d in bins 12 to 15",
    -             dwell.pass_count, dwell.outlier_run,
    +    $display("%s: %0d passes, outlier_run %0d, gains zero below bin 12, phase gains %0d %0d %0d %0d and slope gains %0d %0d %0d %0d in bins 12 to 15",
    +             name, dwell.pass_count, dwell.outlier_run,
                  dwell.gains[12][5:0], dwell.gains[13][5:0], dwell.gains[14][5:0], dwell.gains[15][5:0],
                  dwell.gains[12][11:6], dwell.gains[13][11:6], dwell.gains[14][11:6], dwell.gains[15][11:6]);
     
    @@ -1047,7 +1059,7 @@ module dpm_tb;
         for (int g = 0; g < GAPS_GATES; g++) begin
           low_snr = bench.last_checked[g][FLAG_LOW_SNR];
           if (low_snr != (gaps_kind(g) != GATE_RAIN))
    -        bench.fail($sformatf("gate %0d has LOW_SNR %0b against the scene", g, low_snr));
    +        bench.fail($sformatf("%s: gate %0d has LOW_SNR %0b against the scene", name, g, low_snr));
         end
     
         // Steps through each winding run against the direct step across it
    @@ -1057,14 +1069,21 @@ module dpm_tb;
             steps += int'($signed(16'(bench.last_checked[g][31:16] - bench.last_checked[g - 1][31:16])));
           direct = int'($signed(16'(bench.last_checked[GAPS_WINDING[i] + GAPS_WINDING_LENGTH][31:16]
                                    - bench.last_checked[GAPS_WINDING[i] - 1][31:16])));
    -      $display("rain_gaps: winding run at gate %0d, steps through it exceed the direct step by %0d (one turn is 65536)",
    -               GAPS_WINDING[i], steps - direct);
    +      $display("%s: winding run at gate %0d, steps through it exceed the direct step by %0d (one turn is 65536)",
    +               name, GAPS_WINDING[i], steps - direct);
           if (steps - direct != 65536)
    -        bench.fail($sformatf("winding run at gate %0d does not gain a turn", GAPS_WINDING[i]));
    +        bench.fail($sformatf("%s: winding run at gate %0d does not gain a turn", name, GAPS_WINDING[i]));
         end
     
    -    check_cell(1, slope[0]);
    -    check_cell(2, slope[1]);
    +    check_cell(name, 1, slope[0]);
    +    check_cell(name, 2, slope[1]);
    +  endtask
    +
    +  // The run's own scene, then the one that seed 39 draws
    +  task automatic run_rain_gaps();
    +    gaps_dwell("rain_gaps");
    +    void'($urandom(RAIN_REPLAY_SEED));
    +    gaps_dwell($sformatf("rain_gaps, seed %0d", RAIN_REPLAY_SEED));
       endtask
     
       // ---------------------------------------------------------------------------
