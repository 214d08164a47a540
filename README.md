# Kiltimagh-DPM moment processor (dpm, dpm8, dpm_89mhz)

The dual-polarization moment processor of a weather-radar signal processor,
as one hardened sky130 block. It takes one dwell at a time from the
beamformer on a 64-bit valid/ready stream (`clk_in`, 62.5 MHz), accumulates
lag-0, lag-1 and cross-correlation sums per gate in a bank of eight SRAMs,
derives reflectivity, ZDR, velocity, spectrum width, rhoHV and PhiDP with a
shared vectoring CORDIC, filters PhiDP along range, tracks KDP over up to six
passes per ray, and returns the results on a 128-bit stream (`clk_core`,
78.125 MHz, or 89.286 MHz in the faster grade). It uses sky130_fd_sc_hd on a
restricted cell list and ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

Three blocks are built from the same RTL, each a drop-in for the others in
the same outline, with the same pins at the same places, SRAM positions,
power grid, ports, clocks and modes:

- `dpm`, 4 multiplier lanes (4 cycles a sample), clk_core at 12.8 ns, the
  block of release 1.0;
- `dpm8`, 8 lanes (2 cycles a sample) at twice the dwell rate
  (`designs/dpm8.json` defines `DPM_LANES=8`);
- `dpm_89mhz`, the 4-lane block at the faster speed grade, clk_core at
  11.2 ns, so that a 512-gate, 8-pulse dwell takes 184 us in place of 210 us
  (`designs/dpm_89mhz.json`, constraints `constraints/dpm_89mhz_func.sdc`).

The head of the repository builds release 3.0 of all three (section Release
3.0): new layouts from one RTL that holds release 2.1's function (a
pass_count of 0 read as one pass), with output registers at the m_* pins and
a shorter KDP tracker loop. Releases 2.0 and 2.1 are rebuilt from release
2.1's commit `01b4704` by `make release21` (section Releases 2.0 and 2.1,
under Release 3.0), and releases 1.2 and 1.3 from their own commits (section
Releases 1.2 and 1.3, under Release 2.0).

![Routed layout of dpm_89mhz](doc/images/dpm_89mhz_layout.png)

The routed layout of release 3.0's faster grade, `dpm_89mhz`, from the
closure run r25, which the release run r26 rebuilt (north and south rows:
gate bank G0 to G7; east: ray SRAMs R0 and R1; signal wires on met2 to met4
shown), drawn by `make picture BLOCK=dpm_89mhz DPM_PICTURE_STAGE=6_final
DPM_PICTURE_WIRES=1 DPM_PICTURE_WIDTH=800`.

![Routed layout of dpm](doc/images/dpm_layout.png)
![Routed layout of dpm8](doc/images/dpm8_layout.png)

The routed layouts of release 2.0, the 4-lane block (top) and the 8-lane
block (below), built at `1529143` as the release run r19 rebuilt them, by
`flow/picture.tcl` as above; release 3.0's base grades have the same
floorplan.

![Spare clusters of dpm](doc/images/dpm_spares.png)

The spare clusters of the 4-lane block (green) over its placed cells (`make
spares-picture`); `doc/images/dpm8_spares.png` shows the 8-lane block's, on
the same grid, which every release 3.0 block keeps.

![Used spares and new wires of dpm_meco](doc/images/dpm_meco_spares.png)

Release 2.1's change in the 4-lane block (`make release21-pictures`, on the
layouts that `make release21` rebuilds): an overview of the nets that the
ECO routed again (yellow), above a close view of each group of used spares,
each spare in its own colour with its name, kind and rewired pins;
`doc/images/dpm8_meco_spares.png` shows the 8-lane block's.

## Targets

The release 3.0 columns come from the closure run r25 and the release run
r26 (clean clones, no `HOME`); the release 2.1 column gives the ECO blocks
of runs r20 and r21, which run r26 rebuilt from `01b4704`. Figures that rest
on the typical-only SRAM view are estimates.

| Target | Specification | dpm_89mhz (3.0) | dpm (3.0) | dpm8 (3.0) | dpm_meco / dpm8_meco (2.1) | State |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 31 checks (r26) | PASS, 31 checks (r26) | PASS, 31 checks (r26) | OPEN (mutants) / PASS (r21) | met, release 3.0 |
| clk_core setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | 11.2 ns (fast grade), 12.8 ns | +0.072 ns | +0.785 ns | +0.789 ns | +0.610 / +0.405 ns | met, all |
| Hold at ff_n40C_1v95 | met, both modes | +0.129 ns | +0.122 ns | +0.112 ns | +0.117 / +0.113 ns | met, all |
| Crossings and reset ports | half a clk_core period, listed | 5.6 ns bound | 6.4 ns | 6.4 ns | 6.4 ns | met, all |
| Port budgets | m_*, st_* 40% of the period; s_* 7.2 ns; scan_* 16 ns in shift | 4.48 ns | 5.1 ns | 5.1 ns | 5.1 ns | met, all |
| Scan | 8 balanced chains, clock gating, spare flops in the chains | 7 x 1,114 + 1,113 | 7 x 1,114 + 1,113 | 6 x 1,162 + 2 x 1,163 | as 2.0 | met, all |
| Static IR drop | at most 2% per rail; SRAM at 6.9 mW (fast grade) or 6 mW | 0.34% | 0.30% | 0.33% | 0.29% / 0.33% | met, all |
| Hold buffers | under 8% of cell area | 1.46% | 1.44% | 1.40% | 1.52% / 1.90% | met, all |
| Cell list | no instance outside it | audit passes on every netlist | the same | the same | the same | met, all |
| Dwell of 512 gates, 8 pulses | at most 16,500 cycles (4 lanes), 8,300 (8) | 16,396 (183.6 us) | 16,396 | 8,206 | 16,396 / 8,206 | met, all |
| Workload power, typical | at most 115 mW (fast grade, goal), 100 mW (dpm), 115 mW (dpm8) | 103.0 mW | 89.8 mW | 105.1 mW | 89.4 / 105.1 mW | met, all (estimates) |
| Sustained-part power, typical | reported | 104.7 mW, 0.34% / 0.35% | 91.2 mW, 0.29% / 0.30% | not run in r26 | 90.8 / 110.7 mW | reported |
| clk_core register mean at ss after routing | at most 4.0 ns | 3.658 ns | 3.538 ns | 3.835 ns (sign-off mean) | 3.459 / 3.935 ns | met, all |
| Spares | about 2%, no row site over 250 um from a cluster | 51 clusters, 1.71%, 227.6 um | 51 clusters | 51 clusters | 49 of 51 untouched | met, all |
| Outline and pins | 3260.02 x 2173.28 um; LEF equal to release 2.0's 4-lane LEF | equal pin for pin (r26) | equal pin for pin (r26) | equal to the 4-lane LEF (r25 build) | equal to 2.0's | met |
| Global route overflow | none (fast grade) | 0 gcell edges | 1 edge, one track | 4 edges, one track each | . | met for dpm_89mhz |
| Size | placed instances against 40,000 (plan estimate 48,000 for the fast grade) | 48,138 | 45,888 | 53,106 | 45,721 / 53,609 | dpm_89mhz and dpm about 15-20% over 40,000; dpm8 about 33% over |
| KDP accuracy | make kdp-sweep, 600 of 600 | 600 of 600 at `87805c2` (r23); `d3c531e` changes only the output unit | the same RTL | 600 of 600 (r23) | as 2.0 | met |
| Mutants | the grade's own draw, at least 26 of 30 | 27 of 30 | 27 of 30 | 28 of 30 | 25 of 30 / 27 of 30 | met, release 3.0 |

## Release 3.0

Release 3.0 is commit `a50a65a`. It adds the faster speed grade
`dpm_89mhz` (clk_core at 11.2 ns) and rebuilds `dpm` and `dpm8` from the
same RTL, which holds release 2.1's function from the release's first
commit (`a1e5b88`, which applied release 2.1's three patches to `rtl/`,
`model/` and `tb/`). The model and bench are locked for this release; no
test was changed.

What changed:

- Constraints: `constraints/dpm_func.sdc` (12.8 ns) and
  `constraints/dpm_89mhz_func.sdc` (11.2 ns) set the period and the m_* and
  st_* budget and read the common body, which derives the crossing and reset
  bound (half a period) and the scan bounds (one period). The hand-off SDC
  writes them as numbers (plan, section 12.1).
- RTL: m_data, m_last and m_valid leave registers at the pins, placed at the
  east edge in four columns; the KDP tracker's loop is shorter within its two
  cycles, at the same pace; the output unit's unused pointer code reads
  zeros. The stream's cycle timing is unchanged (plan, sections 12.2, 12.3).
- Flow: antenna repair splits a net that needs more than 20 diodes with a
  buffer; global routing keeps a smaller reserve on met1 to met3, so the
  faster grade routes with no overflow.
- Release 2.1's ECO machinery left the head; `make release21` rebuilds
  releases 2.0 and 2.1 from `01b4704`, and `make release21-pictures` redraws
  the used spares on a plain background.

The way to it, each run with its record in `runs/`: r22 (trial at 11.2 ns:
no unit with negative placed slack, sign-off passing all but the mutants
and record items), r23 (RTL freeze, placed slack +1.000 ns), r24 (first
closure), r25 (second closure after the equivalence fix, all three SIGNOFF
PASS) and r26 (the release run).

**`dpm_89mhz` and `dpm` are signed off: SIGNOFF PASS** in run r26, from
clean clones of `0696a6b` (which differs from `a50a65a` only by dpm8's
record rows), with both hand-offs built and their LEFs held pin for pin to
release 2.0's 4-lane LEF. **`dpm8` is signed off: SIGNOFF PASS** in run r26,
from a clean clone of the release commit `a50a65a`. The last lines of run
r26's reports:

```
SIGNOFF PASS dpm: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults
SIGNOFF FAIL dpm_meco (not signed off): 30 passed; failed: lock; open: mutants; not applicable: levels, faults
```

CI from a clean clone of `a50a65a` without `HOME` passed 33 of 33 steps in
725 s, the faster grade through placement with its own constraints among
them.

### Releases 2.0 and 2.1

Releases 2.0 and 2.1 are rebuilt from release 2.1's commit `01b4704`, which
holds release 2.0's sources and scripts with the metal-only ECO beside them.
`make release21` clones that commit into `RELEASE21_DIR` (`build/release21`
by default, or any empty folder) and runs `RELEASE21_GOALS` there with the
commit's own make files; the default goals are `signoff-dpm-meco
signoff-dpm8-meco handoff-dpm-meco handoff-dpm8-meco`, and `DPM_THREADS`
and `SIGNOFF_JOBS` pass through. Sign-off's lock item compares a project
with a `shared/lock` folder beside it: under `build/` there is none and the
item is not applicable, and a clone beside the specification's lock fails
it on `model/dpm_model.sv`, `tb/dpm_tb.sv` and
`signoff/dpm_89mhz.limits.toml`, since the lock holds release 3.0's files.
Every other verdict stands: in run r26 `dpm_meco` gave 30 passed, its
mutants row open and the lock failed, with the record check 16 of 16, and
both ECO hand-offs built with 30 checks passed. `dpm8_meco`'s sign-off was
killed for memory while four sign-offs ran at once, and its rerun had not
ended at landing, so no verdict of it is claimed. A failed sign-off stops
make, so the hand-off goal was run by a second call.

Open in release 3.0:

- The faster grade's setup margin is +0.072 ns at ss (run r25), against
  +0.451 ns on the layout of run r24 before the output unit's read guard and
  the new route reserve; it is met but thin, and no ECO stage was run on it.
- Size: 48,138 placed cells for the faster grade (plan estimate 48,000) and
  45,888 for `dpm`, both over the requirements' 40,000; `dpm8` 53,106.
- The base grades' global routes keep 1 and 4 gcell edges one track over the
  adjusted capacity, each with free tracks; they routed with 0 violations.
- Mutant survivors 13 (rtl/dpm_range.sv:202), 16 (rtl/dpm_lag_lanes.sv:83)
  and 26 (rtl/dpm_lag_array.sv:123) recur from release 2.0's draws; the new
  draws meet the bar, so they stand listed here, not as pending rows.
- The tracker change's placed gain (+0.154 ns over run r22's RTL) did not
  survive routing on the tracker's worst path (run r23).
- `dpm_meco`'s mutants (25 of 30) stay open at `01b4704`.
- `make check-tree-case` and `make handoff-twin-release12` need the
  repository's history and are not in CI.

## Release 2.1

Release 2.1 is commit `01b4704`; since release 3.0 it is rebuilt by `make
release21` (section Release 3.0). It reads a descriptor's pass_count of 0 as
one pass, in both blocks, by a metal-only change of release 2.0's routed
layouts that uses spare cells alone (plan, sections 4.2 and 11). Under
release 2.0 such a descriptor set `st_error` and stayed invalid, and the data
packet after it was dropped, so the dwell lost its moments. The ECO blocks
are `dpm_meco` and `dpm8_meco`; a chip that holds release 2.0 changes its
mcon, met1 to met4 and via to via3 masks and nothing else (integration
notes, section 15).

- The head keeps release 2.0's RTL, model, bench and scripts; the RTL,
  model and bench changes are the patches in `eco/pass_zero/`, which make
  applies to a copy. `make signoff` and `make signoff-dpm8` still build and
  judge release 2.0, and the locked files are release 2.0's.
- `eco/pass_zero/pass_zero.tcl` runs on release 2.0's final database, built
  in the same run. It traces back from field_bad and from the ray
  descriptors' pass_count[0] registers, ties the range check's zero-count
  term off from a spare tie cell (low at 4 lanes, high at 8), and builds
  `pass_count[0] | ~(pass_count[1] | pass_count[2])` for the ray registers'
  reset gate from one spare NOR2 and one spare OR2. It routes only the 8 nets
  whose pins changed; no cell is added, removed, resized or moved.
- The patched bench drops error case 17, gives case 25 pass_count 7, and
  sends a 40-gate dwell with pass_count 1 and then 0 in the errors run, with
  its own checks; `make pass-zero-scene` shows that dwell failing on release
  2.0's RTL (`st_error` set, its ray lost) and passing on the patched RTL.

The way to it, each run with its record in `runs/`:

- r20: the closure run (`--record`, rows in `81a152f`). Release 2.0 was
  rebuilt with the new cell views (58 hidden contacts in 17 cells) and came
  out byte for byte the same; `dpm8_meco` gave SIGNOFF PASS and `dpm_meco`
  failed on its mutants draw alone (25 of 30, the survivors of every earlier
  draw), which now has its own pending row.
- r21, the release run, from two clean checkouts of `01b4704` with empty
  build folders and no `HOME`, without `--record`: in one, `make
  signoff-dpm-meco`, `make handoff-dpm-meco`, `make signoff` and `make
  handoff`; in the other the same for the 8-lane blocks. A first attempt at
  `871e097` stopped in the ECO blocks' own checks, whose GDS comparison found
  no release 2.0 GDS in a clean build folder; `01b4704` builds it first.

**`dpm8_meco` is signed off: SIGNOFF PASS**, 32 checks passed. **`dpm_meco`
is not signed off: SIGNOFF OPEN**, 31 checks passed, with only its mutants
row of `signoff/pending` open (25 of 30, bar 26). Release 2.0, judged again
in the same clones, gave its verdicts and figures of run r19 again. The last
lines of run r21's four reports:

```
SIGNOFF OPEN dpm_meco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
SIGNOFF PASS dpm8_meco: 32 passed; not applicable: levels, faults
SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults
```

The record check passed 16 of 16 in all four. In both ECO blocks the frozen
check found 0 changes in each of its seven items, the goals cells_added,
cells_removed, cells_resized and cells_moved read 0, and DRC, LVS, routing
and antenna passed. `make handoff-dpm-meco` and `make handoff-dpm8-meco`
built both hand-offs in the same clones (30 checks each, the twin check
against release 2.0's LEF among them), and both manifests name `01b4704`
without uncommitted changes; `make handoff` and `make handoff-dpm8` built
release 2.0's again.

The ECO's slack on the paths it touches, from its own reports (flow's
extraction; setup at ss, hold at ff):

| Paths | dpm 2.0 | dpm_meco 2.1 | dpm8 2.0 | dpm8_meco 2.1 |
|---|---|---|---|---|
| range check, setup under the 6.4 ns crossing bound | +1.114 ns | +1.114 ns | +1.180 ns | +1.209 ns |
| range check, hold | +1.241 ns | +1.240 ns | +1.127 ns | +1.128 ns |
| ray pass_count[0] registers, setup | +7.436 ns | +7.436 ns | +8.321 ns | +8.320 ns |
| ray pass_count[0] registers, hold | +0.206 ns | +0.382 ns | +0.306 ns | +0.470 ns |

Sign-off's worst setup and hold slack of both ECO blocks equal release
2.0's, so the change takes none of the margin. What limits setup is the
clock tree, which a metal-only change cannot touch: the worst 4-lane path,
`u_lag/u_lanes.multiplier[3][2]` to `u_lag/u_lanes.products[27]` at
+0.610 ns, has its launch register clocked at 3.548 ns and its capture
register at 3.124 ns, 0.42 ns apart, and the 8-lane one selects the slope
gain into `u_kdp/u_tracker.stage1_slope_gain[5]` (+0.405 ns). No clock net's
wiring changed (0 of 1,093 and 0 of 1,203 clock nets), so every clock
insertion is release 2.0's.

Closed in release 2.1: pass_count 0 read as one pass in both blocks, by
spares alone, with every release 2.0 target held (setup, hold, the crossing
bound, port budgets, chains, IR drop, hold buffers, cell list, dwell goals,
power goals of 100 and 115 mW, and the sustained-part power: 90.8 mW with
0.29% / 0.30% drop and 110.7 mW with 0.34% / 0.35%, `make power-sustained`
on the ECO blocks in the working checkout at `7ef1d6d` and `01b4704`);
frozen ports, pins, pin order, outline, clock tree, placement and base
layers; the GDS comparison with its bad case; the floorplan check's spare
items with the list of used spares and its bad case; the cell views' search
for hidden contacts in every approved cell (`make cell-views-case`).

Open in release 2.1:

- `dpm_meco`, mutants: 25 of 30 caught against a bar of 26, the same
  survivors as `dpm`'s (`signoff/pending`, row `dpm_meco:mutants:all`); no
  survivor lies in the patched lines. The 8-lane draw catches 27 of 30.
- Setup margins stay those of release 2.0, limited by the tree as above.
- `dpm8_meco` stays about 20% over the requirements' 40,000 placed cells.
- The cell views' search compares contacts under met1 signal pins; contacts
  under met1 obstructions (321 in 53 cells) are left out. Sign-off's DRC
  reads the kit's cell layouts merged with the routes, so a wire too close
  to such a contact fails there, as xor2_2's did in run r18; the router
  works from the LEF view, so such a fault is found only at sign-off. Every
  layout signed off since has passed it.
- `make congestion-map` left the build: the open viewer drew no heat map
  without its window. Congestion is read from the flow's global route; the
  ECO's incremental global route left 3 gcell edges over at 4 lanes and 1
  at 8, those of release 2.0's route.
- The slack table above comes from the flow's extraction in the ECO script,
  not from sign-off's, which reports the worst paths alone.
- `make check-tree-case` and `make handoff-twin-release12` need the
  repository's history and are not in CI.

The commits after `01b4704` change only documents, run records and the
order of two CI steps (`cfc2389`), which no build, sign-off or hand-off reads.

## Release 2.0

Release 2.0 is commit `1529143`, with both blocks rebuilt from RTL in the
outline, pins, SRAM places, grid, ports, clocks, modes and constraints of
release 1.2, so that a chip takes it in place of release 1.3 (plan, section
10). It changes three things.

- The KDP tracker keeps release 1.3's low-SNR rules and takes a new slope
  update, s = s + ((dir * g2 * e) >>> 2), with the sign applied before the
  shift under the direction in which stage 1 predicted the gate (plan,
  sections 6.5 and 10.1). Before, the slope moved the wrong way in backward
  passes (review finding 25). Moment words, flags, ray order, stream timing
  and throughput do not change; only KDP values of dwells of more than one
  pass do. The reason for the RTL change after freeze is that finding and
  its failing scene.
- Each block holds 51 clusters of 16 spare cells with their tie cells,
  placed by `flow/spares.tcl` before global placement, so that a later
  change can be made in metal alone (plan, section 10.2).
- The clk_core root buffer stands 16 um from the pin, and the tree is built
  with and without regard to timing, keeping the lower register mean at ss;
  the clock tree stage stops above 3.87 ns of late insertion (plan, section
  10.3).

The model and the testbench's top file were out of the lock for this
release. Their changes landed in commits of their own (`cbc966f`, release
1.3's rules; `7febb00`, release 2.0's slope update and six-pass rain_gaps)
ahead of the RTL's (`aa84a4c`), and the record of run r18 gives both diffs
against release 1.3's patched files. The other bench files are unchanged.
The bench keeps its twelve runs; rain and rain_gaps each run the scene that
seed 39 draws as a second dwell.

The way to it, each run with its record in `runs/`:

- r18: `make kdp-scene` shows rain_gaps' seed 39 scene in six passes failing
  the accuracy rule under release 1.3's slope update (cell 1 mean KDP error
  -96.7%) and passing under release 2.0's (worst gate 7.0%), and a stage 2
  that reads the live direction failing the gates run on 18 words; `make
  kdp-sweep` passed 600 of 600 runs on the 4-lane RTL; then the closure
  sign-off of both blocks with `--record`, which failed only routing and DRC
  (and `dpm`'s listed mutants) on three mcon spacing faults at spare XORs in
  each block. Their cause was a contact that the xor2_2 LEF omits; the cell
  views now carry it (`217e44b`), and placement and synthesis did not change.
- r19, the release run, from two clean checkouts of `1529143` with empty
  build folders and no `HOME`, without `--record`, with both hand-offs, the
  twin check against release 1.2's LEF and the sustained-part power in the
  same clones.

**`dpm8` is signed off: SIGNOFF PASS**, 31 checks passed. **`dpm` is not
signed off: SIGNOFF OPEN**, 30 checks passed, with only the mutants row of
`signoff/pending` open. The record check passed for both (16 of 16), the
routing and DRC checks passed with the amended cell view, and both power
goals were met. The last lines of run r19's two reports:

```
SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults
```

`make handoff` (26 checks) and `make handoff-dpm8` (30, the twin check
against the 4-lane LEF among them) built both hand-offs in the same clones,
and both manifests name `1529143` without uncommitted changes. `make
handoff-twin-release12` then held the 4-lane LEF to release 1.2's, rebuilt
from `1b51603`: 223 pins with the same names, directions and 379 shapes, in
the same outline. The sustained part of the workload run took 90.8 mW at
4 lanes with 0.29% and 0.30% drop on VDD and VSS (`make power-sustained`,
run r19), and 110.7 mW at 8 lanes with 0.34% and 0.35%. The 8-lane seed
sweep (`make kdp-sweep BLOCK=dpm8`) passed 600 of 600 runs at `1529143`.

Closed in release 2.0: the slope update in both blocks, with the seed 39
scene failing under release 1.3's rules and passing under release 2.0's and
a live-direction case that fails; the 300-seed sweeps of six-pass rain and
rain_gaps without a failure at either lane count; spare cells in both blocks (51
clusters, 816 spares and 51 ties, every row site within 227.6 um of a
cluster, tie wires on met1 to met3, 102 spare flops on the ungated tree and
in the chains), each item checked by the floorplan check with its bad case;
the clock root at the pin, with a register mean at ss of 3.459 ns at 4 lanes
(release 1.2: 4.489 ns) and 3.935 ns at 8 lanes; every release 1.3 target of
both blocks.

Open in release 2.0:

- `dpm`, mutants: 25 of 30 caught against a bar of 26. The survivors sit at
  the same lines as in every earlier draw, none in the new logic
  (`signoff/pending`); the 8-lane draw catches 27 of 30.
- The 8-lane tree's register mean at ss (3.935 ns) equals release 1.2's and
  meets the 4.0 ns target by 65 ps; its late insertion at the clock tree
  stage (3.864 ns) lies 6 ps under the stop. Its second and third levels
  still drive about 1.1 mm of wire each. The 4-lane tree's levels 2 to 5
  drive at most 0.6 mm each.
- Setup slack at ss is lower than release 1.3's (+0.610 against +0.836 ns at
  4 lanes, +0.405 against +0.679 ns at 8): the worst 4-lane path is a lane
  multiplier whose launch register is clocked 0.41 ns later than its capture
  register by the new tree.
- `dpm8` stays about 20% over the requirements' 40,000 placed cells.
- The finding 25 figures of release 1.3 were measured again: under release
  1.3's rules the six-pass rain run at `+seed=39` passes (worst gate 70.6%)
  in the simulator of `make bench`, and 6 of 300 seeds of it fail, not 25
  (design review, section 5). The release 1.3 failure that the scene shows is
  therefore rain_gaps' seed 39 scene, run in six passes.
- The RTL comparison leaves some compare points to random cycles: 363 of
  27,170 at 4 lanes and 576 of 28,331 at 8 in runs r18 and r19; the number
  has moved from run to run in earlier releases.
- `make congestion-map` drew no heat map on the release 2.0 layouts (the
  viewer reports it as not populated without its window; the target left
  the build with release 2.1), so the lag array
  channel's congestion with spares is read from the flow's global route: 3
  gcell edges one track over at 4 lanes, none in the channel, and 10 at 8
  lanes, one of them in the lag array 16 um above a spare cluster (plan,
  section 10.5).

The commits after `1529143` up to `13851cf` change only documents, run
records and the CI entry (`.ci/run`, which installs the Python layout module
and patch where they are missing). Release 2.1's commits add the ECO blocks'
files beside release 2.0's and change two scripts that release 2.0's build
reads: the cell view script, whose new views left release 2.0's synthesis
and final DEFs byte for byte the same (run r20), and the floorplan check,
whose output without a list of used spares is unchanged. Run r21 judged
release 2.0 again at `01b4704` with run r19's verdicts and figures.

### Releases 1.2 and 1.3

Release 1.2's and release 1.3's files left the head: release 1.3's patches
apply only to release 1.2's sources. Each is rebuilt from its release commit
in a clone that stands beside the lock of the specification:

| Release | Commit | Commands |
|---|---|---|
| 1.2 | `1b51603` (also built by `ad158d5`) | `make signoff`, `make signoff-dpm8`, `make handoff`, `make handoff-dpm8` |
| 1.3 | `ad158d5` | `make signoff-dpm-eco`, `make signoff-dpm8-eco`, `make handoff-dpm-eco`, `make handoff-dpm8-eco` |

Once the lock holds release 2.0's model and testbench, such a rebuild fails
its lock item alone, since release 1.2 and 1.3 compare their own model and
bench with release 2.0's; every other verdict stands (design review,
finding 29). No such rebuild was run against a lock with release 2.0's files.

## Release 1.3

Release 1.3 is commit `ad158d5`, with both blocks; the targets named in
this section are those of that commit. It changes the KDP
function only: the range stage holds the PhiDP unwrap over low-SNR gates
(gate 0 excepted) and the tracker coasts over them as over REPLACED gates
(plan, sections 6.4, 6.5 and 9). Before, a run of receiver-noise gates
inside a rain cell re-seeded the tracker once outlier_run of them were
counted, and its random steps could wind the unwrap by a whole turn, so KDP
read zero after the gap. Moment words, flags, ray order, stream timing and
throughput are release 1.2's.

The change is an ECO on release 1.2's routed databases: the frozen sources
stay as they are (`make signoff` and `make signoff-dpm8` still build and
judge release 1.2), the RTL, model and testbench changes are patches in
`eco/kdp_lowsnr/` applied to a copy, and `eco/kdp_lowsnr/kdp_lowsnr.tcl`
adds 9 cells to the 4-lane block and 8 to the 8-lane one beside their loads,
with every start cell locked, and rewires only the nets whose pins changed.
The layouts hold no spare cells, so the ECO is not metal-only: it changes
the base layers at the new cells. The blocks are `dpm_eco` and `dpm8_eco`,
signed off by `signoff/dpm_eco.toml` and `signoff/dpm8_eco.toml`, which
include the locked limits unchanged and freeze ports, pins, pin order,
outline, clock tree and placement against release 1.2.

![New cells of the 4-lane ECO](doc/images/dpm_eco_cells.png)

The crop above (`make eco-picture BLOCK=dpm_eco`, run r16) shows the 4-lane
block's new cells (green) and their nets (yellow) between the range stage's
input register and the tracker's word select; `doc/images/dpm8_eco_cells.png`
shows the 8-lane block's.

The way to it, each run with its record in `runs/`:

- r16: the twelfth testbench run, `rain_gaps`, fails the accuracy rule with
  release 1.2's RTL and model (mean KDP error -86.4% and -67.4% in its two
  cells) and passes with release 1.3's (-0.8%, -2.6%), at both lane counts
  (`make eco-scene`); then the closure sign-off of both ECO blocks with
  `--record` (rows in `f0c7863`);
- r17, the release run, from two clean checkouts of `ad158d5` with empty
  build folders and no `HOME`, without `--record`, with both ECO hand-offs
  and then release 1.2's sign-offs in the same clones.

The commits after `ad158d5` add the `make eco-scene` target and its CI
steps, documents and run records; none changes a recipe or script that the
ECO or release 1.2 builds, sign-offs or hand-offs run.

**`dpm8_eco` is signed off: SIGNOFF PASS**, 32 checks passed. **`dpm_eco`
is not signed off: SIGNOFF OPEN**, 31 checks passed, with only its mutants
row of `signoff/pending` open. The record check passed for both (16 of 16),
and every goal held: power 88.3 and 103.9 mW, 9 and 8 cells added, none
moved or removed. The last lines of run r17's two reports:

```
SIGNOFF OPEN dpm_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
SIGNOFF PASS dpm8_eco: 32 passed; not applicable: levels, faults
```

`make handoff-dpm-eco` and `make handoff-dpm8-eco` built both hand-offs in
the same clones (30 checks each, the twin checks against release 1.2's LEF
among them), and both manifests name `ad158d5` without uncommitted changes.
After the hand-offs, the same clones ran release 1.2's own sign-offs,
`make signoff` and `make signoff-dpm8`, which repeated release 1.2's
verdicts and figures: `dpm` SIGNOFF OPEN with 30 passed and only mutants
open, `dpm8` SIGNOFF PASS with 31, record 16 of 16 each (run r17).

Closed in release 1.3: the new KDP rules in both blocks, as an ECO with
every release 1.2 target held (timing at ss and ff in both modes, port
budgets, chains, outline, pins and SRAM positions, IR drop, hold buffers,
cell list, dwell and power goals); the ECO targets (at most 60 cells added,
none moved or removed, the clock tree's cells, places and sinks unchanged,
the LEF equal to release 1.2's pin for pin); the twelfth testbench run,
which fails on the release 1.2 rules and passes on the new ones; the
equivalence proof of each ECO netlist against the patched RTL's netlist,
which was seen to fail on an ECO that moves only two of the decision bit's
three loads (run r16). The router rewired one clock leaf net of `dpm_eco`
(`clknet_leaf_70_clk_core`, +1.8 ps at ss and +0.6 ps at ff at its 21
pins) and none of `dpm8_eco`.

Open in release 1.3:

- `dpm_eco`, mutants: 25 of 30 caught against a bar of 26, with release
  1.2's survivors (13, 16, 26, 30, 31), none in the ECO's logic
  (`signoff/pending`); `dpm8_eco` catches 27 of 30 (14, 26, 31).
- The ECO is not metal-only, since the layouts hold no spare cells: the new
  cells change the base layers (plan, section 9.1).
- The tracker's slope update moves the slope the wrong way in backward
  passes (review finding 25): with six passes the released rain run fails at
  `+seed=39` under release 1.2's rules; under release 1.3's it passes there
  (worst gate 70.6%) and fails at 6 of 300 seeds, and rain_gaps' seed 39
  scene fails in six passes (measured again in run r18). The new run uses
  one pass, so the low-SNR rules over several passes are held only by the
  exact comparison with the model. Fixed in release 2.0.
- The 4-lane clock tree's latency (4.489 ns at ss) is frozen with release
  1.2's layout; the plan's section 2.4 gives its cause, and release 2.0
  fixes it.
- `dpm8_eco` keeps `dpm8`'s size, about 20% over the requirements' 40,000
  placed cells (48,144 placed before the tree and repair, 52,211 final); the
  sustained-part power of the ECO blocks was not run.
- The random compare points of the RTL comparison move from run to run:
  `dpm_eco` 362 to 559 of 27,167 and `dpm8_eco` 575 to 799 of 28,328 over
  runs r16 and r17 and a repeat of the release run from clean checkouts of
  `47dd1d5`, which gave the same verdicts and figures otherwise.


## Release 1.2

Release 1.2 is commit `1b51603`, with both blocks. It clocks each SRAM
port only in the cycles in which it is accessed (plan, section 5.3): port 0
through a clock gate enabled by its access strobe, port 1 through a gate
held shut in functional mode, both opened by scan_en. The reason for the RTL
change after freeze is the power report of release 1.1, in which the ten
SRAMs' clock edges, most of which accessed nothing, took 43 mW of the 4-lane
block's 124 mW. The way to it, each run with its record in `runs/`:

- r12, closure run of both blocks with `--record` (`e918da2` holds its
  rows);
- r13, first release run from `e918da2`: both verdicts as expected, but
  `make handoff-dpm8` failed its twin LEF check, since the 4-lane floorplan
  had moved 204 of the block's 223 pins along their edges, placing them by
  the new netlist's connections; from `e096768` the 4-lane floorplan takes
  the released pins from the same list as the 8-lane one;
- r14, release run from `e096768`: `dpm8` SIGNOFF PASS; `dpm` SIGNOFF FAIL
  on its record check alone, since the pinned layout has one more excepted
  endpoint (20,099) than run r12's rows, which the check holds exactly; a
  partial sign-off with `--record` on that layout wrote `dpm`'s rows again
  (`1b51603`);
- r15, the release run, from two clean checkouts of `1b51603` with empty
  build folders and no `HOME`, without `--record`, and both hand-offs in
  the same clones.

The commits after `1b51603` change only documents; none changes a file
that the build or sign-off reads.

**`dpm8` is signed off: SIGNOFF PASS**, 31 checks passed. **`dpm` is not
signed off: SIGNOFF OPEN**, 30 checks passed, with only the mutants row of
`signoff/pending` open. The record check passed for both (16 of 16), and
the power goals were met. The last lines of run r15's two reports:

```
SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults
```

`make handoff` (26 checks) and `make handoff-dpm8` (30, the twin LEF
checks among them) built both hand-offs in the same clones, and both
manifests name `1b51603` without uncommitted changes.

Closed in release 1.2: the SRAM clocks are gated in both blocks, with every
other target of release 1.1 held (timing at ss and ff in both modes, port
budgets, chains, outline, pins and SRAM positions, IR drop, hold buffers,
cell list, dwell goals); the power goals are met; the gated SRAM branches
are balanced against their capture registers (`make sram-clocks`, runs r12
and r14); the record rows of both blocks precede the release commit, so
that a clean checkout of it gives the verdicts named here.

Open in release 1.2:

- `dpm`, mutants: 25 of 30 caught against a bar of 26, with the survivors of
  release 1.1 (13, 16, 26, 30, 31), as `signoff/pending` gives with their
  effects; the 8-lane draw catches 27 of 30 (survivors 14, 26, 31). 26 and
  31 now also add SRAM clock edges, which only the power shows; a test
  would have to count SRAM accesses inside the design, which the released
  bench does not do.
- `dpm8`, size: 48,144 placed cells, about 20% over the requirements'
  40,000, as in release 1.1.
- Power: the three largest parts left outside the SRAM allowance are the
  SRAM clock edges of the accesses themselves, the registers and the lag
  array's arithmetic (run r12, section 5). None has a fix that changes no
  function and saves 2 mW, so none was made.
- The 4-lane clock tree of the pinned layout is deeper than release 1.1's:
  the hand-off SDC's clk_core reference latency at ss is 4.489 ns against
  3.573 ns, and a chip planned for release 1.1 must take its stream-port
  budgets again from the new value (integration notes, section 3.3).
- Weakness: the 4-lane pins equal release 1.1's because the floorplan reads
  the released list; no check of the build compares the 4-lane LEF with
  release 1.1's; run r14 made that comparison once, with
  `scripts/check_handoff.py --twin-lef` against release 1.1's LEF.
- Weakness, both blocks: sign-off's RTL comparison leaves some compare
  points to 20,000 random cycles rather than a proof, and their number moves
  from run to run: for `dpm` 361 of 27,167 in run r15 and 556 in run r17,
  and for `dpm8` 798 of 28,328 in runs r15 and r17 and 575 in a repeat of
  the release run from clean checkouts of `1b51603`.

## Release 1.1

Release 1.1 is the design of commit `039f47d`, with both blocks, signed off
in run r11 (`runs/r11_release_1_1.rst`). Both of its verdicts hold from
commit `bc6be90` on, the first that holds `dpm8`'s record rows in
`runs/signoff.csv`, up to `0bf77e0`, the last commit of release 1.1's
documents. Run r11 wrote those rows with `--record`, and they were committed
after `039f47d`; sign-off's record check reads them. A clean checkout of
`039f47d` therefore gives SIGNOFF FAIL for `dpm8` on the record check alone
(`runs/signoff.csv` there holds no `dpm8` row), and the 8-lane hand-off
manifest of run r11 names `039f47d` with uncommitted changes, which are those
rows. A clean checkout of `039f47d` gives `dpm` its verdict of run r11,
SIGNOFF OPEN. The other commits after `039f47d` change only documents. A tag
`v1.1` marks `039f47d` where tags are kept.

**`dpm8` is signed off: SIGNOFF PASS**, 30 checks passed (frozen, levels,
faults and record had nothing to judge, since the run wrote the block's first
record). **`dpm` is not signed off: SIGNOFF OPEN**, 30 checks passed with
the record check against run r09's figures among them (16 of 16), and only
the mutants row of `signoff/pending` open. DRC, LVS, antenna, slack in both
modes at three corners, clocks, IR drop, gate-level simulation of both
netlists, equivalence, coverage and the goals passed for both blocks. The
last lines of the two reports:

```
SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 30 passed; not applicable: frozen, levels, faults, record
```

To build each block from a clean checkout: `make signoff` (4 lanes) and
`make signoff-dpm8` (8 lanes), about 67 minutes each when run side by side
(run r11), and `make handoff` and `make handoff-dpm8` for the views.

Open in release 1.1:

- `dpm`, mutants: 25 of 30 caught against a bar of 26 (the control-logic
  draw passes). The survivors 13, 16, 26, 30 and 31 change no port output by
  reading of the RTL, as `signoff/pending` says for each. 13, 26 and 31
  survive the 8-lane draw too (there 14, 26 and 31), where 27 of 30 are
  caught and the bar is met. The locked testbench may not change in this
  release, so no better test was added.
- `dpm8`, size: 48,111 placed cells, about 20% over the requirements'
  40,000. That is the 8-lane estimate of about 48,000 for which the 8-lane
  limits set a ceiling of 96,000, and the reason that release 1.0 has 4
  lanes; it is not a met target of the 40,000-cell plan.
- Weakness, both blocks: sign-off's RTL comparison leaves some compare
  points to 20,000 random cycles rather than a proof. The count follows the
  proof's time limit and the machine's load: over runs r07, r09 and r11 it
  was 361 to 571 of 27,147 for `dpm` (a rebuild of release 1.0 from a fresh
  clone gave 359), and 768 of 28,308 for `dpm8` in both runs r10 and r11.

Closed in release 1.1: the 8-lane block is built, laid out in the released
outline with the released pins and SRAM positions, and signed off; the lag
array's gate bank write never waits, at either lane count, which an
assertion in the RTL now holds in every bench run of both blocks (it fails on
a copy whose wait register resets high, `make assert-case`), and the comment
above that logic says why; the sustained-part power of both blocks is
measured (`make power-sustained`); the hand-off of either block holds its
LEF to the other's. The 4-lane block is unchanged: its synthesized netlist is
byte-identical to run r09's, its final DEF and LEF equal run r09's, and run
r11 passed sign-off's record check against run r09's figures.

## Release 1.0

Release 1.0 is commit `24ce5bd` (4 lanes), signed off in run r09 at commit
`0d3bae5`; the commits between them change only documents and run records.
A tag `v1.0` marks it where tags are kept. Run r09 gave SIGNOFF OPEN with
29 checks passed and only the mutants row open, and its release run SIGNOFF
FAIL on the mutants alone (`runs/r09_closure_signoff.rst`).

## Building

The project needs the machine's EDA tools (see `tools/README.rst` for the
synthesis, place-and-route, simulation and equivalence tools, their versions
and which one runs each step), the sky130A kit in `$PDK_ROOT`, Verilator,
OpenROAD and KLayout, and the sign-off command `signoff`. Everything is
rebuilt from the committed files into `build/` (`build/dpm8` for the 8-lane
block, `build/dpm_89mhz` for the faster grade). Every target takes
`BLOCK=dpm8` or `BLOCK=dpm_89mhz`.

| Command | Result |
|---|---|
| `make` | the 4-lane block: synthesis and every layout stage to the final GDS in `build/pnr`, about 6 minutes |
| `make dpm8` | the same for the 8-lane block, in `build/dpm8/pnr` |
| `make signoff` | the 4-lane block: the own checks with their bad cases, then the whole `signoff` run, about 60 minutes |
| `make signoff-dpm8` | the same for the 8-lane block |
| `make handoff` | the 4-lane hand-off views in `build/handoff`, their manifest and their consistency check |
| `make handoff-dpm8` | the 8-lane views in `build/dpm8/handoff`, with the check that holds their LEF to the 4-lane block's |
| `make handoff-twin-release12` | after `make handoff`: the 4-lane LEF held pin for pin to release 1.2's, rebuilt from its release commit (needs the repository's history) |
| `make dpm-89mhz`, `make signoff-dpm-89mhz`, `make handoff-dpm-89mhz` | the faster grade at 11.2 ns: its layout in `build/dpm_89mhz/pnr`, its own checks and whole `signoff` run, its hand-off views in `build/dpm_89mhz/handoff` with the LEF held pin for pin to release 2.0's 4-lane LEF (every target also takes `BLOCK=dpm_89mhz`) |
| `make handoff-twin-release20` | after `make handoff` (any `BLOCK`): the hand-off LEF held pin for pin to release 2.0's 4-lane LEF, rebuilt at `01b4704` by `make release21` |
| `make release21` | releases 2.0 and 2.1 rebuilt and judged with the make files of `01b4704`, in `RELEASE21_DIR` (default `build/release21`); `RELEASE21_GOALS` names the goals (default: sign-off and hand-off of both ECO blocks) |
| `make release21-pictures` | the used spares and rewired nets of both release 2.1 layouts, into `doc/images/dpm_meco_spares.png` and `dpm8_meco_spares.png` |
| `make unit-paths` | setup slack at ss by unit on one stage's database (`UNIT_STAGE`, default `3_place`), with the clock skew on each unit's worst path |
| `make cell-views-case` | the cell views' search for hidden contacts, on its bad case |
| `make kdp-scene` | rain and rain_gaps under release 1.3's slope update (must fail the accuracy rule) and release 2.0's (must pass), and a tracker that reads the live direction (must fail the words) |
| `make kdp-sweep` | outside CI: 300 seeds each of six-pass rain and rain_gaps on the RTL; lists every failure |
| `make check-tree`, `make check-tree-case` | the clock tree stage's 3.87 ns stop on the block's tree, and on release 1.2's 4-lane tree rebuilt from its commit, where it must fail |
| `make tracker-loop` | worst setup path at ss into each register group of the KDP tracker's loop |
| `make spares-picture` | the spare clusters over the placed layout, into `doc/images/` |
| `make power-sustained` | power and static drop over the sustained part of the workload run (`BLOCK=dpm8` for the 8-lane block) |
| `make throughput` | where the sample stream waits in the workload run, and the KDP tracker's pace |
| `make sram-clocks` | the gated SRAM clocks of the final layout at ss and ff: clk0 against the read-capture registers, gate enable setup slack, hold at the SRAM inputs |
| `make power-split` | sign-off's workload power split into SRAM Liberty power, SRAM allowance, clock tree, registers and other logic (after a sign-off run) |
| `make ci` | the checks run on every landing (what `.ci/run` calls), all three blocks through placement, the KDP scenes and bad cases: 33 steps, all passed in 725 s from a clean clone of `a50a65a` with no `HOME` |
| `make bench` | the twelve testbench runs on the RTL, in four states |
| `make own-checks` | bench, cell list, equivalence of the synthesized and final netlists, floorplan and spares, clock tree stop, layout, audit, KDP scenes, scan and reset checks |
| `signoff run signoff/dpm.toml` | the sign-off alone (`signoff/dpm8.toml` for the 8-lane block); only SIGNOFF PASS signs a block off |

Each stage runs again only when the content of one of its inputs changes.
`make signoff SIGNOFF_FLAGS=--record` also writes the figures to
`runs/signoff.csv`.

## Documents

- `doc/plan.rst`: the specification, with formats, arithmetic, floorplan (both lane counts), clocking, release 2.0 (section 10), release 2.1 (section 11) and release 3.0 with the faster grade's budgets (section 12)
- `doc/interface.rst`: ports, protocols and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration, with the 8-lane block in section 12, release 2.0 in section 14, release 2.1 in section 15 and release 3.0 with the faster grade in section 16
- `doc/design_review.rst`: the review findings and their tests
- `doc/cell_list.rst`: the restricted cell list and its reasons
- `runs/`: the table of runs and their records
