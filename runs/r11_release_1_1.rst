.. =============================================================================
.. r11_release_1_1.rst : sign-off of both blocks for release 1.1
.. =============================================================================

======================================================
Run r11: Sign-Off of Both Blocks for Release 1.1
======================================================

1 Purpose
=========

Release 1.1 is commit ``039f47d``. Two fresh clones of it, beside the lock
folder, each with an empty build folder and ``HOME`` unset, ran side by
side:

- ``make signoff SIGNOFF_JOBS=8``, the 4-lane block ``dpm``, without
  ``--record``, so that sign-off's record check compares it with run r09's
  figures;
- ``make signoff-dpm8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, the 8-lane
  block ``dpm8``, whose figures this run wrote to ``runs/signoff.csv`` as its
  first record.

Each rebuilt its block from the committed files, ran the own checks with
their bad cases, and then the whole sign-off. ``make handoff`` and ``make
handoff-dpm8`` followed in the same clones.

2 The 4-lane block
==================

The synthesized netlist was byte-identical to run r09's (SHA-256
``b21b714a1475...`` in both), which is the proof that it equals the netlist of
the release 1.0 build, and the final DEF differed from run r09's only in its
header lines. The whole run took 67 minutes and gave SIGNOFF OPEN, with 30
checks passed, the record among them, and only the mutants row of
``signoff/pending`` open:

.. code-block:: text

    OPEN  mutants      1 of 2 items passed, 1618 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
    PASS  drc          3 of 3 items passed, 3316 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_dwell_cycles=16396 synth_cells=38971 die_area_um2=7.0849e+06
      core_area_um2=7.0296e+06 cell_area_um2=4.9229e+05 wire_length_um=2.5459e+06
      power_mw=124.26 period_ns=12.8 setup_slack_ns=0.78826 hold_slack_ns=0.11427
      timed_endpoints=48844 exceptions=16 excepted_endpoints=20057 max_delays_ns=19.2
    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants;
      not applicable: frozen, levels, faults

Every figure equals run r09's. The survivors were 13, 16, 26, 30 and 31, at
the lines that ``signoff/pending`` names. The RTL comparison left 571 of
27,147 compare points to random cycles, as in run r09.

3 The 8-lane block
==================

The final DEF differed from run r10's only in its header lines. The whole
run took 67 minutes and gave SIGNOFF PASS:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 2371 s
    PASS  drc          3 of 3 items passed, 3336 s
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_dwell_cycles=8206 synth_cells=45553 die_area_um2=7.0849e+06
      core_area_um2=7.0296e+06 cell_area_um2=5.692e+05 wire_length_um=2.8925e+06
      power_mw=133.43 period_ns=12.8 setup_slack_ns=0.88192 hold_slack_ns=0.10982
      timed_endpoints=51046 exceptions=16 excepted_endpoints=20829 max_delays_ns=19.2
    SIGNOFF PASS dpm8: 30 passed; not applicable: frozen, levels, faults, record

=================  ======================================================================
Check              Result
=================  ======================================================================
slack              setup +0.882 ns at ss (u_range/u_mac.product[106] to
                   u_range/u_mac.partial[16]); hold +0.110 ns at ff in both modes;
                   shift setup +4.582 ns; output ports +1.264 ns at ss
goals              bench_dwell_cycles 8,206 (at most 8,300); die area 7,084,936 um2
                   (at most 7,085,000)
ir                 0.43% (7.73 mV) on VDD and 0.44% (7.97 mV) on VSS, estimates
power              133.43 mW on the workload run, an estimate
size               45,289 cells, buffers and ties aside, of the 96,000 allowed
lvs, drc           passed; SRAMs as black boxes, density not checked
gatesim            22 of 22, the eleven bench runs on the synthesized and final netlist
coverage           98.1% of lines (866 of 883), 96.9% of branches (346 of 357)
mutants            27 of 30 (bar 26), control-logic draw 20 of 20; survivors 14, 26, 31
rtl                768 of 28,308 compare points rest on 20,000 random cycles
=================  ======================================================================

The worst setup path of the 8-lane block lies in the range stage's FIR, which
needs nine multipliers at two cycles a sample; the lag array's worst paths
are in run r10's record (section 7).

4 Hand-off
==========

``make handoff`` in the 4-lane clone passed its 26 checks, and its bad cases,
the twin case among them, failed as they must. Its manifest names commit
``039f47d`` (clean) and the sign-off report SIGNOFF OPEN, mutants open.

``make handoff-dpm8`` in the 8-lane clone first built the 4-lane block's
layout there, then passed its 30 checks, the four twin checks among them: the
same outline, the same 223 pin names, directions and uses, and the 379
shapes on the same layers at the same places as the 4-lane LEF. Its manifest
names commit ``039f47d`` with uncommitted changes, which are the figures that
this run's ``--record`` had written to ``runs/signoff.csv``, and the sign-off
report SIGNOFF PASS. The reference latencies of its SDC equal run r10's
(integration notes, section 12).
