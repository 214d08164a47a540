.. =============================================================================
.. runs.rst : table of layout and sign-off runs
.. =============================================================================

==================
Runs of the Block
==================

Every run that decided something is listed below, with the figures of its
last stage. Setup is worst slack at ss_100C_1v60 and hold at ff_n40C_1v95,
from the flow's own extracted report unless the sign-off ran. Cells are
placed cells without taps, fill and macros. Area is standard-cell area.
Clock is the clk_core period in ns.

=====  =======  =====  =====  =========  ==========  ========  =========  ===  =========  ======  ==========
Run    Commit   LANES  Clock  Stage      Setup (ns)  TNS (ns)  Hold (ns)  DRC  Overflow   Cells   Area (um2)
=====  =======  =====  =====  =========  ==========  ========  =========  ===  =========  ======  ==========
r01    d5d15cb  8      12.8   GDS        -1.674      -1.674    +0.083     0    15 tracks  50,639  .
r02    f6c108a  4      12.8   placement  +0.890      0.000     +0.164     .    .          45,026  .
r03    f6c108a  4      12.8   sign-off   +0.504      0.000     -0.881     0    14 tracks  47,558  526,515
r04    c9bb58c  4      12.8   sign-off   +0.338      0.000     -0.014     0    2 tracks   44,119  .
r05    5176308  4      12.8   sign-off   +0.347      0.000     +0.111     0    2 tracks   44,550  490,947
r06    0dad512  4      12.8   sign-off   +0.347      0.000     +0.111     0    2 tracks   44,550  490,947
r07    2d7fa34  4      12.8   sign-off   +0.347      0.000     +0.111     0    2 tracks   44,550  490,947
r08    a13e81c  4      12.8   sign-off   +0.788      0.000     +0.114     0    4 tracks   44,376  492,291
r09    0d3bae5  4      12.8   sign-off   +0.788      0.000     +0.114     0    4 tracks   44,376  492,291
r10    c1a47c7  8      12.8   flow       +0.712      0.000     +0.120     0    14 tracks  51,482  569,198
r11    039f47d  4      12.8   sign-off   +0.788      0.000     +0.114     0    4 tracks   44,376  492,291
r11    039f47d  8      12.8   sign-off   +0.882      0.000     +0.110     0    14 tracks  51,482  569,198
r12    7315d71  4      12.8   sign-off   +1.053      0.000     +0.115     0    2 tracks   44,409  497,284
r12    7315d71  8      12.8   sign-off   +0.679      0.000     +0.091     0    5 tracks   52,203  575,099
r13    e918da2  4      12.8   sign-off   +1.053      0.000     +0.115     0    2 tracks   44,409  497,284
r13    e918da2  8      12.8   sign-off   +0.679      0.000     +0.091     0    5 tracks   52,203  575,099
r14    e096768  4      12.8   sign-off   +0.836      0.000     +0.096     0    2 tracks   43,911  500,035
r14    e096768  8      12.8   sign-off   +0.679      0.000     +0.091     0    5 tracks   52,203  575,099
r15    1b51603  4      12.8   sign-off   +0.836      0.000     +0.096     0    2 tracks   43,911  500,035
r15    1b51603  8      12.8   sign-off   +0.679      0.000     +0.091     0    5 tracks   52,203  575,099
r16    65003e6  4      12.8   ECO        +0.836      0.000     +0.096     0    .          43,920  500,163
r16    65003e6  8      12.8   ECO        +0.679      0.000     +0.091     0    .          52,211  575,207
r17    ad158d5  4      12.8   ECO        +0.836      0.000     +0.096     0    .          43,920  500,163
r17    ad158d5  8      12.8   ECO        +0.679      0.000     +0.091     0    .          52,211  575,207
r18    ec68190  4      12.8   sign-off   +0.610      0.000     +0.117     3    3 tracks   45,721  505,629
r18    ec68190  8      12.8   sign-off   +0.405      0.000     +0.113     3    10 tracks  53,608  584,245
r19    1529143  4      12.8   sign-off   +0.610      0.000     +0.117     0    3 tracks   45,721  505,629
r19    1529143  8      12.8   sign-off   +0.405      0.000     +0.113     0    10 tracks  53,609  584,248
r20    fa27ba1  4      12.8   ECO        +0.610      0.000     +0.117     0    .          45,721  505,629
r20    fa27ba1  8      12.8   ECO        +0.405      0.000     +0.113     0    .          53,609  584,248
r21    01b4704  4      12.8   ECO        +0.610      0.000     +0.117     0    .          45,721  505,629
r21    01b4704  8      12.8   ECO        +0.405      0.000     +0.113     0    .          53,609  584,248
r22    3d02d2a  4      11.2   sign-off   +0.486      0.000     +0.114     0    5 tracks   47,886  521,174
r23    87805c2  4      11.2   placement  +1.000      0.000     +0.164     .    .          44,438  .
r24    9b9b9d1  4      11.2   sign-off   +0.451      0.000     +0.112     0    0 tracks   47,770  518,216
r24    9b9b9d1  4      12.8   sign-off   +0.791      0.000     +0.113     0    1 track    45,747  509,589
r24    9b9b9d1  8      12.8   sign-off   +0.634      0.000     +0.120     0    2 tracks   52,904  580,021
r25    e374bab  4      11.2   sign-off   +0.072      0.000     +0.129     0    0 tracks   48,138  519,815
r25    e374bab  4      12.8   sign-off   +0.785      0.000     +0.122     0    1 track    45,888  509,301
r25    e374bab  8      12.8   sign-off   +0.789      0.000     +0.112     0    4 tracks   53,106  575,351
r26    0696a6b  4      11.2   sign-off   +0.072      0.000     +0.129     0    0 tracks   48,138  519,815
r26    0696a6b  4      12.8   sign-off   +0.785      0.000     +0.122     0    1 track    45,888  509,301
r26    a50a65a  8      12.8   sign-off   +0.789      0.000     +0.112     0    4 tracks   53,106  575,351
r27    de67b33  4      11.2   sign-off   +0.682      0.000     +0.109     0    1 track    51,585  529,630
r28    19d7361  4      11.2   sign-off   +0.682      0.000     +0.109     0    1 track    51,585  529,630
=====  =======  =====  =====  =========  ==========  ========  =========  ===  =========  ======  ==========

Area is given where the run recorded it; the records of r01, r02 and r04 do
not give it. Hold figures of the sign-off runs include the shift mode, where
r03 and r04 failed.

Run r05 gave SIGNOFF FAIL with 27 checks passed and two failed: mutants (25 of
30 caught, bar 26, new survivor 13 at rtl/dpm_range.sv line 197) and the goal
bench_dwell_cycles (16,396 against the locked 8,300). DRC and LVS passed, the
antenna ECO left no violation, IR drop was 0.43% and power 124.4 mW.

Run r06 rebuilt the layout of the same design, constraints and flow from an
empty build folder on a new machine and ran the whole sign-off again. It gave
SIGNOFF OPEN: 27 checks passed, and the two that failed (mutants, 25 of 30
caught with five survivors; the goal bench_dwell_cycles) both stand in
``signoff/pending``. Every recorded figure equalled run r05's. Its record,
``r06_rebuilt_signoff.rst``, gives the figures of every stage.

Run r07 ran the whole sign-off again at commit ``2d7fa34`` on the layout of
run r06, whose design, constraints and flow are unchanged. The bench now has
eleven runs (the bursts run is new) and sign-off compares the generated
constant tables with their generator's output. It gave SIGNOFF OPEN: 28
checks passed, rebuilt among them, and the same two stand in
``signoff/pending``. Every recorded figure equalled run r06's. Its record is
``r07_final_signoff.rst``.

Run r08 was the closure run of the bounded clock-tree clusters and the fixed
antenna ECO, from a fresh clone with ``HOME`` unset. The build and every own
check passed, but sign-off's layout extractor crashed without ``HOME``, so
LVS stopped and the run gave SIGNOFF FAIL with 28 checks passed. Its record
is ``r08_closure_without_home.rst``.

Run r09 repeated the closure run at commit ``0d3bae5``, whose Makefile gives
a user without ``HOME`` an empty one. It gave SIGNOFF OPEN, with 29 checks passed and only the
mutants row of ``signoff/pending`` open, and the release run on the same
build gave SIGNOFF FAIL on that row alone. Its record,
``r09_closure_signoff.rst``, gives every stage's figures, the release run and
the answers to the findings read in runs r05 to r07.

Run r10 laid out the 8-lane block ``dpm8`` for the first time, in the
4-lane outline with the 4-lane pins, and ran its sign-off, which passed
every check that finished, mutants (27 of 30) and LVS among them, until the
machine's memory ran out during its DRC. Its setup and hold figures above
are the flow's, since the sign-off did not finish. The same run measured
both blocks' power over the sustained part of the workload run and checked
that the 4-lane rebuild is unchanged. Its record is
``r10_dpm8_first_signoff.rst``.

Run r11 is the sign-off of release 1.1 (commit ``039f47d``): ``make
signoff`` and ``make signoff-dpm8`` from two fresh clones with empty build
folders and no ``HOME``, side by side. The 4-lane block gave SIGNOFF OPEN
with 30 checks passed, its record check against run r09's figures among
them, and only the mutants row open; every figure equalled run r09's. The
8-lane block gave SIGNOFF PASS with 30 checks passed, and wrote its first
record. Its record is ``r11_release_1_1.rst``.

Run r12 is the closure run of the gated SRAM clocks (commit ``aab3099``,
with the power goals and reports of ``7315d71``): both blocks laid out
again and signed off with ``--record``, the 4-lane block in the working
checkout and the 8-lane block from a fresh clone, side by side. ``dpm`` gave
SIGNOFF OPEN with 29 checks passed and only the mutants row open, and
``dpm8`` SIGNOFF PASS with 30 checks passed. Workload power fell from 124.26
to 88.60 mW and from 133.43 to 103.96 mW, within the goals of 100 and 115
mW. Its record, ``r12_sram_clock_gating.rst``, gives the gated clocks'
figures, the power split before and after, and the sustained-part power.

Run r13 was the first release run of release 1.2, from two fresh clones of
commit ``e918da2``. Both sign-offs repeated run r12 (``dpm`` SIGNOFF OPEN,
``dpm8`` SIGNOFF PASS, record 16 of 16 each), but ``make handoff-dpm8``
failed its twin LEF check: the 4-lane floorplan had placed its own pins by
the new netlist's connections and moved 204 of them. Its record is
``r13_first_release_run.rst``.

Run r14 repeated the release run from commit ``e096768``, whose 4-lane
floorplan takes the released pins. ``dpm8`` gave SIGNOFF PASS with 31 checks
and its hand-off passed; ``dpm`` passed every check but the record (one more
excepted endpoint than run r12's row) and the open mutants row, so its rows
were written again from this layout. Its record is
``r14_release_run_pinned.rst``.

Run r15 is the sign-off of release 1.2 (commit ``1b51603``), from two fresh
clones with empty build folders and no ``HOME``: ``dpm`` SIGNOFF OPEN with
30 checks passed and only the mutants row open, ``dpm8`` SIGNOFF PASS with
31, the record check passing for both; both hand-offs were built in the same
clones. Its record is ``r15_release_1_2.rst``.

Run r16 is the release 1.3 ECO's scene and closure run: the twelfth bench
run failed the accuracy rule with release 1.2's RTL and model and passed
with release 1.3's, then the ECO script added 9 and 8 cells to release 1.2's
routed databases, and the closure sign-offs with ``--record`` gave
``dpm_eco`` 30 checks passed with only mutants failing (the row was not yet
pending) and ``dpm8_eco`` SIGNOFF PASS with 31. Its record is
``r16_kdp_eco_closure.rst``.

Run r17 is the sign-off of release 1.3 (commit ``ad158d5``), from two fresh
clones with empty build folders and no ``HOME``: ``dpm_eco`` SIGNOFF OPEN
with 31 checks passed and only the mutants row open, ``dpm8_eco`` SIGNOFF
PASS with 32, the record check passing for both; both ECO hand-offs were
built in the same clones. Its record is ``r17_release_1_3.rst``.

Run r18 is release 2.0's scene, sweep and closure run: ``make kdp-scene``
showed rain_gaps' seed 39 scene in six passes failing under release 1.3's
slope update and passing under release 2.0's, ``make kdp-sweep`` passed 600
of 600 runs, and the closure sign-offs with ``--record`` failed only routing
and DRC on three mcon spacing faults at spare XORs in each block (and
``dpm``'s mutants), which the amended xor2_2 view then cleared. Its record is
``r18_release_2_0_closure.rst``.

Run r19 is the sign-off of release 2.0 (commit ``1529143``), from two fresh
clones with empty build folders and no ``HOME``: ``dpm`` SIGNOFF OPEN with 30
checks passed and only the mutants row open, ``dpm8`` SIGNOFF PASS with 31,
the record check passing for both; both hand-offs, the twin check against
release 1.2's LEF and the sustained-part power ran in the same clones. Its
record is ``r19_release_2_0.rst``.

Run r20 was the closure run of release 2.1's metal-only ECO on both blocks
(``dpm_meco`` and ``dpm8_meco``), with ``--record``: release 2.0 rebuilt with
the new cell views came out byte for byte the same, ``dpm8_meco`` gave
SIGNOFF PASS and ``dpm_meco`` failed on its mutants draw alone (25 of 30),
which then got its own pending row. Its record is
``r20_release_2_1_closure.rst``.

Run r21 was the release run of release 2.1 from two clean checkouts of
``01b4704``: ``dpm_meco`` SIGNOFF OPEN (31 passed, only its mutants row
open), ``dpm8_meco`` SIGNOFF PASS (32 passed), both hand-offs built, and
release 2.0 judged again from the same clones. Its record is
``r21_release_2_1.rst``.

Run r22 was the first run of the faster grade ``dpm_89mhz`` (clk_core at 11.2
ns) on release 2.1's RTL with no timing change: synthesis and placement at
11.2 ns left no unit with negative placed slack, and sign-off failed only its
mutants draw (25 of 30, the survivors of release 2.0's 4-lane draw) and the
record item, for which it wrote no row. Its record is
``r22_fast_grade_trial.rst``.

Run r23 declared release 3.0's RTL frozen at ``87805c2``: the output unit
drives m_data, m_last and m_valid from registers at the pins, placed at the
east edge, and the tracker's loop is shorter within its two cycles, each
kept for its placed gain; the faster grade's placed slack at ss was +1.000 ns
with no unit negative. Its record is ``r23_rtl_freeze.rst``.

Run r24 was release 3.0's closure run with ``--record`` on all three blocks:
``dpm_89mhz`` and ``dpm8`` gave SIGNOFF PASS, and ``dpm`` failed only on the
pending row of release 2.0's mutants draw, which the new draw (27 of 30)
left without a miss and which was then taken out. Its record is
``r24_release_3_0_closure.rst``.

Run r25 was release 3.0's second closure run, after a first release attempt
at ``152843e`` stopped in the own equivalence check (undecided): the output
unit's unused pointer code now reads zeros, and the output registers stand
in four columns. All three blocks gave SIGNOFF PASS with ``--record``. Its
record is ``r25_second_closure.rst``.

Run r26 was the release run of release 3.0 from clean clones without
``HOME``: ``dpm``, ``dpm_89mhz`` and ``dpm8`` SIGNOFF PASS with 31 checks and
their hand-offs built, and releases 2.0 and 2.1 rebuilt from ``01b4704`` with the
lock item failing on release 3.0's files alone. Its record is
``r26_release_3_0.rst``.

Run r27 was release 3.1's closure run of the faster grade: each stage's setup
margin derived from release 3.0's losses, the tree build chosen by slack
within the stop, and a step that moved launch registers in the tree stage,
tried and taken out after two closure sign-offs failed sign-off's clock slew.
``dpm_89mhz`` gave SIGNOFF PASS with ``--record`` at +0.682 ns; the tree's
share of its worst ten paths, up to 1.356 ns, misses its 0.20 ns bound. The
base grades' final DEFs came out equal to release 3.0's, and release 2.1's
``dpm8_meco``, rebuilt alone beside the lock, failed the lock item alone.
Its record is ``r27_margin_closure.rst``.

Run r28 was the release run of release 3.1 from clean clones of ``19d7361``
without ``HOME``: ``dpm_89mhz`` SIGNOFF PASS with 31 checks and its hand-off
built, its LEF equal to release 2.0's 4-lane LEF; the base grades' final
DEFs byte for byte release 3.0's; CI 33 of 33. Its record is
``r28_release_3_1.rst``.

Run r29 simulated the SRAM's dout0 hold after clk0 rises on the kit's
transistor netlist of the macro (1.645, 1.118 and 0.864 ns at ss, tt and
ff), which the clock check now reads from the plan, and ran the check on
the unchanged final layouts of all three blocks: least margins 0.748,
0.774 and 0.778 ns. It made no layout. Its record is
``r29_sram_read_hold.rst``.
