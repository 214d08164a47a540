.. =============================================================================
.. r10_dpm8_first_signoff.rst : first layout and sign-off of the 8-lane block
.. =============================================================================

============================================================
Run r10: First Layout and Sign-Off of the 8-Lane Block dpm8
============================================================

1 Purpose
=========

The 8-lane derivative ``dpm8`` (``designs/dpm8.json``, ``DPM_LANES=8``) was
laid out for the first time in the 4-lane block's outline, with the 4-lane
floorplan's pins (``flow/pins_dpm.tcl``) and the same flow settings, and
signed off with ``make signoff-dpm8 SIGNOFF_JOBS=8`` in the working
checkout. The files that the build and sign-off read are those of commit
``c1a47c7``. The same run measured both blocks' power over the sustained
part of the workload run (``make power-sustained``, at commit ``6a80270``),
and rebuilt the 4-lane block with the block switch in place, to see that
it did not move.

2 The 4-lane block
==================

With the lane count now a define of the design description and the new
floorplan branch for ``dpm8``'s pins, ``make`` rebuilt the 4-lane block. Its
synthesized netlist was byte-identical to run r09's (SHA-256 compared), its
floorplan DEF and final DEF differed from run r09's only in their header
lines, and its LEF view was byte-identical. The lag array assertion held in
the eleven bench runs of both blocks in four states and in sign-off's bench.

3 Stages of dpm8
================

The figures of every stage are given in the table below, from the flow's
own reports. Setup is the worst slack at ss_100C_1v60 and hold at
ff_n40C_1v95, with the flow's own extraction. Cells are placed cells without
taps, fill and macros, and area is their cell area.

=================  ======  ==========  ========  =========  ==========  ===  =======  =======
Stage              Time    Setup (ns)  TNS (ns)  Hold (ns)  Overflow    DRC  Cells    Area
=================  ======  ==========  ========  =========  ==========  ===  =======  =======
Synthesis          21 s    .           .         .          .           .    45,563   .
Placement          19 s    +0.741      0.000     +0.164     .           .    48,111   .
Clock tree         16 s    +0.465      0.000     +0.150     .           .    50,812   552,739
Global route       .       +1.145      0.000     +0.143     14          .    51,130   567,718
Detailed route     28 s    +0.721      0.000     +0.118     .           0    51,211   567,941
ECO                230 s   +0.719      0.000     +0.120     .           0    51,482   569,198
Finish             45 s    +0.712      0.000     +0.120     .           0    51,482   569,198
=================  ======  ==========  ========  =========  ==========  ===  =======  =======

Synthesis gave 45,563 instances (sign-off's size check counts 45,289 cells
without buffers and ties). Global routing overflowed on 17 gcell edges
before its repair and 14 after, with no part of the die above 100%, and
detailed routing ended with no marker. The ECO repaired 87 slew and
capacitance misses (202 nets rerouted), added 7 antenna diodes on 6 nets and
joined three tied SRAM pins to neighbouring tie nets. Every own check passed
with its bad case failing as it must, on dpm8's own build: bench, cell
audit of every netlist, equivalence of the synthesized and the final
netlist, floorplan (49 checks, the 223 pins among them), layout, scan shift
through every chain of every stage (8 chains of 1,149 or 1,150 flops), and
the four-state reset runs. ``make handoff-dpm8`` passed its 30 checks, the
four twin checks among them: the same outline, the same 223 pin names,
directions and uses, and the 379 shapes on the same layers at the same
places as the 4-lane LEF.

4 Sign-off of dpm8
==================

The sign-off passed every check that finished, the last of them LVS after 37 minutes: lock,
rebuilt, design, size, structure, bench, equiv, coverage, crossings,
antenna, placement, grid, power, macros, routing, rtl, gatesim, ir, mutants,
parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc
and lvs (frozen had nothing to judge). Its last lines were:

.. code-block:: text

    PASS  sdc          21 of 21 items passed, 1968 s
    PASS  lvs          10 of 10 items passed, 2231 s
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    make[1]: *** [Makefile:272: signoff] Killed

The machine's memory ran out while this run's DRC ran beside the two
sign-offs of run r11, and the kernel stopped the sign-off process after 56
minutes, so DRC, goals and the verdict are missing from this run; run r11
gives them. The
figures that finished:

=================  ======================================================================
Check              Result
=================  ======================================================================
mutants            27 of 30 (bar 26), survivors 14 (rtl/dpm_range.sv:197), 26
                   (rtl/dpm_lag_array.sv:123) and 31 (rtl/dpm_lag_array.sv:182), the
                   same expressions as the 4-lane block's 13, 26 and 31; 3 set aside by
                   rule; control-logic draw passed
coverage           passed; 11 branch points uncovered, none in the lag array
rtl                passed; 768 of 28,308 compare points rest on 20,000 random cycles
size               45,289 of the 96,000 cells that the 8-lane limits allow
=================  ======================================================================

5 Power over the sustained part
===============================

``make power-sustained`` ran sign-off's power and ir checks alone on the
variants ``dpm-sustained`` and ``dpm8-sustained``, whose activity window is
the first to the last data word that the sequencer takes in the workload
run, as ``make throughput`` prints it. The 4-lane layout was the one equal
to run r09's. Both runs ended SIGNOFF PARTIAL, as ``--only`` does, with both
checks passed.

==================================  ====================  ====================
Figure                              dpm                   dpm8
==================================  ====================  ====================
window (ns)                         761.6 to 840,019.2    761.6 to 420,691.2
tail after the window               8.7% of the cycles    15.9% of the cycles
power                               125.10 mW             136.69 mW
of it in the SRAMs                  103.42 mW             103.52 mW
supply current at 1.80 V            69.5 mA               75.9 mA
static drop VDD / VSS               0.42% / 0.43%         0.43% / 0.45%
==================================  ====================  ====================

6 Throughput
============

``make throughput`` runs the workload run with a monitor beside the bench.
At 8 lanes the dwells took 8,196, 8,205 and 8,206 cycles, and each KDP
tracker run (six passes of a ray) took 6,167 cycles from start to release,
so the tracker keeps pace with the dwell. The sequencer held a data word
back in 16,378 cycles, every one of them for the sample slot's pace, and
never for the tracker or the output. At 4 lanes the dwells took up to
16,396 cycles, the tracker the same 6,167, and the sequencer held words
back for the slot alone, in 49,139 cycles.

7 Lag array paths
=================

``make lag-paths BLOCK=dpm8`` lists the worst setup paths into the lag array
at ss from the final database, with its extracted parasitics. All ten start
at the lane products or the stage valids and end at the term adders'
registers, at +0.735 to +0.925 ns: the worst runs from
``u_lag/u_lanes.products[161]`` to ``u_lag/u_terms.term_r1re[18]`` through 28
cells, launched 4.058 ns and captured 3.652 ns after the clock edge. This
is the flow's timer with the sign-off derates of the constraints, not the
sign-off itself. The products reach the term adders in one cycle at either
lane count, and sign-off's worst path of the 4-lane block in run r09 was of
the same kind (``u_lag/u_lanes.products[65]`` to ``u_lag/u_terms.term_ph[24]``,
+0.788 ns).
