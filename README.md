# Kiltimagh-DPM moment processor (dpm)

The dual-polarization moment processor of a weather-radar signal processor,
as one hardened sky130 block. It takes one dwell at a time from the
beamformer on a 64-bit valid/ready stream (`clk_in`, 62.5 MHz), accumulates
lag-0, lag-1 and cross-correlation sums per gate in a bank of eight SRAMs,
derives reflectivity, ZDR, velocity, spectrum width, rhoHV and PhiDP with a
shared vectoring CORDIC, filters PhiDP along range, tracks KDP over up to six
passes per ray, and returns the results on a 128-bit stream (`clk_core`,
78.125 MHz). It uses sky130_fd_sc_hd on a restricted cell list and ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed layout](doc/images/dpm_layout.png)

The routed layout of run r09 (north and south rows: gate bank G0 to G7; east:
ray SRAMs R0 and R1; signal wires on met2 to met4 shown).

## Targets

The figures below come from run r09, `make signoff` from a clean checkout of
commit `0d3bae5` with an empty build folder and no `HOME`. Figures that rest on the
typical-only SRAM view are estimates.

| Target | Specification | Measured (r09) | State |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV | 12.8 ns | +0.788 ns | met |
| Hold at ff_n40C_1v95 | met | +0.114 ns (both modes) | met |
| clk_in | 16.0 ns, asynchronous | crossings listed and bounded, +3.29 ns on the input ports | met |
| Modes | func, shift at 25 MHz | both timed at three corners, shift setup +5.16 ns | met |
| Scan | 8 balanced chains, clock gating | 8 x 1,101 flops, one domain change; scan shift simulation passes | met |
| Input / output delay | 7.2 ns on clk_in / 5.1 ns on clk_core | from the mean clock arrival | met |
| Outline | 1.5:1 at 48% starting utilization | 3260.02 x 2173.28 um (1.500:1), 47.8% | met |
| Die area | at most 7.085 mm2 (frozen outline) | 7.085 mm2 | met |
| Pin edges | s_* west, m_* east, test and status south | floorplan check passes | met |
| Layers | signals met1-met4, power met4-met5 | routing check passes | met |
| Static IR drop | within 2% per rail, SRAM at 6 mW | 0.42% on VDD (7.56 mV), 0.43% on VSS (7.81 mV), estimate | met |
| Hold buffers | under 8% of cell area | 1.24% | met |
| Cell list | no instance outside the list | audit passes on every netlist | met |
| Size | about 40,000 placed cells | 41,384 after placement, 44,376 final | met |
| Throughput, 512 gates x 8 pulses | at most 16,500 cycles at 4 lanes | 16,396 | met |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its sign-off is run r09, made at
commit `0d3bae5`. The commits since then change only documents, run records
(`runs/signoff.csv` among them, as run r09 wrote it) and the layout picture,
none of which the build reads.

**Not signed off.** Run r09 gave SIGNOFF OPEN: 29 checks passed, DRC,
LVS, antenna, slack in both modes at three corners, clocks, IR drop,
gate-level simulation of both netlists, equivalence, coverage and the goals
among them. The release run (`signoff run signoff/dpm.toml --release`) on the
same build gave SIGNOFF FAIL, with 30 checks passed and the mutants row as
its only failure, since the release bars allow nothing open. One item stays
open, in `signoff/pending`:

- mutants: 25 of 30 caught against a bar of 26 (the control-logic draw passes,
  20 of 20). Each of the five survivors (13, 16, 26, 30, 31) is a
  power-saving enable or logic that is redundant at 4 lanes, so no port
  output changes, by reading of the RTL. Three attempts missed them: every
  bench run with each mutant applied; a scratch bench copy that counted SRAM
  accesses (it saw 26 and 31, but the bench may not reach inside the design,
  so it was not kept); and sign-off's proof with its patience raised from 3
  to 10, which stopped at the same CPU time limit without an answer.

Closed in this release: the clock tree's leaf clusters were bounded, which
cut clk_core's insertion at ss from 4.28 to 3.93 ns and raised the least
SRAM read capture margin from 0.796 to 0.922 ns, with hold buffers down from
1.63% to 1.24% of cell area; the antenna ECO no longer leaves a tied SRAM pin
floating; the hand-off views are built by `make handoff`, with self-contained
constraints and a check that holds the views to each other; and `make` gives
a user without `HOME` an empty one, since the sign-off's layout extractor
crashed without it in run r08.

Power was 124.3 mW on the workload run, of which 103.4 mW is the SRAMs (an
estimate, since the SRAM view is typical only). Metal fill and density are
left to the chip level (see `doc/integration.rst`). The record of each run is
in `runs/`.

To rebuild from a clean checkout:

| Command | Result |
|---|---|
| `make` | synthesis and every layout stage to the final GDS in `build/pnr`, about 6 minutes |
| `make signoff` | everything, the own checks with their bad cases, then the whole `signoff` run, about 60 minutes |
| `make handoff` | the hand-off views in `build/handoff`, their manifest and their consistency check |

## Building

The project needs the machine's EDA tools (see `tools/README.rst` for the
synthesis, place-and-route, simulation and equivalence tools, their versions
and which one runs each step), the sky130A kit in `$PDK_ROOT`, Verilator,
OpenROAD and KLayout, and the sign-off command `signoff`. Everything is
rebuilt from the committed files into `build/`.

| Command | Result |
|---|---|
| `make` | synthesis and every layout stage to the final GDS in `build/pnr` |
| `make signoff` | everything, the own checks below with their bad cases, then the whole `signoff` run |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC of each mode, cell list and audit, manifest, in `build/handoff` |
| `make ci` | the checks run on every landing (what `.ci/run` calls), about 10 minutes |
| `make bench` | the eleven testbench runs on the RTL, in four states |
| `make synth` | restricted cell views and the synthesized netlist |
| `make own-checks` | bench, cell list, equivalence of the synthesized and final netlists, floorplan, layout, audit, scan and reset checks |
| `signoff run signoff/dpm.toml` | the sign-off alone; only SIGNOFF PASS signs the block off |

Each stage runs again only when the content of one of its inputs changes.
`make signoff SIGNOFF_FLAGS=--record` also writes the figures to
`runs/signoff.csv`.

## Documents

- `doc/plan.rst`: the specification, with formats, arithmetic, floorplan and clocking
- `doc/interface.rst`: ports, protocols and the outcome where requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and their tests
- `doc/cell_list.rst`: the restricted cell list and its reasons
- `runs/`: the table of runs and their records
