# Kiltimagh-DPM moment processor (dpm, dpm8, dpm_89mhz)

The dual-polarization moment processor of a weather-radar signal processor,
as one hardened sky130 block. It takes one dwell at a time from the
beamformer on a 64-bit valid/ready stream (`clk_in`, 62.5 MHz), accumulates
lag-0, lag-1 and cross-correlation sums per gate in a bank of eight SRAMs,
derives reflectivity, ZDR, velocity, spectrum width, rhoHV and PhiDP with a
shared vectoring CORDIC, filters PhiDP along range, tracks KDP over up to six
passes per ray, and returns the results on a 128-bit stream (`clk_core`). It
uses sky130_fd_sc_hd on a restricted cell list and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

Three blocks are built from one RTL. Each drops into the same outline, with
the same pins at the same places, SRAM positions, power grid, ports, clocks
and modes, and each LEF is equal pin for pin to release 2.0's 4-lane LEF.

**`dpm`** has 4 multiplier lanes, one H+V sample every 4 cycles, with
clk_core at 12.8 ns (78.125 MHz). It is the block of release 1.0.

**`dpm8`** has 8 lanes, one sample every 2 cycles, and so takes dwells at
twice the rate of `dpm`. `designs/dpm8.json` sets `DPM_LANES=8`.

**`dpm_89mhz`** is the 4-lane block at the faster speed grade, with clk_core
at 11.2 ns (89.286 MHz), so that a 512-gate, 8-pulse dwell takes 184 us in
place of 210 us. Its design description is `designs/dpm_89mhz.json` and its
constraints `constraints/dpm_89mhz_func.sdc`.

![Routed layout of dpm_89mhz](doc/images/dpm_89mhz_layout.png)

The routed layout of release 3.0's `dpm_89mhz`, from the closure run r25,
which the release run r26 rebuilt. The north and south rows hold the gate
bank G0 to G7, and the ray SRAMs R0 and R1 stand at the east edge. Signal
wires on met2 to met4 are shown. It was drawn by `make picture
BLOCK=dpm_89mhz DPM_PICTURE_STAGE=6_final DPM_PICTURE_WIRES=1
DPM_PICTURE_WIDTH=800`.

## Targets

The head builds release 3.0 of all three blocks. Its figures are given
below, each with the run that gave it: the closure run r25 and the release
run r26, from clean clones without `HOME`. Power figures rest on the
typical-only SRAM view and are estimates.

| Target | Specification | dpm_89mhz | dpm | dpm8 | Run |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | PASS, 31 checks | r26 |
| clk_core setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | period 11.2 ns (dpm_89mhz), 12.8 ns | +0.072 ns | +0.785 ns | +0.789 ns | r25, r26 |
| Hold at ff_n40C_1v95 | met in both modes | +0.129 ns | +0.122 ns | +0.112 ns | r25, r26 |
| Crossings and reset ports | half a clk_core period | 5.6 ns | 6.4 ns | 6.4 ns | r26 |
| Port budgets | m_*, st_* 40% of the period; s_* 7.2 ns; scan_* 16 ns in shift | 4.48 ns | 5.1 ns | 5.1 ns | r26 |
| Scan | 8 balanced chains with clock gating | 7 x 1,114 + 1,113 | 7 x 1,114 + 1,113 | 6 x 1,162 + 2 x 1,163 | r26 |
| Static IR drop, workload | at most 2% per rail; each SRAM at 6.9 mW (dpm_89mhz) or 6 mW | 0.34% | 0.30% | 0.33% | r25, r26 |
| Hold buffers | under 8% of cell area | 1.46% | 1.44% | 1.40% | r26 |
| Cell list | no instance outside it | audit passes on every netlist | the same | the same | r26 |
| Dwell of 512 gates, 8 pulses | at most 16,500 cycles (4 lanes), 8,300 (8 lanes) | 16,396 (183.6 us) | 16,396 | 8,206 | r25 |
| Workload power, typical | at most 115 mW (dpm_89mhz, dpm8), 100 mW (dpm) | 103.0 mW | 89.8 mW | 105.1 mW | r25, r26 |
| Sustained-part power, typical | reported, with the drop on VDD / VSS | 104.7 mW, 0.34% / 0.35% | 91.2 mW, 0.29% / 0.30% | not run | r26 |
| clk_core register mean at ss after routing | at most 4.0 ns | 3.685 ns | 3.546 ns | 3.835 ns | r25 |
| Spares | about 2%, no row site over 250 um from a cluster | 51 clusters, 1.71%, 227.6 um | 51 clusters | 51 clusters | r26 |
| Outline and pins | 3260.02 x 2173.28 um; LEF equal to release 2.0's 4-lane LEF | equal pin for pin | equal pin for pin | equal pin for pin | r26 |
| Global route overflow | none (dpm_89mhz), at the reserve of met1 0.40, met2 0.30, met3 0.10, met4 0.10; release 3.0 lowered met1 to met3 from 0.45, 0.35 and 0.15 to reach none | 0 gcell edges | 1 edge, one track | 4 edges, one track each | r25 |
| Size | placed instances against 40,000 (estimate 48,000 for dpm_89mhz) | 48,138 | 45,888 | 53,106 | r25 |
| KDP accuracy | `make kdp-sweep`, 600 of 600 | 600 of 600 | the same RTL | 600 of 600 | r23 |
| Mutants | each block's own draw, at least 26 of 30 | 27 of 30 | 27 of 30 | 28 of 30 | r25 |

The KDP sweep ran on the frozen RTL at `87805c2`. The one RTL change after
it, `d3c531e`, touches only the output unit.

## Release 3.0

Release 3.0 is commit `a50a65a`. All three blocks are signed off with
SIGNOFF PASS in run r26, `dpm` and `dpm_89mhz` from clean clones of
`0696a6b` (which differs from `a50a65a` only by dpm8's record rows) and
`dpm8` from a clean clone of `a50a65a`. Every record check passed 16 of 16,
and each hand-off was built with its LEF held to release 2.0's 4-lane LEF.
The last lines of run r26's reports:

```
SIGNOFF PASS dpm: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults
```

CI from a clean clone of `a50a65a` without `HOME` passed 33 of 33 steps in
725 s. Releases 2.0 and 2.1 are rebuilt from `01b4704` by `make release21`,
and releases 1.0 to 1.3 from their own commits. Their changes, runs and
verdicts are in the release notes, `doc/releases.rst`.

Closed in release 3.0: the faster grade at 11.2 ns, signed off with no
global route overflow; both base grades rebuilt from the same RTL and signed
off on every release 2.0 target; release 2.1's function (a pass_count of 0
read as one pass) in the RTL of all three blocks.

Open in release 3.0:

- The faster grade's setup margin is +0.072 ns at ss (run r25), against
  +0.451 ns on the layout of run r24, before the output unit's read guard
  and the new route reserve. It is met but thin, and no ECO stage was run
  on it.
- Size: 48,138 placed cells for the faster grade (plan estimate 48,000) and
  45,888 for `dpm`, both over the requirements' 40,000. `dpm8` has 53,106.
- The base grades' global routes keep 1 and 4 gcell edges one track over
  the adjusted capacity, each with free tracks. Both routed with 0
  violations.
- Mutant survivors 13 (`rtl/dpm_range.sv:202`), 16
  (`rtl/dpm_lag_lanes.sv:83`) and 26 (`rtl/dpm_lag_array.sv:123`) recur from
  release 2.0's draws. The new draws meet the bar, so they are listed here
  and not as pending rows.
- The tracker change's placed gain (+0.154 ns over run r22's RTL) did not
  survive routing on the tracker's worst path (run r23).
- `dpm_meco`'s mutants (25 of 30) stay open at `01b4704`.
- `make check-tree-case` and `make handoff-twin-release12` need the
  repository's history and are not in CI.

## Building

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools, listed with their versions and steps in
`tools/README.rst`, and the sign-off command `signoff`. Every target takes
`BLOCK=dpm8` or `BLOCK=dpm_89mhz`. The main targets are listed below, and
the plan's section 14 lists the rest with the memory that a sign-off needs.

| Command | Result |
|---|---|
| `make`, `make dpm8`, `make dpm-89mhz` | each block's layout, from synthesis to the final GDS |
| `make signoff`, `make signoff-dpm8`, `make signoff-dpm-89mhz` | each block's own checks, then its whole `signoff` run |
| `make handoff`, `make handoff-dpm8`, `make handoff-dpm-89mhz` | each block's hand-off views with their manifest and checks |
| `make ci` | the checks of every landing, which `.ci/run` calls: all three blocks through placement, the KDP scenes and the bad cases, 33 steps, all passed in 725 s from a clean clone of `a50a65a` with no `HOME` |
| `make bench` | the twelve testbench runs on the RTL |
| `make release21` | releases 2.0 and 2.1 rebuilt and judged with the make files of `01b4704` |

The project's sign-off is the installed command `signoff`, which `make
signoff` runs (`signoff run signoff/dpm.toml` alone). Only SIGNOFF PASS
signs a block off.

## Documents

- `doc/plan.rst`: the specification, with formats, arithmetic, floorplan,
  clocking, each release's design from section 9 on, and the building notes
  (section 14)
- `doc/interface.rst`: ports, protocols and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration, with each release's
  changes for the chip
- `doc/releases.rst`: the release notes of releases 1.0 to 3.0
- `doc/design_review.rst`: the review findings and their tests
- `doc/cell_list.rst`: the restricted cell list and its reasons
- `runs/`: the table of runs and their records
- `tools/README.rst`: the tools, their versions and which step each runs
