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

The routed layout of release 3.1's `dpm_89mhz`, from the closure run r27.
The north and south rows hold the gate bank G0 to G7, and the ray SRAMs R0
and R1 stand at the east edge. Signal wires on met2 to met4 are shown. It
was drawn by `make picture BLOCK=dpm_89mhz DPM_PICTURE_STAGE=6_final
DPM_PICTURE_WIRES=1 DPM_PICTURE_WIDTH=800`.

## Targets

The head builds the layouts of release 3.1 (commit `19d7361`). Its faster grade was
rebuilt and signed off in the closure run r27 and the release run r28; the
base grades' final DEFs are byte for byte those of release 3.0 (run r28), so
their figures are release 3.0's (closure run r25, release run r26). Power figures rest on the typical-only SRAM view and are
estimates.

| Target | Specification | dpm_89mhz | dpm | dpm8 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 31 checks (r28) | PASS, 31 checks (r26) | PASS, 31 checks (r26) |
| clk_core setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | period 11.2 ns (dpm_89mhz), 12.8 ns; goal of +0.40 ns for dpm_89mhz | +0.682 ns (r27) | +0.785 ns (r26) | +0.789 ns (r26) |
| Tree's share of each of the worst ten setup paths | at most 0.20 ns (dpm_89mhz) | up to 1.356 ns, missed, pending (r27) | not bounded | not bounded |
| Hold at ff_n40C_1v95 | met in both modes | +0.109 ns (r27) | +0.122 ns (r26) | +0.112 ns (r26) |
| Crossings and reset ports | half a clk_core period | 5.6 ns (r27) | 6.4 ns (r26) | 6.4 ns (r26) |
| Port budgets | m_*, st_* 40% of the period; s_* 7.2 ns; scan_* 16 ns in shift | 4.48 ns (r27) | 5.1 ns (r26) | 5.1 ns (r26) |
| Scan | 8 balanced chains with clock gating | 7 x 1,114 + 1,113 (r27) | 7 x 1,114 + 1,113 (r26) | 6 x 1,162 + 2 x 1,163 (r26) |
| Static IR drop, workload | at most 2% per rail; each SRAM at 6.9 mW (dpm_89mhz) or 6 mW | 0.34% (r27) | 0.30% (r26) | 0.33% (r26) |
| SRAM read capture | each capture register clocked within its macro's simulated dout0 hold after clk0 rises, at every corner (plan, section 5.4) | least margin 0.778 ns (r29) | 0.748 ns (r29) | 0.774 ns (r29) |
| Hold buffers | under 8% of cell area | 1.35% (r27) | 1.44% (r26) | 1.40% (r26) |
| Cell list | no instance outside it | audit passes on every netlist (r27) | the same (r26) | the same (r26) |
| Dwell of 512 gates, 8 pulses | at most 16,500 cycles (4 lanes), 8,300 (8 lanes) | 16,396, 183.6 us (r27) | 16,396 (r25) | 8,206 (r25) |
| Workload power, typical | at most 115 mW (dpm_89mhz, dpm8), 100 mW (dpm) | 102.8 mW (r27) | 89.8 mW (r26) | 105.1 mW (r25) |
| Sustained-part power, typical | reported, with the drop on VDD / VSS | 104.5 mW, 0.34% / 0.35% (r28) | 91.2 mW, 0.29% / 0.30% (r26) | not run |
| clk_core mean arrival at ss after routing | at most 4.0 ns | 3.754 ns (r27) | 3.546 ns (r25) | 3.835 ns (r25) |
| Spares | about 2%, no row site over 250 um from a cluster | 51 clusters, 1.58%, 227.6 um (r27) | 51 clusters (r26) | 51 clusters (r26) |
| Outline and pins | 3260.02 x 2173.28 um; LEF equal to release 2.0's 4-lane LEF | equal pin for pin (r28) | equal pin for pin (r26) | equal pin for pin (r26) |
| Global route overflow | at the reserve of met1 0.40, met2 0.30, met3 0.10, met4 0.10, which release 3.0 lowered on met1 to met3 from 0.45, 0.35 and 0.15 | 1 gcell edge, one track (r27) | 1 edge, one track (r25) | 4 edges, one track each (r25) |
| Size | placed instances against 40,000 | 51,585 (r27) | 45,888 (r25) | 53,106 (r25) |
| KDP accuracy | `make kdp-sweep`, 600 of 600 | 600 of 600 on the frozen RTL (r23) | the same RTL | 600 of 600 (r23) |
| Mutants | each block's own draw, at least 26 of 30 | 27 of 30 (r27) | 27 of 30 (r25) | 28 of 30 (r25) |

Every global route left its overflow edges with free tracks, and every
detailed route ended with no violations.

## Release 3.1

Release 3.1 changes the flow alone, to give the faster grade a setup margin
that a small change of the layout does not take (plan, section 13). Each
stage repairs setup to the +0.40 ns goal plus that stage's own loss to
sign-off on release 3.0's worst endpoints, the tree build is chosen by its
slack within the stop, and the ECO stage repairs pins within 10% of a slew
or capacitance limit. The faster grade went from +0.072 to +0.682 ns.
Release 3.1 is commit `19d7361`. From a clean clone of it without `HOME`
(run r28), the faster grade signed off, and its hand-off was built with its
LEF held pin for pin to release 2.0's 4-lane LEF, rebuilt at `01b4704`. The
last line of run r28's report:

```
SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults
```

The base grades, rebuilt in a clean clone, gave final DEFs byte for byte
those of release 3.0, so their release 3.0 verdicts (run r26) stand:

```
SIGNOFF PASS dpm: 31 passed; not applicable: frozen, levels, faults
SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults
```

Release 2.1's `dpm8_meco`, rebuilt from `01b4704` alone beside the
specification's lock (run r27), fails that lock on release 3.0's three
files alone, with 31 checks passed. CI from a clean clone of `19d7361`
without `HOME` passed 33 of 33 steps in 810 s. Releases 3.0 to 1.0, with their commits,
runs and verdicts, are in the release notes, `doc/releases.rst`.

Closed in release 3.1: the faster grade's setup margin, +0.682 ns against the
+0.40 ns goal; the register mean's move between runs r24 and r25 traced to a
tree of 12 levels in place of 9 (run r27); the derivation of the global-route
reserve (plan, section 13.3).

Open:

- The tree takes up to 1.356 ns from the faster grade's worst ten setup
  paths, against 0.20 ns (pending row `worst_paths` in `signoff/pending`).
  The output unit's clock-gate enables are captured at the gate's own clock
  pin, and the range FIR's phase bus is clocked late in the tree. Moving
  launch registers onto earlier nets was tried and broke sign-off's clock
  slew.
- Size: 51,585 placed cells for the faster grade, 45,888 for `dpm` and
  53,106 for `dpm8`, all over the requirements' 40,000.
- The base grades' global routes keep 1 and 4 gcell edges one track over
  the adjusted capacity, and the faster grade's 1.
- Mutant survivors 13 (`rtl/dpm_range.sv:202`), 16
  (`rtl/dpm_lag_lanes.sv:83`) and 26 (`rtl/dpm_lag_array.sv:123`) recur in
  every 4-lane draw; the draws meet the bar, so they are listed here and not
  as pending rows.
- The tracker change's placed gain of release 3.0 did not survive routing
  (run r23), and the tracker's worst path still ends in an or4_1 of 1.76 ns.
- `dpm_meco`'s mutants (25 of 30) stay open at `01b4704`.
- `make check-tree-case` and `make handoff-twin-release12` need the
  repository's history and are not in CI.

## Since release 3.1

The head adds no layout change. The SRAM's dout0 hold after clk0 rises,
which the read capture rests on, is now simulated in SPICE on the kit's
netlist of the macro (`make sram-hold`, run r29) and stated in the plan's section 5.4, where the clock
check reads it. Every final layout meets it at every SRAM and corner, with least
margins of 0.748 ns (`dpm`), 0.774 ns (`dpm8`) and 0.778 ns (`dpm_89mhz`);
the sign-off verdicts above stand, since no layout changed. The simulation
has no wiring capacitance, and bitline wiring was not simulated (run r29,
section 4). The interface and the plan were also corrected where they
misstated the block: `st_busy` over a packet being read, the `pass_count`
range, the KDP innovation modulo 2^24, `SATURATED` on the final sums, the
start of a last pulse, `st_error` at `rst_core_n`, the descriptor after
`rst_in_n` and the conditions of the rain-cell rule.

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
| `make ci` | the checks of every landing, which `.ci/run` calls: all three blocks through placement, the KDP scenes and the bad cases, 34 steps, all passed in 815 s from a clean clone of `7ebfaaa` with no `HOME` (run r29) |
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
- `doc/releases.rst`: the release notes of releases 1.0 to 3.1
- `doc/design_review.rst`: the review findings and their tests
- `doc/cell_list.rst`: the restricted cell list and its reasons
- `runs/`: the table of runs and their records
- `tools/README.rst`: the tools, their versions and which step each runs
