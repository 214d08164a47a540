.. =============================================================================
.. r12_sram_clock_gating.rst : closure run of the gated SRAM clocks
.. =============================================================================

==========================================================
Run r12: Closure of the Gated SRAM Clocks in Both Blocks
==========================================================

1 Purpose
=========

Release 1.1 clocked both ports of all ten SRAMs on every cycle. Commit
``aab3099`` clocks each SRAM port only when it is accessed (plan, section
5.3): port 0 through a clock gate enabled by its access strobe, port 1
through a gate whose functional enable is low, both opened by scan_en.
Commit ``7315d71`` adds the power goals of 100 mW (``dpm``) and 115 mW
(``dpm8``) to each block's sign-off configuration and two reports, ``make
sram-clocks`` and ``make power-split``.

This run laid out both blocks with the change and signed them off with
``--record``, so that the release run compares its figures with these:

- ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` for ``dpm`` in the
  working checkout at ``7315d71`` (documents aside), whose layout had been
  built by ``make`` from the same files before;
- ``make signoff-dpm8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` for ``dpm8`` in
  a fresh clone of ``7315d71`` with an empty build folder, side by side.

Its record rows are those of commit ``e918da2``. The 4-lane floorplan of
this run still placed its own pins, which the new netlist moved (run r13);
run r14 laid the block out again on the released pins and wrote ``dpm``'s
rows anew, so this run's 4-lane figures describe that earlier layout. Neither layout needed a
change of the constraints or the flow, so both come from the same scripts and
settings as release 1.1; the final DEF of the 8-lane clone equalled that of
the working checkout's ``make dpm8`` apart from its header lines.

2 Sign-off
==========

``dpm`` gave SIGNOFF OPEN with 29 checks passed and only the mutants row of
``signoff/pending`` open; ``dpm8`` gave SIGNOFF PASS with 30 checks passed.
Record had nothing to compare in either, since the run wrote the rows.

.. code-block:: text

    dpm:  OPEN  mutants      1 of 2 items passed, 1050 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
          PASS  drc          3 of 3 items passed, 3002 s
          PASS  goals        3 of 3 items passed, 0 s
          SIGNOFF OPEN dpm (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    dpm8: PASS  mutants      2 of 2 items passed, 1637 s
          SIGNOFF PASS dpm8: 30 passed; not applicable: frozen, levels, faults, record

======================  ========================================================  ====================================================
Figure                  dpm (4 lanes)                                             dpm8 (8 lanes)
======================  ========================================================  ====================================================
setup at ss             +1.053 ns (r11: +0.788), u_range window to u_mac.product  +0.679 ns (r11: +0.882), u_lag products to term_r1im
hold at ff, both modes  +0.115 ns (r11: +0.114)                                   +0.091 ns (r11: +0.110)
shift setup at ss       +5.038 ns                                                 +4.756 ns
power, workload run     88.60 mW (r11: 124.26), goal 100                          103.96 mW (r11: 133.43), goal 115
static drop, VDD / VSS  0.29% / 0.29% (5.17 / 5.31 mV)                            0.32% / 0.33% (5.85 / 6.00 mV)
coverage                97.6% of lines, 96.4% of branches                         98.1% of lines, 96.9% of branches
mutants                 25 of 30 (bar 26), survivors 13, 16, 26, 30, 31           27 of 30, survivors 14, 26, 31
rtl, random points      360 of 27,167                                             798 of 28,328
synthesized cells       38,694 (r11: 38,971)                                      45,695 (r11: 45,553)
placed cells, final     44,409 (r11: 44,376)                                      52,203 (r11: 51,482)
cell area               497,284 um2 (r11: 492,291)                                575,099 um2 (r11: 569,198)
hold-buffer share       1.47% of cell area                                        1.87% of cell area
dwell cycles            16,396                                                    8,206
======================  ========================================================  ====================================================

The gatesim check passed the eleven bench runs on the synthesized and the
final netlist of each block from three random starts and from all ones, and
``make scan-sim`` shifted every chain of every stage netlist and failed on
its bypassed chain as it must; the four-state reset runs passed on the RTL
and the final netlist of both blocks. In ``dpm`` the lag array path that set release 1.1's
worst slack (+0.788 ns) came out better in the new placement, and the worst
path is now the range stage's FIR multiply, at +1.053 ns; in ``dpm8`` the
lag lanes' product to term path, at +0.679 ns, is 0.20 ns worse than
release 1.1's worst path. Neither path touches an SRAM or its gates.

3 Mutants
=========

Both draws left the survivors of release 1.1 at the same lines: 13, 16, 26,
30 and 31 at 4 lanes, and 14, 26 and 31 at 8, as ``signoff/pending`` gives
with their effects. Each draw set aside three mutants by rule, among them
21, which holds u_lag.u_g5's port-0 gate enable high: that SRAM is then
clocked on every cycle, as in release 1.1, which only the power shows. With
the gated clocks 26 and 31, which add gate bank reads and repeat writes,
also add SRAM clock edges, and are still invisible at the ports.

4 Gated SRAM clocks
===================

``make sram-clocks`` (``scripts/sram_clocks.tcl``) reads the final database
with the flow's extracted parasitics and prints, for every SRAM at ss and
ff, the late arrival at clk0 and clk1 against the late arrivals at the clock
pins of its read-capture registers, the setup slack of its port-0 gate's
enable, and the worst hold slack at its inputs. The ranges over the ten
SRAMs are given in the table below.

==========================================  =====================  =====================
Figure                                      dpm                    dpm8
==========================================  =====================  =====================
clk0 insertion, ss                          3.969 to 4.208 ns      3.947 to 4.230 ns
clk0 against its capture registers, ss      -0.027 to +0.157 ns    -0.143 to +0.167 ns
clk0 insertion, ff                          1.443 to 1.511 ns      1.425 to 1.538 ns
clk0 against its capture registers, ff      -0.014 to +0.033 ns    -0.086 to +0.028 ns
port-0 gate enable setup slack, ss          7.097 to 9.939 ns      5.824 to 9.916 ns
port-0 gate enable setup slack, ff          10.653 to 11.658 ns    10.262 to 11.666 ns
SRAM input hold slack, ss / ff (least)      0.460 / 0.153 ns       0.395 / 0.127 ns
hold cells ahead of SRAM inputs             3 (30.0 um2)           0
hold-buffer share of cell area              1.47% (r11: 1.24%)     1.87% (r11: 1.39%)
least read-capture margin                   0.920 ns (r11: 0.922)  0.858 ns (r11: 0.846)
==========================================  =====================  =====================

The tree builder balanced each gated branch against the registers beside it:
every SRAM's clk0 lies within 0.17 ns of its capture registers' mean at ss,
so the gate's delay came out of the tree ahead of it and the read capture
kept its margin rather than gaining the gate's delay. The gate enables have
over 5.8 ns of setup slack, since the access strobes come from registers
with short paths, so the 0.5 to 0.7 ns that the plan feared was lost with
room to spare, and no access had to be decided a cycle earlier. The SRAM
inputs kept their hold slack at ff (0.127 ns at least), with three hold
cells ahead of them in ``dpm`` and none in ``dpm8``; the block's hold
buffers rose from 1.24% to 1.47% and from 1.39% to 1.87% of cell area, far
under 8%. Port 1's gate enable is driven by a conb_1 low output in every
SRAM. Sign-off's clocks, constrained and slack checks accepted the stopped
port-1 clocks as built in both modes, with no change to the constraints:
the gate keeps the clock's path to clk1, which the tool times, and scan_en
opens the gate in shift mode.

5 Power
=======

``make power-split`` (``scripts/power_split.py``) splits sign-off's
per-instance power of the workload run by kind of cell; the parts add up to
sign-off's power_mw. The release 1.1 columns come from sign-off's power
check on release 1.1's layouts, rebuilt from commit ``0bf77e0``, which gave
run r11's totals to the last digit (124.26 and 133.43 mW).

=========================================  =========  =========  =========  =========
Part (mW)                                  dpm r11    dpm r12    dpm8 r11   dpm8 r12
=========================================  =========  =========  =========  =========
SRAM clock pins (Liberty; leakage 0.18)    43.42      7.74       43.50      14.11
SRAM allowance, 6 mW each                  60.00      60.00      60.00      60.00
clock tree (buffers, gates, clock nets)    6.62       6.72       8.32       8.32
registers                                  7.33       7.38       10.64      10.64
other logic                                6.89       6.77       10.97      10.89
total (sign-off power_mw)                  124.26     88.60      133.43     103.96
=========================================  =========  =========  =========  =========

The SRAMs' own Liberty power fell from 43.4 mW to 7.7 mW at 4 lanes and
from 43.5 mW to 14.1 mW at 8, in line with the plan's count of gated edges
(3.8 and 7.6 a cycle against 20). Both blocks met their goals: 88.60 mW
against 100, and 103.96 mW against 115. The plan's estimates were about 90
and 104 mW.

The three largest contributors left outside the allowance, and their cause:

- SRAM clock pins, 7.74 mW at 4 lanes and 14.11 mW at 8: one rising and one
  falling edge of 13.8 pJ each for every read and write that a dwell needs;
  no edge is left without an access, and fewer accesses would change the
  gate bank's schedule.
- Registers, 7.38 mW at 4 lanes and 10.64 mW at 8: 7,687 of 8,808 registers
  at 4 lanes sit behind clock gates and take 2.92 mW; the 1,121 on the free
  tree take 4.46 mW, among them 765 enable registers (3.23 mW), 320 of which
  are the SRAM read-capture registers (1.42 mW).
- Other logic, 6.77 mW at 4 lanes and 10.89 mW at 8, most of it in the lag
  array (4.35 and 6.59 mW): its multiplier lanes and adders switch with the
  data on every cycle of a dwell. The clock tree follows closely (6.72 and
  8.32 mW): it reaches 8,818 clock pins on every edge.

None of these has a fix that changes no function and saves 2 mW, so none
was made. Gating the free-running enable registers is the only candidate
that changes no function. Scaling each one's power by the duty of its
enable, as read from sign-off's activity, bounds the saving at 2.78 mW at 4
lanes and 3.16 mW at 8, before the new gates' own power. Of that, 1.17 and
1.08 mW belong to the SRAM read-capture registers, which stay on the
ungated tree beside their SRAM by design review finding 14; the rest, 1.61
and 2.08 mW, is an upper bound that the gates' own power and the
registers' data-driven internal power reduce, and it is spread over the
range stage's products and partial sums, the KDP write port and context
registers. It was therefore not tried.

6 Power over the sustained part
===============================

``make power-sustained`` ran on this run's layouts, with the windows that
the throughput run prints (``scripts/check_window.py`` passed for both).

===========================  =====================  ======================
Figure                       dpm                    dpm8
===========================  =====================  ======================
power, sustained part        90.01 mW (r10: 125.1)  109.60 mW (r10: 136.7)
supply current at 1.80 V     50.0 mA (r10: 69.5)    60.9 mA (r10: 75.9)
static drop, VDD / VSS       0.29% / 0.30%          0.34% / 0.35%
static drop, VDD / VSS (mV)  5.25 / 5.39            6.14 / 6.29
===========================  =====================  ======================

The plan estimated about 110 mW on the sustained part at 8 lanes; the
columns of run r10 are release 1.1's figures on the same windows.

7 Findings read against the run
===============================

The hand figures of the change's review that a run could measure came out
as follows: the gate enables have 5.8 ns or more of setup slack at ss in
both blocks; the read capture kept its margin (0.920 and 0.858 ns); and
SRAM input hold at ff stays at 0.127 ns or more, with the hold buffers
under 2% of cell area against the 8% limit. The layout pictures of both
blocks after the change show the same placement as release 1.1: logic in
the middle of the core between the bank rows and the ray SRAMs, the left
third lightly used, and the stream pins on the west and east edges.
