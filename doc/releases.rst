.. =============================================================================
.. releases.rst : release notes of the moment processor
.. =============================================================================

=====================================
Kiltimagh-DPM Release Notes (dpm)
=====================================

The moment processor is one sky130 block, built from one RTL as ``dpm``
(4 lanes, clk_core at 12.8 ns), ``dpm8`` (8 lanes, 12.8 ns, from release
1.1) and ``dpm_89mhz`` (4 lanes at 11.2 ns, from release 3.0). The releases
are given newest first. Runs are those of the table of runs, and each has a
record in ``runs/``. The plan is the Kiltimagh-DPM Moment Processor
specification.

1 Release 3.1
=============

Release 3.1 is commit ``19d7361``. It raises the faster grade's setup slack
at ss from +0.072 ns to +0.682 ns by changes to the flow alone (plan,
section 13). The RTL, model
and bench are those of release 3.0, and the base grades' layouts do not
move.

1.1 Changes
-----------

- Setup repair: each stage of the faster grade repairs to the +0.40 ns goal
  plus that stage's own loss to sign-off on release 3.0's worst endpoints
  (1.54, 1.32, 1.23 and 0.46 ns at placement, tree, routing and ECO). The
  base grades keep 0.0 and 0.05 ns.
- Tree choice: a build over the 3.87 ns stop is never kept, and of two
  builds within it the better worst setup slack at ss decides, the lower
  register mean within 0.01 ns.
- ECO stage: a worst pin within 10% of its slew or capacitance limit calls
  for the stage's repair.
- The faster grade's sign-off configuration holds ``setup_slack_ns`` to at
  least +0.40 ns as a goal.
- ``make worst-paths`` gives the worst setup paths with what the tree takes
  from each, and ``make route-usage`` the track usage behind the global-route
  reserve (plan, sections 13.2 and 13.3).
- The README took the short form of the deliverable, and the history of
  releases moved to these notes.

1.2 Runs and verdicts
---------------------

Run r27 closed the faster grade (record ``runs/r27_margin_closure.rst``):

.. code-block:: text

    SIGNOFF PASS dpm_89mhz: 30 passed; not applicable: frozen, levels, faults, record

Its figures are setup +0.682 ns, hold +0.109 ns, 102.8 mW, 51,585 placed
cells and a clk_core mean arrival of 3.754 ns at ss. The final DEFs of
``dpm`` and ``dpm8`` came out byte for byte equal to release 3.0's, so their
verdicts of run r26 stand.

Run r28, the release run from clean clones of ``19d7361`` without ``HOME``
(record ``runs/r28_release_3_1.rst``), gave the same figures, built the
faster grade's hand-off with its LEF equal pin for pin to release 2.0's
4-lane LEF, showed the base grades' final DEFs equal to release 3.0's again,
and passed CI in 33 of 33 steps (810 s):

.. code-block:: text

    SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults

The sustained part of the workload drew 104.5 mW, with a static drop of
0.34% on VDD and 0.35% on VSS. Release 3.1 is rebuilt today by ``make
dpm-89mhz`` and ``make signoff-dpm-89mhz`` at its commit.

``dpm8_meco`` of release 2.1, rebuilt alone
beside the lock, gave SIGNOFF FAIL with 31 checks passed and the lock item
failed on release 3.0's three files alone.

1.3 Open
--------

- The tree takes up to 1.356 ns from the faster grade's worst ten setup
  paths, against a bound of 0.20 ns (pending row ``worst_paths``). A step
  that moved launch registers onto earlier nets was tried and taken out,
  since it broke sign-off's clock slew.
- Size: 51,585 placed cells for the faster grade, over the requirements'
  40,000 and 3,447 more than release 3.0's.
- Every open item of release 3.0 other than the faster grade's margin
  (section 2.4) stays open.

2 Release 3.0
=============

Release 3.0 is commit ``a50a65a``. It adds ``dpm_89mhz``, the 4-lane block
with clk_core at 11.2 ns, and rebuilds ``dpm`` and ``dpm8`` from the same
RTL (plan, section 12). That RTL holds release 2.1's function from the
release's first commit, ``a1e5b88``, which applied release 2.1's three
patches to ``rtl/``, ``model/`` and ``tb/``. The model and bench were then
locked for the release, and no test was changed.

2.1 Changes
-----------

- Constraints: ``constraints/dpm_func.sdc`` (12.8 ns) and
  ``constraints/dpm_89mhz_func.sdc`` (11.2 ns) set the period and the m_*
  and st_* budget, and read a common body that derives the crossing and
  reset bound (half a period) and the scan bounds (one period). The hand-off
  SDC writes these bounds as numbers (plan, section 12.1).
- RTL: m_data, m_last and m_valid leave registers at the pins, which are
  placed at the east edge in four columns. The KDP tracker's loop is shorter
  within its two cycles, at the same pace. The output unit's unused pointer
  code reads zeros. The stream's cycle timing is unchanged (plan, sections
  12.2 and 12.3).
- Flow: antenna repair splits a net that needs more than 20 diodes with a
  buffer. Global routing keeps a smaller reserve (met1 0.40, met2 0.30, met3
  0.10, met4 0.10, against 0.45, 0.35 and 0.15 on met1 to met3 before), so
  the faster grade routes with no overflow.
- Release 2.1's ECO machinery left the head. ``make release21`` rebuilds
  releases 2.0 and 2.1 from ``01b4704``, and ``make release21-pictures``
  redraws their used spares on a plain background.

2.2 Runs and verdicts
---------------------

The runs that led to the release are listed below.

=====  ====================  =====================================================================
Run    Commit                Result
=====  ====================  =====================================================================
r22    ``3d02d2a``           trial at 11.2 ns on release 2.1's RTL: no unit with negative placed
                             slack (worst +0.919 ns), final setup +0.486 ns at sign-off, which
                             failed only the mutants draw (25 of 30) and the record item
r23    ``87805c2``           RTL freeze, placed slack +1.000 ns at 11.2 ns with no unit negative
r24    ``9b9b9d1``           first closure: ``dpm_89mhz`` and ``dpm8`` SIGNOFF PASS, ``dpm``
                             failed only on release 2.0's stale pending mutants row, then removed
r25    ``e374bab``           second closure after the equivalence fix and the output register
                             columns: all three SIGNOFF PASS with ``--record``
r26    ``0696a6b``,          release run from clean clones without ``HOME``
       ``a50a65a``
=====  ====================  =====================================================================

All three blocks are signed off, each with SIGNOFF PASS and 31 checks passed
in run r26. ``dpm`` and ``dpm_89mhz`` ran from clones of ``0696a6b``, which
differs from ``a50a65a`` only by dpm8's record rows, and ``dpm8`` from a
clone of ``a50a65a``. Every record check passed 16 of 16, and each hand-off
was built with its LEF held pin for pin to release 2.0's 4-lane LEF. The
last lines of run r26's reports are:

.. code-block:: text

    SIGNOFF PASS dpm: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

The main sign-off figures of run r25 are given below. Run r26 gave the same
on the rebuilt layouts, since its record checks compare them.

=================================  ==============  ==============  ==============
Figure                             dpm_89mhz       dpm             dpm8
=================================  ==============  ==============  ==============
clk_core period (ns)               11.2            12.8            12.8
setup slack, worst at ss (ns)      +0.072          +0.785          +0.789
hold slack, worst at ff (ns)       +0.129          +0.122          +0.112
power, workload run (mW)           103.0           89.8            105.1
static drop, worst rail            0.340%          0.296%          0.334%
clk_core mean arrival at ss (ns)   3.685           3.546           3.835
placed cells                       48,138          45,888          53,106
global route overflow              0 edges         1 edge          4 edges
mutants caught                     27 of 30        27 of 30        28 of 30
=================================  ==============  ==============  ==============

The sustained part of the workload run took 104.7 mW with 0.34% / 0.35%
drop on VDD / VSS for ``dpm_89mhz`` and 91.2 mW with 0.29% / 0.30% for
``dpm`` (``make power-sustained``, run r26). It was not run for ``dpm8`` in
run r26. CI from a clean clone of ``a50a65a`` without ``HOME`` passed 33 of
33 steps in 725 s, the faster grade through placement with its own
constraints among them.

2.3 Releases 2.0 and 2.1 in run r26
-----------------------------------

Run r26 also rebuilt releases 2.0 and 2.1 with ``make release21`` in two
clones of ``01b4704`` beside the lock. The lock item failed on three files
that the lock now holds in their release 3.0 form (``model/dpm_model.sv``,
``tb/dpm_tb.sv`` and ``signoff/dpm_89mhz.limits.toml``), as expected. Every
other verdict was that of run r21.

``dpm_meco`` gave SIGNOFF FAIL with 30 checks passed, the lock failed, its
mutants row open and the record check 16 of 16:

.. code-block:: text

    SIGNOFF FAIL dpm_meco (not signed off): 30 passed; failed: lock; open: mutants; not applicable: levels, faults

A failed sign-off stops make, so ``handoff-dpm-meco`` was built by a second
call, with its 30 checks passed. ``handoff-dpm8-meco`` was built the same way
with 30 checks passed.

The first ``dpm8_meco`` sign-off was stopped by the out-of-memory killer
525 s in, while four sign-offs ran at once. Its rerun in the same folder,
which ended after the release commit had landed, gave SIGNOFF FAIL with 31
checks passed and only the lock failed, with the record check 16 of 16 and
DRC passing. Run r27 repeated this sign-off alone beside the lock, with the
same verdict (release 3.1, section 1).

2.4 Closed and open
-------------------

Closed in release 3.0: the faster grade at 11.2 ns, signed off with every
target of its limits, no global route overflow and its LEF equal to release
2.0's 4-lane LEF; both base grades rebuilt from the same RTL and signed off
on every release 2.0 target; release 2.1's function in the RTL of all three
blocks; a KDP seed sweep of 600 of 600 at each lane count on the frozen RTL
(run r23).

Open in release 3.0:

- The faster grade's setup margin is +0.072 ns at ss (run r25), against
  +0.451 ns on the layout of run r24, before the output unit's read guard
  and the new route reserve. It is met but thin, and no ECO stage was run
  on it. Release 3.1 takes this up (plan, section 13).
- Size: 48,138 placed cells for the faster grade (plan estimate 48,000) and
  45,888 for ``dpm``, both over the requirements' 40,000. ``dpm8`` has
  53,106.
- The base grades' global routes keep 1 and 4 gcell edges one track over
  the adjusted capacity, each with free tracks. Both routed with 0
  violations.
- Mutant survivors 13 (``rtl/dpm_range.sv:202``), 16
  (``rtl/dpm_lag_lanes.sv:83``) and 26 (``rtl/dpm_lag_array.sv:123``) recur
  from release 2.0's draws. The new draws meet the bar, so they are listed
  here and not as pending rows.
- The tracker change's placed gain (+0.154 ns over run r22's RTL) did not
  survive routing on the tracker's worst path (run r23).
- ``dpm_meco``'s mutants (25 of 30) stay open at ``01b4704``.
- ``make check-tree-case`` and ``make handoff-twin-release12`` need the
  repository's history and are not in CI.

2.5 Rebuilding
--------------

Release 3.0 is rebuilt from a clean clone of ``a50a65a`` beside the
specification's lock, with ``make signoff``, ``make signoff-dpm8`` and
``make signoff-dpm-89mhz``, then ``make handoff``, ``make handoff-dpm8`` and
``make handoff-dpm-89mhz`` (run r26). ``make handoff-twin-release20`` holds
a hand-off's LEF to release 2.0's. At most two sign-offs should run side by
side, for the memory reason given in the plan's section 14.

3 Release 2.1
=============

Release 2.1 is commit ``01b4704``. It reads a descriptor's pass_count of 0
as one pass in both blocks, by a metal-only change of release 2.0's routed
layouts that uses spare cells alone (plan, sections 4.2 and 11). Under
release 2.0 such a descriptor set ``st_error`` and stayed invalid, and the
data packet after it was dropped, so the dwell lost its moments. The ECO
blocks are ``dpm_meco`` and ``dpm8_meco``. A chip that holds release 2.0
changes its mcon, met1 to met4 and via to via3 masks and nothing else
(integration notes, section 15).

3.1 Changes
-----------

The head at ``01b4704`` kept release 2.0's RTL, model, bench and scripts,
so ``make signoff`` and ``make signoff-dpm8`` there still build and judge
release 2.0, and the locked files were release 2.0's. The RTL, model and
bench changes are the patches in ``eco/pass_zero/``, which make applies to a
copy.

``eco/pass_zero/pass_zero.tcl`` runs on release 2.0's final database, built
in the same run. It traces back from field_bad and from the ray
descriptors' pass_count[0] registers, and ties the range check's zero-count
term off from a spare tie cell (low at 4 lanes, high at 8). It then builds
``pass_count[0] | ~(pass_count[1] | pass_count[2])`` for the ray registers'
reset gate from one spare NOR2 and one spare OR2, and routes only the 8 nets
whose pins changed. No cell is added, removed, resized or moved.

The patched bench drops error case 17 and gives case 25 pass_count 7. Its
errors run sends a 40-gate dwell with pass_count 1 and then 0, with its own
checks. ``make pass-zero-scene`` shows that dwell failing on release 2.0's
RTL (``st_error`` set, its ray lost) and passing on the patched RTL.

3.2 Runs and verdicts
---------------------

Run r20 was the closure run, with ``--record`` (rows in ``81a152f``).
Release 2.0, rebuilt with the new cell views (58 hidden contacts in 17
cells), came out byte for byte the same. ``dpm8_meco`` gave SIGNOFF PASS and
``dpm_meco`` failed on its mutants draw alone (25 of 30, the survivors of
every earlier draw), which then got its own pending row.

Run r21 was the release run, from two clean checkouts of ``01b4704`` with
empty build folders and no ``HOME``, without ``--record``. One ran ``make
signoff-dpm-meco``, ``make handoff-dpm-meco``, ``make signoff`` and ``make
handoff``, the other the same for the 8-lane blocks. A first attempt at
``871e097`` stopped in the ECO blocks' own checks, because the GDS
comparison found no release 2.0 GDS in a clean build folder. ``01b4704``
builds it first.

``dpm8_meco`` is signed off with SIGNOFF PASS and 32 checks passed.
``dpm_meco`` is not signed off: SIGNOFF OPEN with 31 checks passed and only
its mutants row of ``signoff/pending`` open (25 of 30, bar 26). Release 2.0,
judged again in the same clones, repeated its verdicts and figures of run
r19. The last lines of run r21's four reports are:

.. code-block:: text

    SIGNOFF OPEN dpm_meco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
    SIGNOFF PASS dpm8_meco: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

The record check passed 16 of 16 in all four. In both ECO blocks the frozen
check found 0 changes in each of its seven items, the goals cells_added,
cells_removed, cells_resized and cells_moved read 0, and DRC, LVS, routing
and antenna passed. ``make handoff-dpm-meco`` and ``make handoff-dpm8-meco``
built both hand-offs in the same clones, with 30 checks each and the twin
check against release 2.0's LEF among them. Both manifests name ``01b4704``
without uncommitted changes. ``make handoff`` and ``make handoff-dpm8``
built release 2.0's hand-offs again.

The ECO blocks' targets are given below (runs r20 and r21). Figures that
rest on the typical-only SRAM view are estimates.

=======================================  ==================  ==================
Target                                   dpm_meco            dpm8_meco
=======================================  ==================  ==================
sign-off                                 OPEN (mutants)      PASS
setup at ss (ns)                         +0.610              +0.405
hold at ff (ns)                          +0.117              +0.113
static drop, worst rail                  0.29%               0.33%
hold buffers, share of cell area         1.52%               1.90%
workload power (mW, estimate)            89.4                105.1
sustained-part power (mW, estimate)      90.8                110.7
clk_core register mean at ss (ns)        3.459               3.935
placed cells                             45,721              53,609
spare clusters untouched                 49 of 51            49 of 51
mutants caught                           25 of 30            27 of 30
=======================================  ==================  ==================

The ECO's slack on the paths it touches is given below, from its own
reports (flow's extraction, setup at ss, hold at ff).

=====================================================  ==========  ============  ==========  =============
Paths                                                  dpm 2.0     dpm_meco      dpm8 2.0    dpm8_meco
=====================================================  ==========  ============  ==========  =============
range check, setup under the 6.4 ns crossing bound     +1.114 ns   +1.114 ns     +1.180 ns   +1.209 ns
range check, hold                                      +1.241 ns   +1.240 ns     +1.127 ns   +1.128 ns
ray pass_count[0] registers, setup                     +7.436 ns   +7.436 ns     +8.321 ns   +8.320 ns
ray pass_count[0] registers, hold                      +0.206 ns   +0.382 ns     +0.306 ns   +0.470 ns
=====================================================  ==========  ============  ==========  =============

Sign-off's worst setup and hold slack of both ECO blocks equal release
2.0's, so the change takes none of the margin. Setup is limited by the clock
tree, which a metal-only change cannot touch. The worst 4-lane path runs
from ``u_lag/u_lanes.multiplier[3][2]`` to ``u_lag/u_lanes.products[27]``
with a slack of +0.610 ns. Its launch register is clocked at 3.548 ns and
its capture register at 3.124 ns, 0.42 ns apart. The worst 8-lane path selects the slope
gain into ``u_kdp/u_tracker.stage1_slope_gain[5]`` (+0.405 ns). No clock
net's wiring changed (0 of 1,093 and 0 of 1,203 clock nets), so every clock
insertion is release 2.0's.

3.3 Closed and open
-------------------

Closed in release 2.1: pass_count 0 is read as one pass in both blocks, by
spares alone, with every release 2.0 target held (setup, hold, the crossing
bound, port budgets, chains, IR drop, hold buffers, cell list, dwell goals
and the power goals of 100 and 115 mW). The sustained-part power was 90.8 mW
with 0.29% / 0.30% drop and 110.7 mW with 0.34% / 0.35% (``make
power-sustained`` on the ECO blocks in the working checkout at ``7ef1d6d``
and ``01b4704``). Ports, pins, pin order, outline, clock tree, placement and
base layers stay frozen. The GDS comparison and the floorplan check's spare
items, with the list of used spares, each have a bad case, and the cell
views' search for hidden contacts covers every approved cell (``make
cell-views-case``).

Open in release 2.1:

- ``dpm_meco``, mutants: 25 of 30 caught against a bar of 26, the same
  survivors as ``dpm``'s (``signoff/pending``, row
  ``dpm_meco:mutants:all``). No survivor lies in the patched lines. The
  8-lane draw catches 27 of 30.
- Setup margins stay those of release 2.0, limited by the tree as above.
- ``dpm8_meco`` stays about 20% over the requirements' 40,000 placed cells.
- The cell views' search compares contacts under met1 signal pins and
  leaves out the 321 contacts under met1 obstructions in 53 cells.
  Sign-off's DRC reads the kit's cell layouts merged with the routes, so a
  wire too close to such a contact fails there, as xor2_2's did in run r18.
  The router works from the LEF view, so such a fault is found only at
  sign-off. Every layout signed off since has passed it.
- ``make congestion-map`` left the build, because the open viewer drew no
  heat map without its window. Congestion is read from the flow's global
  route. The ECO's incremental global route left 3 gcell edges over at 4
  lanes and 1 at 8, those of release 2.0's route.
- The slack table above comes from the flow's extraction in the ECO script,
  not from sign-off's, which reports the worst paths alone.
- ``make check-tree-case`` and ``make handoff-twin-release12`` need the
  repository's history and are not in CI.

The commits after ``01b4704`` up to release 3.0's work change only
documents, run records and the order of two CI steps (``cfc2389``), which no
build, sign-off or hand-off reads.

3.4 Rebuilding
--------------

Releases 2.0 and 2.1 are rebuilt from ``01b4704``, which holds release
2.0's sources and scripts with the metal-only ECO beside them. ``make
release21`` clones that commit into ``RELEASE21_DIR`` (``build/release21``
by default, or any empty folder) and runs ``RELEASE21_GOALS`` there with the
commit's own make files. The default goals are ``signoff-dpm-meco
signoff-dpm8-meco handoff-dpm-meco handoff-dpm8-meco``, and ``DPM_THREADS``
and ``SIGNOFF_JOBS`` pass through. A clone is used rather than an archive,
since the hand-off manifest reads its commit from git.

Sign-off's lock item compares the project with the specification's lock
beside it. Under ``build/`` there is none, and the item is not applicable.
In a clone beside the lock it fails on ``model/dpm_model.sv``,
``tb/dpm_tb.sv`` and ``signoff/dpm_89mhz.limits.toml``, since the lock
holds release 3.0's files, and every other verdict stands (run r26, section
2.3). A failed sign-off stops make, so a hand-off goal after it needs a
second call.

.. image:: images/dpm_meco_spares.png
   :width: 60%

The picture above shows release 2.1's change in the 4-lane block: an
overview of the nets that the ECO routed again (yellow), above a close view
of each group of used spares, with every spare in its own colour and its
name, kind and rewired pins listed. ``doc/images/dpm8_meco_spares.png``
shows the 8-lane block's. Both were drawn by ``make release21-pictures``
and committed in ``9321388``. That target is still in the build and draws
them from the layouts that ``make release21`` rebuilds.

4 Release 2.0
=============

Release 2.0 is commit ``1529143``. Both blocks were rebuilt from RTL in the
outline, pins, SRAM places, grid, ports, clocks, modes and constraints of
release 1.2, so that a chip takes it in place of release 1.3 (plan, section
10).

4.1 Changes
-----------

- The KDP tracker keeps release 1.3's low-SNR rules and takes a new slope
  update, s = s + ((dir * g2 * e) >>> 2), with the sign applied before the
  shift under the direction in which stage 1 predicted the gate (plan,
  sections 6.5 and 10.1). Before, the slope moved the wrong way in backward
  passes (design review, finding 25), and that finding with its failing
  scene is the reason for the RTL change after freeze. Only KDP values of
  dwells of more than one pass change. Moment words, flags, ray order,
  stream timing and throughput do not.
- Each block holds 51 clusters of 16 spare cells with their tie cells,
  placed by ``flow/spares.tcl`` before global placement, so that a later
  change can be made in metal alone (plan, section 10.2).
- The clk_core root buffer stands 16 um from the pin. The tree is built with
  and without regard to timing, and the build with the lower register mean
  at ss is kept. The clock tree stage stops above 3.87 ns of late insertion
  (plan, section 10.3).

The model and the testbench's top file were out of the lock for this
release. Their changes landed in commits of their own, ``cbc966f`` (release
1.3's rules) and ``7febb00`` (release 2.0's slope update and six-pass
rain_gaps), ahead of the RTL's (``aa84a4c``). The record of run r18 gives
both diffs against release 1.3's patched files. The other bench files are
unchanged. The bench keeps its twelve runs, and rain and rain_gaps each run
the scene that seed 39 draws as a second dwell.

4.2 Runs and verdicts
---------------------

Run r18 was the scene, sweep and closure run. ``make kdp-scene`` showed
rain_gaps' seed 39 scene in six passes failing the accuracy rule under
release 1.3's slope update (cell 1 mean KDP error -96.7%) and passing under
release 2.0's (worst gate 7.0%), and a stage 2 that reads the live direction
failing the gates run on 18 words. ``make kdp-sweep`` passed 600 of 600 runs
on the 4-lane RTL. The closure sign-offs of both blocks, with ``--record``,
failed only routing and DRC (and ``dpm``'s listed mutants), on three mcon
spacing faults at spare XORs in each block. A contact that the xor2_2 LEF
omits was the cause. The cell views now carry it (``217e44b``), and
placement and synthesis did not change.

Run r19 was the release run, from two clean checkouts of ``1529143`` with
empty build folders and no ``HOME``, without ``--record``. Both hand-offs,
the twin check against release 1.2's LEF and the sustained-part power ran in
the same clones.

``dpm8`` is signed off with SIGNOFF PASS and 31 checks passed. ``dpm`` is
not signed off: SIGNOFF OPEN with 30 checks passed and only the mutants row
of ``signoff/pending`` open. The record check passed for both (16 of 16),
routing and DRC passed with the amended cell view, and both power goals
were met. The last lines of run r19's two reports are:

.. code-block:: text

    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

``make handoff`` (26 checks) and ``make handoff-dpm8`` (30, the twin check
against the 4-lane LEF among them) built both hand-offs in the same clones,
and both manifests name ``1529143`` without uncommitted changes. ``make
handoff-twin-release12`` held the 4-lane LEF to release 1.2's, rebuilt from
``1b51603``: 223 pins with the same names, directions and 379 shapes, in the
same outline. The sustained part of the workload run took 90.8 mW at 4
lanes with 0.29% and 0.30% drop on VDD and VSS, and 110.7 mW at 8 lanes with
0.34% and 0.35% (``make power-sustained``, run r19). The 8-lane seed sweep
(``make kdp-sweep BLOCK=dpm8``) passed 600 of 600 runs at ``1529143``.

.. image:: images/dpm_layout.png
   :width: 49%
.. image:: images/dpm8_layout.png
   :width: 49%

The pictures above show the routed layouts of release 2.0, the 4-lane block
(left) and the 8-lane block (right), as run r19 rebuilt them from
``1529143``. They were drawn by ``make picture`` with
``DPM_PICTURE_STAGE=6_final DPM_PICTURE_WIRES=1 DPM_PICTURE_WIDTH=800`` and
committed in ``9f8ef5e``. That target is still in the build, but it draws
the layout of the checkout it runs in, so these are redrawn in a clone of
``01b4704``. Release 3.0's base grades have the same floorplan.

4.3 Closed and open
-------------------

Closed in release 2.0:

- The slope update in both blocks, with the seed 39 scene failing under
  release 1.3's rules and passing under release 2.0's, and a live-direction
  case that fails.
- The 300-seed sweeps of six-pass rain and rain_gaps, without a failure at
  either lane count.
- Spare cells in both blocks (51 clusters, 816 spares and 51 ties, every row
  site within 227.6 um of a cluster, tie wires on met1 to met3, 102 spare
  flops on the ungated tree and in the chains), each item checked by the
  floorplan check with its bad case.
- The clock root at the pin, with a register mean at ss of 3.459 ns at 4
  lanes (release 1.2: 4.489 ns) and 3.935 ns at 8 lanes.
- Every release 1.3 target of both blocks.

Open in release 2.0:

- ``dpm``, mutants: 25 of 30 caught against a bar of 26. The survivors sit
  at the same lines as in every earlier draw, none in the new logic
  (``signoff/pending``). The 8-lane draw catches 27 of 30.
- The 8-lane tree's register mean at ss (3.935 ns) equals release 1.2's and
  meets the 4.0 ns target by 65 ps. Its late insertion at the clock tree
  stage (3.864 ns) lies 6 ps under the stop. Its second and third levels
  still drive about 1.1 mm of wire each, while the 4-lane tree's levels 2 to
  5 drive at most 0.6 mm each.
- Setup slack at ss is lower than release 1.3's (+0.610 against +0.836 ns
  at 4 lanes, +0.405 against +0.679 ns at 8). The worst 4-lane path is a
  lane multiplier whose launch register the new tree clocks 0.41 ns later
  than its capture register.
- ``dpm8`` stays about 20% over the requirements' 40,000 placed cells.
- Finding 25's figures of release 1.3 were measured again. Under release
  1.3's rules the six-pass rain run at ``+seed=39`` passes (worst gate
  70.6%) in the simulator of ``make bench``, and 6 of 300 seeds of it fail,
  not 25 (design review, section 5). The release 1.3 failure that the scene
  shows is therefore rain_gaps' seed 39 scene, run in six passes.
- The RTL comparison leaves some compare points to random cycles: 363 of
  27,170 at 4 lanes and 576 of 28,331 at 8 in runs r18 and r19. The number
  has moved from run to run in earlier releases.
- ``make congestion-map`` drew no heat map on the release 2.0 layouts,
  because the viewer reports the map as not populated without its window.
  The target left the build with release 2.1. The lag array channel's
  congestion with spares is therefore read from the flow's global route: 3
  gcell edges one track over at 4 lanes, none in the channel, and 10 at 8
  lanes, one of them in the lag array 16 um above a spare cluster (plan,
  section 10.5).

4.4 Rebuilding
--------------

Release 2.0 is rebuilt with release 2.1 by ``make release21`` (section 3.4),
on the way to the ECO blocks. ``RELEASE21_GOALS="signoff signoff-dpm8
handoff handoff-dpm8"`` judges release 2.0 itself with the make files of
``01b4704``.

The commits after ``1529143`` up to ``13851cf`` change only documents, run
records and the CI entry (``.ci/run``, which installs the Python layout
module and patch where they are missing). Release 2.1's commits add the ECO
blocks' files beside release 2.0's and change two scripts that release
2.0's build reads. The cell view script's new views left release 2.0's
synthesis and final DEFs byte for byte the same (run r20), and the floorplan
check's output without a list of used spares is unchanged. Run r21 judged
release 2.0 again at ``01b4704`` with run r19's verdicts and figures.

5 Release 1.3
=============

Release 1.3 is commit ``ad158d5``, with both blocks. It changes the KDP
function only: the range stage holds the PhiDP unwrap over low-SNR gates
(gate 0 excepted), and the tracker coasts over them as over REPLACED gates
(plan, sections 6.4, 6.5 and 9). Before, a run of receiver-noise gates
inside a rain cell re-seeded the tracker once outlier_run of them were
counted, and its random steps could wind the unwrap by a whole turn, so KDP
read zero after the gap. Moment words, flags, ray order, stream timing and
throughput are release 1.2's.

5.1 Changes
-----------

The change is an ECO on release 1.2's routed databases. The frozen sources
stay as they are, so ``make signoff`` and ``make signoff-dpm8`` at
``ad158d5`` still build and judge release 1.2. The RTL, model and testbench
changes are patches in ``eco/kdp_lowsnr/``, applied to a copy, and
``eco/kdp_lowsnr/kdp_lowsnr.tcl`` adds 9 cells to the 4-lane block and 8 to
the 8-lane one beside their loads, with every start cell locked. It rewires
only the nets whose pins changed. The layouts hold no spare cells, so the
ECO is not metal-only, and the new cells change the base layers. The blocks
are ``dpm_eco`` and ``dpm8_eco``, signed off by ``signoff/dpm_eco.toml`` and
``signoff/dpm8_eco.toml``. These include the locked limits unchanged and
freeze ports, pins, pin order, outline, clock tree and placement against
release 1.2.

.. image:: images/dpm_eco_cells.png
   :width: 70%

The crop above shows the 4-lane block's new cells (green) and their nets
(yellow) between the range stage's input register and the tracker's word
select. ``doc/images/dpm8_eco_cells.png`` shows the 8-lane block's. Both
were drawn in run r16 by ``make eco-picture BLOCK=dpm_eco`` (and
``BLOCK=dpm8_eco``). That target left the head's build with release 1.3's
ECO (``2416ce4``) and is kept at ``ad158d5``.

5.2 Runs and verdicts
---------------------

Run r16 ran the scene and the closure. The twelfth testbench run,
``rain_gaps``, fails the accuracy rule with release 1.2's RTL and model
(mean KDP error -86.4% and -67.4% in its two cells) and passes with release
1.3's (-0.8%, -2.6%), at both lane counts (``make eco-scene``). The closure
sign-off of both ECO blocks followed, with ``--record`` (rows in
``f0c7863``).

Run r17 was the release run, from two clean checkouts of ``ad158d5`` with
empty build folders and no ``HOME``, without ``--record``, with both ECO
hand-offs and then release 1.2's sign-offs in the same clones. The commits
after ``ad158d5`` add the ``make eco-scene`` target and its CI steps,
documents and run records. None changes a recipe or script that the ECO or
release 1.2 builds, sign-offs or hand-offs run.

``dpm8_eco`` is signed off with SIGNOFF PASS and 32 checks passed.
``dpm_eco`` is not signed off: SIGNOFF OPEN with 31 checks passed and only
its mutants row of ``signoff/pending`` open. The record check passed for
both (16 of 16), and every goal held: power 88.3 and 103.9 mW, 9 and 8 cells
added, none moved or removed. The last lines of run r17's two reports are:

.. code-block:: text

    SIGNOFF OPEN dpm_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
    SIGNOFF PASS dpm8_eco: 32 passed; not applicable: levels, faults

``make handoff-dpm-eco`` and ``make handoff-dpm8-eco`` built both hand-offs
in the same clones, with 30 checks each and the twin checks against release
1.2's LEF among them. Both manifests name ``ad158d5`` without uncommitted
changes. The same clones then ran release 1.2's own sign-offs, ``make
signoff`` and ``make signoff-dpm8``, which repeated release 1.2's verdicts
and figures: ``dpm`` SIGNOFF OPEN with 30 passed and only mutants open,
``dpm8`` SIGNOFF PASS with 31, record 16 of 16 each (run r17).

5.3 Closed and open
-------------------

Closed in release 1.3: the new KDP rules in both blocks, as an ECO with
every release 1.2 target held (timing at ss and ff in both modes, port
budgets, chains, outline, pins and SRAM positions, IR drop, hold buffers,
cell list, dwell and power goals), and the ECO targets (at most 60 cells
added, none moved or removed, the clock tree's cells, places and sinks
unchanged, the LEF equal to release 1.2's pin for pin). The twelfth
testbench run fails on the release 1.2 rules and passes on the new ones.
The equivalence proof of each ECO netlist against the patched RTL's netlist
was seen to fail on an ECO that moves only two of the decision bit's three
loads (run r16). The router rewired one clock leaf net of ``dpm_eco``
(``clknet_leaf_70_clk_core``, +1.8 ps at ss and +0.6 ps at ff at its 21
pins) and none of ``dpm8_eco``.

Open in release 1.3:

- ``dpm_eco``, mutants: 25 of 30 caught against a bar of 26, with release
  1.2's survivors (13, 16, 26, 30, 31), none in the ECO's logic
  (``signoff/pending``). ``dpm8_eco`` catches 27 of 30 (14, 26, 31).
- The ECO is not metal-only, since the layouts hold no spare cells, and the
  new cells change the base layers (plan, section 9.1).
- The tracker's slope update moves the slope the wrong way in backward
  passes (design review, finding 25). With six passes the released rain run
  fails at ``+seed=39`` under release 1.2's rules. Under release 1.3's it
  passes there (worst gate 70.6%) and fails at 6 of 300 seeds, and
  rain_gaps' seed 39 scene fails in six passes (measured again in run r18).
  The new run uses one pass, so the low-SNR rules over several passes are
  held only by the exact comparison with the model. Release 2.0 fixes it.
- The 4-lane clock tree's latency (4.489 ns at ss) is frozen with release
  1.2's layout. The plan's section 2.4 gives its cause, and release 2.0
  fixes it.
- ``dpm8_eco`` keeps ``dpm8``'s size, about 20% over the requirements'
  40,000 placed cells (48,144 placed before the tree and repair, 52,211
  final). The sustained-part power of the ECO blocks was not run.
- The random compare points of the RTL comparison move from run to run:
  ``dpm_eco`` 362 to 559 of 27,167 and ``dpm8_eco`` 575 to 799 of 28,328
  over runs r16 and r17 and a repeat of the release run from clean checkouts
  of ``47dd1d5``, which gave the same verdicts and figures otherwise.

5.4 Rebuilding
--------------

Release 1.3's files left the head with release 2.0, because its patches
apply only to release 1.2's sources. Releases 1.2 and 1.3 are each rebuilt
from their release commit in a clone beside the specification's lock, with
the commands below.

=======  ====================================  ==========================================================
Release  Commit                                Commands
=======  ====================================  ==========================================================
1.2      ``1b51603`` (also built by            ``make signoff``, ``make signoff-dpm8``, ``make handoff``,
         ``ad158d5``)                          ``make handoff-dpm8``
1.3      ``ad158d5``                           ``make signoff-dpm-eco``, ``make signoff-dpm8-eco``,
                                               ``make handoff-dpm-eco``, ``make handoff-dpm8-eco``
=======  ====================================  ==========================================================

Once the lock holds a later release's model and testbench, such a rebuild
fails its lock item alone, since releases 1.2 and 1.3 compare their own
model and bench with the lock's, and every other verdict stands (design
review, finding 29). No such rebuild has been run against a lock with
release 2.0's or a later release's files.

6 Release 1.2
=============

Release 1.2 is commit ``1b51603``, with both blocks. It clocks each SRAM
port only in the cycles in which it is accessed (plan, section 5.3). Port 0
is clocked through a clock gate enabled by its access strobe, and port 1
through a gate held shut in functional mode, both opened by scan_en. The
reason for the RTL change after freeze is the power report of release 1.1,
in which the ten SRAMs' clock edges, most of which accessed nothing, took
43 mW of the 4-lane block's 124 mW.

6.1 Runs and verdicts
---------------------

The runs of release 1.2 are listed below.

=====  ============  ======================================================================
Run    Commit        Result
=====  ============  ======================================================================
r12    ``7315d71``   closure of both blocks with ``--record`` (``e918da2`` holds its rows)
r13    ``e918da2``   first release run: both verdicts as expected, but ``make
                     handoff-dpm8`` failed its twin LEF check, since the 4-lane floorplan
                     had moved 204 of the block's 223 pins along their edges by the new
                     netlist's connections; from ``e096768`` the 4-lane floorplan takes
                     the released pins from the same list as the 8-lane one
r14    ``e096768``   ``dpm8`` SIGNOFF PASS; ``dpm`` SIGNOFF FAIL on its record check
                     alone, since the pinned layout has one more excepted endpoint (20,099)
                     than run r12's rows, which the check holds exactly; a partial sign-off
                     with ``--record`` wrote ``dpm``'s rows again (``1b51603``)
r15    ``1b51603``   the release run, from two clean checkouts with empty build folders
                     and no ``HOME``, without ``--record``, with both hand-offs
=====  ============  ======================================================================

``dpm8`` is signed off with SIGNOFF PASS and 31 checks passed. ``dpm`` is
not signed off: SIGNOFF OPEN with 30 checks passed and only the mutants row
of ``signoff/pending`` open. The record check passed for both (16 of 16),
and the power goals were met. The last lines of run r15's two reports are:

.. code-block:: text

    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

``make handoff`` (26 checks) and ``make handoff-dpm8`` (30, the twin LEF
checks among them) built both hand-offs in the same clones, and both
manifests name ``1b51603`` without uncommitted changes. The commits after
``1b51603`` change only documents, and none changes a file that the build or
sign-off reads.

6.2 Closed and open
-------------------

Closed in release 1.2: the SRAM clocks are gated in both blocks, with every
other target of release 1.1 held (timing at ss and ff in both modes, port
budgets, chains, outline, pins and SRAM positions, IR drop, hold buffers,
cell list, dwell goals). The power goals are met. The gated SRAM branches
are balanced against their capture registers (``make sram-clocks``, runs r12
and r14). The record rows of both blocks precede the release commit, so a
clean checkout of it gives the verdicts named here.

Open in release 1.2:

- ``dpm``, mutants: 25 of 30 caught against a bar of 26, with the survivors
  of release 1.1 (13, 16, 26, 30, 31), as ``signoff/pending`` gives with
  their effects. The 8-lane draw catches 27 of 30 (survivors 14, 26, 31).
  Survivors 26 and 31 now also add SRAM clock edges, which only the power
  shows. A test would have to count SRAM accesses inside the design, which
  the released bench does not do.
- ``dpm8``, size: 48,144 placed cells, about 20% over the requirements'
  40,000, as in release 1.1.
- Power: the three largest parts left outside the SRAM allowance are the
  SRAM clock edges of the accesses themselves, the registers and the lag
  array's arithmetic (run r12, section 5). None has a fix that changes no
  function and saves 2 mW, so none was made.
- The 4-lane clock tree of the pinned layout is deeper than release 1.1's.
  The hand-off SDC's clk_core reference latency at ss is 4.489 ns against
  3.573 ns, and a chip planned for release 1.1 must take its stream-port
  budgets again from the new value (integration notes, section 3.3).
- Weakness: the 4-lane pins equal release 1.1's because the floorplan reads
  the released list, and no check of the build compares the 4-lane LEF with
  release 1.1's. Run r14 made that comparison once, with
  ``scripts/check_handoff.py --twin-lef`` against release 1.1's LEF.
- Weakness, both blocks: sign-off's RTL comparison leaves some compare
  points to 20,000 random cycles rather than a proof, and their number moves
  from run to run: for ``dpm`` 361 of 27,167 in run r15 and 556 in run r17,
  and for ``dpm8`` 798 of 28,328 in runs r15 and r17 and 575 in a repeat of
  the release run from clean checkouts of ``1b51603``.

6.3 Rebuilding
--------------

Release 1.2 is rebuilt from ``1b51603``, or from ``ad158d5``, as section 5.4
gives.

7 Release 1.1
=============

Release 1.1 is the design of commit ``039f47d``, with both blocks, signed
off in run r11 (``runs/r11_release_1_1.rst``). It adds the 8-lane block
``dpm8`` in the released outline, with the released pins and SRAM
positions. The 4-lane block is unchanged: its synthesized netlist is
byte-identical to run r09's, its final DEF and LEF equal run r09's, and run
r11 passed sign-off's record check against run r09's figures.

7.1 Runs and verdicts
---------------------

Run r11 ran ``make signoff`` and ``make signoff-dpm8`` from two fresh clones
with empty build folders and no ``HOME``, side by side, in about 67 minutes
each. ``dpm8`` is signed off with SIGNOFF PASS and 30 checks passed (frozen,
levels, faults and record had nothing to judge, since the run wrote the
block's first record). ``dpm`` is not signed off: SIGNOFF OPEN with 30
checks passed, the record check against run r09's figures among them (16 of
16), and only the mutants row of ``signoff/pending`` open. DRC, LVS,
antenna, slack in both modes at three corners, clocks, IR drop, gate-level
simulation of both netlists, equivalence, coverage and the goals passed for
both blocks. The last lines of the two reports are:

.. code-block:: text

    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 30 passed; not applicable: frozen, levels, faults, record

Both verdicts hold from commit ``bc6be90``, the first that holds ``dpm8``'s
record rows in ``runs/signoff.csv``, up to ``0bf77e0``, the last commit of
release 1.1's documents. Run r11 wrote those rows with ``--record``, and
they were committed after ``039f47d``. A clean checkout of ``039f47d``
therefore gives SIGNOFF FAIL for ``dpm8`` on the record check alone, and the
8-lane hand-off manifest of run r11 names ``039f47d`` with uncommitted
changes, which are those rows. A clean checkout of ``039f47d`` gives ``dpm``
its verdict of run r11, SIGNOFF OPEN. The other commits after ``039f47d``
change only documents. A tag ``v1.1`` marks ``039f47d`` where tags are kept.

7.2 Closed and open
-------------------

Closed in release 1.1: the 8-lane block is built, laid out in the released
outline with the released pins and SRAM positions, and signed off. The lag
array's gate bank write never waits, at either lane count, which an
assertion in the RTL holds in every bench run of both blocks (it fails on a
copy whose wait register resets high, ``make assert-case``). The
sustained-part power of both blocks is measured (``make power-sustained``),
and the hand-off of either block holds its LEF to the other's.

Open in release 1.1:

- ``dpm``, mutants: 25 of 30 caught against a bar of 26 (the control-logic
  draw passes). The survivors 13, 16, 26, 30 and 31 change no port output by
  reading of the RTL, as ``signoff/pending`` says for each. 13, 26 and 31
  survive the 8-lane draw too (there 14, 26 and 31), where 27 of 30 are
  caught and the bar is met. The locked testbench could not change in this
  release, so no better test was added.
- ``dpm8``, size: 48,111 placed cells, about 20% over the requirements'
  40,000. That is the 8-lane estimate of about 48,000, for which the 8-lane
  limits set a ceiling of 96,000, and the reason that release 1.0 has 4
  lanes. It is not a met target of the 40,000-cell plan.
- Weakness, both blocks: sign-off's RTL comparison leaves some compare
  points to 20,000 random cycles rather than a proof. The count follows the
  proof's time limit and the machine's load. Over runs r07, r09 and r11 it
  was 361 to 571 of 27,147 for ``dpm`` (a rebuild of release 1.0 from a
  fresh clone gave 359), and 768 of 28,308 for ``dpm8`` in both runs r10 and
  r11.

7.3 Rebuilding
--------------

Release 1.1 is rebuilt from a clone of ``0bf77e0`` (or any commit from
``bc6be90`` on, up to it) by ``make signoff`` and ``make signoff-dpm8``,
with ``make handoff`` and ``make handoff-dpm8`` for the views. Its lock item compares the release's
own model and bench with the lock's, so beside the present lock that item
is expected to fail as in section 5.4. No run since r11 has rebuilt release
1.1.

8 Release 1.0
=============

Release 1.0 is commit ``24ce5bd``, the 4-lane block alone, signed off in run
r09 at commit ``0d3bae5``. The commits between them change only documents
and run records. A tag ``v1.0`` marks ``24ce5bd`` where tags are kept.

Run r09's closure sign-off (``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone without ``HOME``) gave SIGNOFF OPEN with 29 checks passed and
only the mutants row open (25 of 30 caught, bar 26), with setup +0.788 ns at
ss, hold +0.114 ns at ff, 124.26 mW and 44,376 placed cells. Its release run
on the same build gave SIGNOFF FAIL on the mutants alone, with 30 checks
passed and the record among them, since the release bars allow nothing open
(``runs/r09_closure_signoff.rst``). The last lines of the release run's
report are:

.. code-block:: text

    SIGNOFF FAIL dpm (not signed off): 30 passed; failed: mutants;
      not applicable: frozen, levels, faults

Release 1.0 is rebuilt from ``24ce5bd`` by ``make signoff`` and ``make
handoff``. Its 4-lane layout is also release 1.1's (run r11), so a rebuild
of release 1.1 gives it too (section 7.3).
