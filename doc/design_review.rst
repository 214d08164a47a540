.. =============================================================================
.. design_review.rst : review findings on the dpm specification
.. =============================================================================

=====================================
Kiltimagh-DPM Design Review (dpm)
=====================================

1 Findings
==========

The specification was reviewed twice from the requirements and the
specification alone. Each review worked concrete cases through it and
recomputed its budgets, and only faults shown with a failing case were kept.
Rows 1 to 11 come from the first review and rows 12 to 17 from the second.
Section numbers in the fix column refer to the block specification
(Kiltimagh-DPM Moment Processor).

Severity is high for wrong or lost output in normal operation, medium for wrong
output after an error, a reset or an unusual setting, or for a check weaker than
its target, and low for lost area, time or tool effort. The covering column
names the test or run that exercises each fix. The bench tests are runs of the
top-level testbench selected by ``+test``. All eleven runs passed on the RTL
in the bench check of run r07 and on the synthesized and the final netlist
in its gatesim check. Runs are those of the table of runs.

The findings are listed in the table below.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 1    | Dwell A (512 gates, 6 passes, gain table | high     | The whole descriptor is copied into  | +test=descriptors: dwells of 200, 20,  |
|      | TA) is followed by dwell B (16 gates, 2  |          | the ray descriptor of the ray's slot | 200, 37 and 20 gates with different    |
|      | passes, table TB). The KDP estimator     |          | when its last pulse starts (section  | tables, each ray compared word by word |
|      | took its fields when ray A started       |          | 4.4).                                | with the model                         |
|      | tracking, after B's descriptor had been  |          |                                      |                                        |
|      | parsed, so ray A got 16 gates of KDP     |          |                                      |                                        |
|      | with B's gains.                          |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 2    | A bank read was issued in the cycle      | high     | The capture register is enabled by   | +test=stalls on the RTL (sign-off      |
|      | before a stall. The capture register was |          | the read of the cycle before, never  | bench) and on the synthesized and      |
|      | held by the advance enable while the     |          | by the advance enable (section 5.2). | final netlists (sign-off gatesim), r07 |
|      | SRAM drove its read data unknown after   |          |                                      |                                        |
|      | the next clock edge, so the gate's       |          |                                      |                                        |
|      | accumulators were written back corrupt.  |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 3    | A dwell aborted during its last pulse    | high     | An abort before the last pulse gives | +test=errors (aborts in the first and  |
|      | left a half-sent ray with no m_last, and |          | no output, and an abort after its    | the last pulse, cases 0 to 5),         |
|      | its ray SRAM was never released. After a |          | start closes the ray with flagged    | +test=resets (rst_in_n in the last     |
|      | reset of the clk_in domain the first     |          | zero samples (section 4.6). The      | pulse)                                 |
|      | descriptor was dropped because no s_last |          | first word after a reset is a header |                                        |
|      | preceded it.                             |          | (section 2.2).                       |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 4    | Eight 16-bit KDP values fill the whole   | high     | Each KDP word carries a 16-bit       | +test=workload and every other run:    |
|      | 128-bit word, leaving no room for the    |          | header and seven values, ceil(G/7)   | each field of each KDP word compared   |
|      | kind, ray and gate fields.               |          | words per ray (section 7.1).         | with the model                         |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 5    | With synchronous resets only, a reset of | medium   | Each reset is passed to the other    | +test=resets: rst_in_n in the last     |
|      | the clk_core domain alone cleared the    |          | domain as a request, and s_ready     | pulse and in accumulation, rst_core_n  |
|      | read side of the input FIFO about 22 ns  |          | falls before the pointers of either  | in mid-packet and between packets; the |
|      | before s_ready fell, so words were       |          | side are cleared (section 2.2).      | bench fails any transfer accepted from |
|      | accepted into logic already in reset.    |          |                                      | the third clk_in edge after rst_in_n   |
|      |                                          |          |                                      | falls or the sixth after rst_core_n    |
|      |                                          |          |                                      | falls                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 6    | A floor of 16 gates rejected dwells that | medium   | Gate counts run from 1 to 512, and   | +test=gates: 1, 8, 9, 16 and 512 gates |
|      | the block must take, such as 12 gates    |          | pulses shorter than D+1 gates are    | with 8 to 64 pulses                    |
|      | and 8 pulses.                            |          | padded with idle gate slots          |                                        |
|      |                                          |          | (sections 4.2 and 4.4).              |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 7    | Outliers written back over the           | medium   | Replaced gates are flagged and get   | +test=rain: two rain cells of          |
|      | measurement let the tracker coast        |          | no gain, and a run of outlier_run    | different slope across a 60-gate gap   |
|      | through a 100-gate gap and then replace  |          | outliers re-seeds the phase from the | with a random phase step; mean KDP of  |
|      | every gate of the next rain cell, whose  |          | measurement and clears the slope     | the second cell within 25% of its      |
|      | KDP came out as the slope of the first   |          | (section 6.5).                       | slope                                  |
|      | cell.                                    |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 8    | Five to seven lanes give a fractional    | low      | LANES is 4 or 8. If 4 is chosen, the | runs r01 (8 lanes) and r02 (4 lanes);  |
|      | 16/LANES cycles per sample. The read-    |          | dwell-cycle goal is locked again at  | +test=workload prints dwell_cycles,    |
|      | modify-write of a gate takes whole       |          | 16,500.                              | 16,396 at 4 lanes (sign-off goals,     |
|      | cycles, so 6 lanes took 12,288 cycles a  |          |                                      | r05)                                   |
|      | dwell.                                   |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 9    | The SRAM address, data and mask inputs   | low      | The constraints set a limit on these | sign-off electrical and slack, r05     |
|      | carry a 0.04 ns transition limit that no |          | pins that the registers beside them  | (the pins listed under macro_pin)      |
|      | approved cell meets at ss, so the slew   |          | can meet. The flow reads a run-time  |                                        |
|      | check fails and repair stops on them.    |          | copy of the SRAM Liberty without the |                                        |
|      |                                          |          | 0.04 ns figure, and the sign-off     |                                        |
|      |                                          |          | configuration lists the pins with    |                                        |
|      |                                          |          | this reason.                         |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 10   | The locked cell figure of 80,000 lets up | medium   | None. The figure is a ceiling at     | placed-cell count in each run record   |
|      | to 120,000 synthesized cells pass, three |          | twice the estimate, because          | (runs r01 to r06)                      |
|      | times the 40,000-instance target.        |          | synthesis settings alone move the    |                                        |
|      |                                          |          | count by half. The 40,000 target is  |                                        |
|      |                                          |          | checked by the flow's own count of   |                                        |
|      |                                          |          | placed instances.                    |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 11   | The 6 mW assumed for each SRAM is added  | medium   | None. The limit is then stricter     | sign-off IR drop, r05: 0.43% with each |
|      | to its own Liberty power, so each SRAM   |          | than required, never easier, and a   | SRAM at 6 mW                           |
|      | enters the drop analysis above 6 mW.     |          | hand estimate of the drop stays      |                                        |
|      |                                          |          | within 2% at that load.              |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 12   | The next descriptor overwrote noise_h,   | high     | The whole descriptor is copied into  | +test=descriptors: noise_h, noise_v,   |
|      | noise_v and the calibration offsets      |          | the ray descriptor at the start of   | offsets, thresholds, taps and gains    |
|      | while the last gates of a ray were still |          | the last pulse, and the prescale     | changed between dwells                 |
|      | in the moment unit, so those gates used  |          | travels with each sample (section    |                                        |
|      | the next dwell's values.                 |          | 4.4).                                |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 13   | Two sections gave different rules for    | medium   | The clk_in side keeps an in-packet   | +test=resets (rst_core_n in            |
|      | the first word after a reset. After a    |          | bit and discards words through       | mid-packet, after an error)            |
|      | reset of the clk_core domain alone in    |          | s_last after a reset of the clk_core |                                        |
|      | mid-packet, the sequencer took a sample  |          | domain alone. After rst_in_n the     |                                        |
|      | word as a header.                        |          | source starts with a header (section |                                        |
|      |                                          |          | 2.2).                                |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 14   | No timing check covered SRAM read data   | high     | Capture registers stay on the        | scripts/check_clocks.tcl (make         |
|      | that disappears at the capturing edge    |          | ungated core clock beside their      | check-layout) at every corner on the   |
|      | when the capture register is clocked     |          | SRAM, in the same branch of the      | final layout                           |
|      | later than the SRAM. A late capture      |          | tree. An own check compares, at      |                                        |
|      | clock takes the next, unknown data.      |          | every corner, the capture clock lag  |                                        |
|      |                                          |          | plus the register's hold time with   |                                        |
|      |                                          |          | the macro's output hold.             |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 15   | Scan chains crossed between the clk_in   | medium   | The shift constraints apply 1.0 ns   | sign-off slack in shift mode (hold     |
|      | and clk_core trees with no skew          |          | of hold uncertainty between the two  | +0.111 ns over both modes, r05); make  |
|      | allowance, while the chip may deliver    |          | clocks, and each chain changes clock | scan-sim through every chain of each   |
|      | the two ports up to 1.0 ns apart in      |          | domain at most once (section 2.3).   | stage netlist                          |
|      | shift mode.                              |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 16   | After a rejected descriptor, the next    | medium   | A descriptor header clears the valid | +test=errors, case "rejected           |
|      | data packet ran with the old settings or |          | descriptor, which is set again only  | descriptor after a good one"           |
|      | with a mix of old and new fields.        |          | after the whole packet has been      |                                        |
|      |                                          |          | checked (section 4.2).               |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 17   | At a KDP pass turnaround the next pass   | medium   | Each pass starts only after every    | +test=rain: six passes a ray, with     |
|      | read the end gate before the previous    |          | write-back of the previous pass has  | noise gates at both ends of the ray    |
|      | pass had written back its replacement.   |          | completed (section 6.5).             |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

2 Items Found Sound
===================

The first review found no fault in the following: 48% utilization at a core of
about 3,230 x 2,150 um, the macro rows, rings, strips and corridor, the pin
counts against each edge, the SRAM pin positions against their orientations,
the half-cycle SRAM capture (about 5.2 ns of slack at ss), the port paths, hold
repair with the two delay cells, the input rate against the core rate, the 16
products and the port 0 slot schedule, the CORDIC and FIR rates, the KDP budget
of 6,144 cycles and a throughput of about 8,205 cycles against 8,300. These are
hand figures, and none of them comes from a run.

3 SRAM Clock Power Change
=========================

Release 1.1 clocked both ports of all ten SRAMs on every cycle, and the
SRAM's Liberty view charges each clock edge whether the port is selected or
not. Release 1.2 clocks each port only when it is accessed (plan, section
5.3). The change was reviewed once more, from the requirements, the plan and
the released project, and four findings were kept, each with a failing case.
The covering column names the check or run that exercises each fix; runs r12
(closure) and r14 (release 1.2) are those of the table of runs.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 18   | Moving the reads to port 1 puts every    | high     | Reads stay on port 0, in their       | sign-off electrical and routing checks |
|      | read on pins that face the die edge. In  |          | existing slots. Port 1 keeps its     | of both blocks (r12, r14); the SRAM    |
|      | both bank rows dout1, addr1, csb1 and    |          | pins tied, and its clock passes a    | read-capture check of                  |
|      | clk1 lie on the macro edge against the   |          | gate whose functional enable is low. | ``make check-layout``, unchanged, on   |
|      | 5.44 um core margin: a wire from         |          |                                      | dout0 of every SRAM at three corners   |
|      | dout1[23] of G1 to the nearest row is    |          |                                      | (r12, r14)                             |
|      | about 283 um, over the 27.6 fF output    |          |                                      |                                        |
|      | limit, and G1's 35 port-1 wires need     |          |                                      |                                        |
|      | about 18 horizontal tracks where about   |          |                                      |                                        |
|      | 16 exist.                                |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 19   | The SRAM wrapper had no scan_en input,   | medium   | The wrapper takes scan_en, which the | ``make scan-sim`` through every chain  |
|      | so its gates could not take the test     |          | lag array and the KDP estimator wire | of every stage netlist; sign-off slack |
|      | enable; tied low, they would leave the   |          | through; it opens both gates in      | in shift mode (r12, r14)               |
|      | macro clock to the random data of a scan |          | shift mode. The SRAM gates are not   |                                        |
|      | shift.                                   |          | forced on in reset, since the SRAM   |                                        |
|      |                                          |          | has no reset.                        |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 20   | The 8-lane power estimate did not follow | low      | Estimate corrected: about 90 mW at 4 | sign-off power of both blocks (r12,    |
|      | from the access count. The first pulse   |          | lanes and 104 mW at 8 on the whole   | r14); ``make power-sustained`` for the |
|      | of a dwell only writes a bank SRAM and   |          | workload run, 110 mW on the          | sustained part (r12, r14)              |
|      | the last only reads it, so the gated     |          | sustained part at 8 lanes. The       |                                        |
|      | ports see about 7.6 edges a cycle at 8   |          | targets of 100 mW and 115 mW on the  |                                        |
|      | lanes and 3.8 at 4.                      |          | whole run stand, as goals of each    |                                        |
|      |                                          |          | block's sign-off configuration.      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 21   | With reads on port 1, the SRAM capture   | low      | None needed, since reads stay on     | the SRAM read-capture check of ``make  |
|      | check would find no load on dout0 and    |          | port 0.                              | check-layout`` in every layout run     |
|      | stop.                                    |          |                                      | (r12, r14)                             |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The same review found these within their budgets, by hand figures that no
run made: every read and write keeps its cycle at 4 and 8 lanes through
stalls, the first and last pulse, the ray ping-pong, the KDP pass turn and
reset, since the gate enables are the strobes that drove csb0; no SRAM sees
a read and a write of one address in one cycle; the gate enable at ss
against the block's worst slack; the read capture; and SRAM input hold at ff
within the 8% hold-buffer limit. Run r12 measured the last three (section
7 of its record).

4 Functional ECO of Release 1.3
===============================

Release 1.3 makes the range stage and the KDP tracker skip low-SNR gates, as
an ECO on release 1.2's routed databases (plan, section 9). The plan of the
change was reviewed from the requirements, the plan and the released project,
and three findings were kept (22 to 24), each with a failing case. Findings 25
and 26 came from building the new testbench run. Runs r16 (closure) and r17
(release 1.3) are those of the table of runs.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 22   | Coasting alone cannot bridge a noise     | high     | The range stage holds the unwrap     | bench run rain_gaps, whose two winding |
|      | run, because the range stage still       |          | over low-SNR gates other than gate   | runs gain a turn under the release 1.2 |
|      | unwraps it. A cell of 0.55 degrees a     |          | 0: the phase step is zero and the    | rules, on both models (r16) and on the |
|      | gate with low-SNR gates 170 to 172 at    |          | previous phase is not kept, in the   | patched RTL and both netlists of both  |
|      | 0.45, 0.80 and 0.15 turn, between 0.10   |          | same ECO (plan, sections 6.4 and     | ECO blocks (r16, r17)                  |
|      | turn before and 0.12 after, steps +0.35  |          | 9.1).                                |                                        |
|      | turn three times and -0.03 once, so u    |          |                                      |                                        |
|      | gains a turn. F after the run lies 4,096 |          |                                      |                                        |
|      | units above the track, 20 times the      |          |                                      |                                        |
|      | 200-unit threshold, and the tracker re-  |          |                                      |                                        |
|      | seeds with zero slope: KDP near gate 180 |          |                                      |                                        |
|      | reads 0, an error of 100% against the    |          |                                      |                                        |
|      | 75% rule.                                |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 23   | A new run that only has to fail on       | medium   | The scene must fail the accuracy     | rain_gaps on the release 1.2 model and |
|      | release 1.2's RTL does so through the    |          | rule under the release 1.2 rules and | RTL (accuracy fails in both cells,     |
|      | exact comparison with the patched model  |          | pass it under the new ones, with a   | words equal) and on the patched model  |
|      | alone. With the rising gain table (zero  |          | run of outlier_run gates or more, a  | and RTL (passes), at 4 and 8 lanes     |
|      | gains below bin 12), noise gates within  |          | winding run and a stated gain table. | (r16)                                  |
|      | the threshold already leave the slope    |          | Shown on both models before any      |                                        |
|      | alone in release 1.2, so a scene could   |          | layout work.                         |                                        |
|      | meet the accuracy rule under the old     |          |                                      |                                        |
|      | rules while the run still fails.         |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 24   | The frozen check's clock_tree item       | medium   | Target worded as clock cells, places | [frozen] clock_tree and sign-off slack |
|      | compares clock cells, places and sinks,  |          | and sinks. The changed clock nets    | at ff (r16, r17); make eco-clock-      |
|      | not wiring. The router also moves        |          | are listed with the clock arrival at | wires: one clock net rewired in        |
|      | neighbouring wires and clock trunks      |          | their pins at ss and ff before and   | dpm_eco, +1.8 ps at ss and +0.6 ps at  |
|      | where the new nets run, near R0 and R1,  |          | after (make eco-clock-wires).        | ff at its 21 pins, none in dpm8_eco    |
|      | with about 0.09 ns of hold slack at ff.  |          |                                      | (r16)                                  |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 25   | The slope update of 6.5, rule 4, adds g2 | medium   | None in release 1.3, which changes   | listed as open in the README; scratch  |
|      | times e in both directions, so in a      |          | only the low-SNR rules. The          | runs of the model (r16)                |
|      | backward pass it moves the slope away    |          | rain_gaps run uses one pass so that  |                                        |
|      | from the true one. After six passes the  |          | it judges the low-SNR rules alone. A |                                        |
|      | last one can enter a cell with a slope   |          | slope step multiplied by the         |                                        |
|      | error that lasts beyond gate 40 of the   |          | direction removed every such failure |                                        |
|      | cell: the rain run fails at +seed=39     |          | in a scratch copy of the model; that |                                        |
|      | (worst gate 81.4% at gate 220), and 25   |          | change is left to a later release.   |                                        |
|      | of 300 seeds of gap-free rain fail,      |          |                                      |                                        |
|      | under both rule sets.                    |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 26   | The model and the RTL seed the first     | low      | None: the stored word is not visible | sign-off equiv and rtl of both ECO     |
|      | gate of pass 0 whatever its flags and do |          | at the ports. The equivalence proof  | blocks (r16, r17)                      |
|      | not write it back. A model that coasted  |          | against the patched RTL's netlist    |                                        |
|      | that gate instead gives the same output  |          | covers the RTL's seed logic.         |                                        |
|      | words in every run tried (43), since     |          |                                      |                                        |
|      | only bit 2 of that gate's stored word    |          |                                      |                                        |
|      | differs, so no run can tell the two      |          |                                      |                                        |
|      | apart.                                   |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The same review found these sound: the decision term reaches all four of its
consumers and lies off the tracker's state loop; model and RTL agree at the
pass-0 seed, at the pass turn, on a gate that is both REPLACED and LOW_SNR, on
outlier runs across low-SNR gates, and on aborted gates; every gate already
has a write slot; the extra write-backs cost at most about 0.4 mW at 4 lanes
and 0.8 mW at 8 against margins of 11.6 and 11.0 mW; and twelve bench runs
are within the bench's limit. Sign-off power of run r16 (88.35 mW and
103.88 mW against 88.39 and 103.96 in release 1.2) shows no rise.

5 Release 2.0
=============

Release 2.0 rebuilds both blocks from RTL with the KDP slope fix, spare cells
and the clock root at its pin (plan, section 10). Its plan was reviewed from
the requirements, the whole plan and the project as built, with small models
of the tracker loop and of the spare grid, and five findings were kept (27 to
31), each with a failing case. Runs r18 (closure) and r19 (release 2.0) are
those of the table of runs.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 27   | The rule as first written, s = s + dir * | high     | Rule 4 is s = s + ((dir * g2 * e)    | the bench's exact comparison on the    |
|      | ((g2 * e) >>> 2), and the adder of the   |          | >>> 2), the sign before the shift,   | RTL and on both netlists of both       |
|      | plan, which sums the complemented        |          | which the adder computes at no extra | blocks (r18, r19); make kdp-scene;     |
|      | innovation and g2 into {s, 2'b00} and    |          | logic (plan, sections 6.5 and        | make kdp-sweep, 600 of 600 runs passed |
|      | keeps bits 25 to 2, round differently in |          | 10.1). The seed 39 scenes and the    | on the RTL with the rule as stated     |
|      | backward passes: with s = 0, g2 = 7 and  |          | 300-seed sweep were run again with   | (r18)                                  |
|      | e = +1 the rule gives -1 and the adder   |          | exactly that rule.                   |                                        |
|      | -2. A model of the loop on 300-gate      |          |                                      |                                        |
|      | noisy rain gave 1 to 5 KDP values a ray  |          |                                      |                                        |
|      | that differ by one LSB.                  |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 28   | With the model and the bench's top file  | medium   | Only model/dpm_model.sv and          | the lock item of CI and sign-off; the  |
|      | out of the lock, CI no longer compares   |          | tb/dpm_tb.sv left the lock. Their    | commits cbc966f and 7febb00 ahead of   |
|      | them. An RTL that misses by one LSB      |          | changes landed in commits of their   | the RTL's aa84a4c; both diffs in the   |
|      | could be matched by editing the model's  |          | own ahead of the RTL change, and the | record of run r18                      |
|      | slope line, and the lock would take the  |          | run record shows both diffs against  |                                        |
|      | edited model back.                       |          | release 1.3's patched files.         |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 29   | Once the lock holds release 2.0's model  | medium   | None in the design: the lock holds   | the README's rebuild steps; no rebuild |
|      | and bench, a rebuild of release 1.2 or   |          | the release in force. Such a rebuild | of release 1.2 or 1.3 was run against  |
|      | 1.3 from its own commit fails the lock   |          | fails the lock item alone while      | a lock with release 2.0's model and    |
|      | item on those two files.                 |          | every other verdict stands (plan,    | bench                                  |
|      |                                          |          | section 10.4), as the README says.   |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 30   | Spare flops break a chain or fail the    | medium   | Spare flops are created with SCE on  | scan shift through every chain of      |
|      | chain check. Only the scan swap connects |          | scan_en, D tied low and the ungated  | every stage; chains of 1,113 and 1,114 |
|      | SCE to scan_en, and it runs before the   |          | clock, and the stitch chains them    | flops at 4 lanes and 1,161 and 1,162   |
|      | spares exist, so a stitched spare with   |          | with every other flop (plan, section | at 8; the floorplan check's spare-scan |
|      | SCE low loads its tied D in shift and    |          | 10.2).                               | and spare-clock items with their bad   |
|      | cuts its chain.                          |          |                                      | case (r18, r19)                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 31   | A stop at 4.0 ns of late insertion at    | low      | The stop is at 3.87 ns, the target   | make check-tree on both blocks; make   |
|      | the clock tree stage lets through trees  |          | less the largest measured increase   | check-tree-case, where release 1.2's   |
|      | that miss the 4.0 ns register mean after |          | (plan, section 10.3).                | 4-lane tree reads 4.360 ns and fails;  |
|      | routing, since routing and extraction    |          |                                      | the register mean after routing (r18,  |
|      | added up to 0.129 ns.                    |          |                                      | r19)                                   |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The same review found these sound: stage 1 of a pass's last gate reads the
old direction, and a direction register captured with stage 1 fixes the last
gate of every pass; passes of one gate cannot show the fault; the complemented
innovation plus g2 once equals -(g2 * e) modulo 2^26 for all 64 gains; spare
flops with tied D form no timing path; about 50 clusters give 250 um of
straight-line reach over the free rows; and the root buffer fits in the south
street's rows near the pin. The review did not judge how spare sinks move the
tree, the lag array channel's congestion with spares, how the comparisons
take spare registers, or power. Runs r18 and r19 give these.

Finding 25 was measured again on the head's bench in the simulator of ``make
bench``. The six-pass rain run at ``+seed=39`` fails under release 1.2's rules
(worst gate 81.4% at gate 220) and passes under release 1.3's (70.6%), so the
finding's "under both rule sets" holds for other seeds but not for seed 39.
Of 300 seeds of the rain run, 4 fail under release 1.2's rules (39, 119, 139
and 265) and 6 under release 1.3's (105, 148, 163, 236, 281 and 290), not 25.
The failure under release 1.3's rules that the release 2.0 scene shows is the
rain_gaps run's seed 39 scene in six passes (cell 1 mean error -96.7%), which
passes under release 2.0's (worst gate 7.0%). Sign-off's simulator draws other
scenes from the same seeds.

6 Release 2.1
=============

Release 2.1 reads a pass_count of 0 as one pass, by a metal-only change on
release 2.0's spare cells in both blocks (plan, section 11). The review of
its plan kept five findings (32 to 36), each with a failing case, and the
plan was changed as the fixes give. Runs r20 (closure) and r21 (release 2.1)
are those of the table of runs.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 32   | The change as first planned put two      | high     | The map of 0 to 1 moves after the    | sign-off timing of both ECO blocks in  |
|      | gates and up to 500 um of wire on        |          | descriptor register, to the ray      | both modes at both corners; the slack  |
|      | in_data[32] to in_data[34]. These nets   |          | descriptors' load, a full-period     | table of plan 11.4 from the ECO        |
|      | are the input FIFO's read multiplexer,   |          | path. Only the range check stays on  | script's reports before and after,     |
|      | so the paths lie under the 6.4 ns bound  |          | the crossing, and there the          | both with extracted parasitics (r20,   |
|      | of the clk_in to clk_core crossing. From |          | zero-count term, which synthesis     | r21)                                   |
|      | the slow Liberty a nor2_2 and an or2_2   |          | kept as a net of its own in both     |                                        |
|      | with their wires add 1.6 to 2.0 ns, and  |          | blocks, is tied off: no gate and no  |                                        |
|      | the extra load slows every other load of |          | load is added on in_data (plan,      |                                        |
|      | those nets.                              |          | section 11.2).                       |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 33   | Error case 25 of the bench (a rejected   | medium   | Error case 17 leaves the errors run  | the patched bench on the patched RTL   |
|      | descriptor after a good one) also used   |          | and case 25 takes pass_count 7. A    | and on both ECO netlists (sign-off's   |
|      | pass_count 0 as its bad field, and every |          | 40-gate dwell sent with pass_count 1 | bench and gatesim); make               |
|      | error case ends with a check that        |          | and then 0 joins the errors run      | pass-zero-scene, where release 2.0's   |
|      | st_error is set. With the patched model  |          | after case 25, with its own checks   | RTL fails the dwell alone (st_error    |
|      | the case is accepted, and relaxing its   |          | that st_error stays low and that the | set, its ray lost) and the patched RTL |
|      | check would lose the only test that a    |          | two rays' words are equal. The model | passes                                 |
|      | rejected descriptor invalidates a good   |          | maps 0 to 1 in its range check and   |                                        |
|      | one. The model's tracker read the count  |          | in the count its tracker reads.      |                                        |
|      | itself, so it gave zero KDP for 0.       |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 34   | Eleven registers load in_data[32] under  | medium   | The ECO script traces back from the  | sign-off's equiv and rtl checks of     |
|      | one synchronous reset (pass_count[0],    |          | ray registers whose D gate reads     | both ECO blocks against the patched    |
|      | noise_v[0], phidp_offset[0], four taps   |          | pass_count[0] and from field_bad,    | RTL; make equivalence on the final     |
|      | and four gain bins), so synthesis keeps  |          | and rewires only the pass_count[0]   | netlists (r20, r21)                    |
|      | one gate for several of them. Moving     |          | input of the gate that holds the     |                                        |
|      | that gate's input moves them all: a      |          | reset term, after checking that the  |                                        |
|      | phidp_offset of 1000 would load 1001. A  |          | gate feeds the two ray registers and |                                        |
|      | rebuilt D term without its reset gives a |          | nothing else.                        |                                        |
|      | reset value of 1 that no bench run sees. |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 35   | The floorplan check's spare items        | low      | The check takes the list of used     | the floorplan check on both ECO DEFs   |
|      | require every spare input on its tie net |          | spares that the ECO script writes,   | with the list, and its bad case        |
|      | and every output open, so they fail on   |          | and judges their connected pins as   | (make check-floorplan-used-case)       |
|      | an ECO layout by design; skipping them   |          | used and every other pin as before.  |                                        |
|      | leaves nothing to confirm that the       |          |                                      |                                        |
|      | rerouted tie nets still reach every      |          |                                      |                                        |
|      | unused spare input on met1 or above.     |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 36   | The 4-lane mutants item is held open by  | low      | The ECO block has its own pending    | the mutants item of the dpm_meco       |
|      | a pending row keyed to the block name    |          | row, with its own draw's figure and  | sign-off (r20, r21)                    |
|      | dpm. The ECO block dpm_meco takes the    |          | survivors.                           |                                        |
|      | same bar of 26 of 30, so without its own |          |                                      |                                        |
|      | row it would end SIGNOFF FAIL.           |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The same review found these sound: the mapping gives 1 for 0 and keeps 1 to 7;
the term "== 7" and a range check on the mapped count agree on all eight
values; the ray descriptor copies the whole descriptor at the ray's start and
the KDP estimator reads the count only from it; the DROP transition,
st_error and field_bad all come from the one range check; scan chains and
clock gates are untouched; every cluster holds the cells needed. It did not
judge release 2.0's netlists, the slack on the crossing paths, antenna ratios
of the new nets, pin access at spare outputs, clock-net wiring moves or power;
runs r20 and r21 give those.

Four findings came from reading release 2.0 as built, each handled in
release 2.1:

- The figures of release 2.0's release run r19 (verdicts, slack, power,
  random compare points, hand-off checks) are those the README gives; the
  head's rebuild of release 2.0 in run r21 gave its verdicts again.
- The cell views added the contacts that xor2_2's LEF omits only after a
  route failed, while any approved cell whose LEF draws a signal pin in met1
  can hide the same fault and a metal-only change may connect any spare
  kind. The cell view script now compares every approved cell's met1 signal
  pins with the contacts under them in the kit's GDS, adds each hidden one
  (58 contacts in 17 cells; xor2_2 is the only spare kind among them), lists
  them in the cell list document and fails on a cell it cannot read (``make
  cell-views-case``). Synthesis and both final DEFs of release 2.0 came out
  byte for byte the same with the new views (run r20).
- ``make congestion-map`` drew no heat map on this machine, so it left the
  build; congestion is read from the flow's global route, and the ECO's
  incremental global route reports its overflow (3 and 1 gcell edges, those
  of release 2.0's route).
- Setup slack at ss fell from release 1.3's +0.836 to +0.610 ns at 4 lanes
  because the new tree clocks a lane multiplier's launch register 0.42 ns
  later than its capture register. A metal-only change cannot touch the
  tree; the README names it as what limits setup, and the ECO's slack table
  shows that the change takes none of that margin.

7 Release 3.0
=============

Release 3.0 adds the 4-lane block's faster speed grade, ``dpm_89mhz``, with
clk_core at 11.2 ns, and rebuilds both base grades from the same RTL (plan,
section 12). The review of its plan kept five findings (37 to 41), each with
a failing case. Three changed the plan and two stand as written, for the
reasons given. Runs r22 (trial), r23 (RTL freeze), r24 and r25 (closure)
and r26 (release 3.0) are those of the table of runs.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 37   | Sign-off reads a limits file's cells     | medium   | None in the limits. Every level's    | the placed cell count of each run      |
|      | entry as the planned size and allows     |          | cells entry is twice its own         | record and the README's size row,      |
|      | synthesized logic at 1.5 times it. With  |          | estimate (80,000 at 4 lanes, 96,000  | against 40,000 and 48,000; sign-off's  |
|      | 96,000 the bar is 144,000 logic cells,   |          | at 8 lanes and for the fast grade),  | size item (r22 to r26)                 |
|      | three times the fast grade's estimate of |          | because synthesis settings alone     |                                        |
|      | 48,000, so a synthesis of 120,000 would  |          | move the count by half. The size     |                                        |
|      | pass.                                    |          | target is the placed instance count  |                                        |
|      |                                          |          | against 40,000, reported beside the  |                                        |
|      |                                          |          | estimate.                            |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 38   | Freezing the RTL with placed timing      | medium   | The RTL is frozen when placed timing | the trial's placed slack by unit (r22) |
|      | within 5% of 11.2 ns admits a placed     |          | at ss meets 11.2 ns with no negative | and the run that declares the freeze   |
|      | worst slack of -0.5 ns. The base grade's |          | slack (plan, section 12.2).          | (r23)                                  |
|      | tree alone cost its worst multiplier     |          |                                      |                                        |
|      | path 0.42 ns, so that path would end     |          |                                      |                                        |
|      | near -0.9 ns after routing, with the RTL |          |                                      |                                        |
|      | frozen and the period locked.            |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 39   | The plan allowed a 3-cycle tracker pace  | medium   | The 3-cycle fallback is taken out.   | the tracker loop report at ss of each  |
|      | at 4 lanes, but the requirements fix the |          | The loop is shortened within its two | block (make tracker-loop); the bench's |
|      | tracker's update at one gate every two   |          | cycles at both lane counts, and the  | dwell figure and pace at both lane     |
|      | cycles, and one RTL serves both 4-lane   |          | windows are corrected (plan, section | counts (r23, r24)                      |
|      | grades. The windows it quoted were also  |          | 12.3).                               |                                        |
|      | wrong: 14,336 cycles at 4 lanes and      |          |                                      |                                        |
|      | 7,168 at 8, not 16,400 and 8,206.        |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 40   | The 5.6 ns bound on the clk_in to        | low      | None in the limits. Crossings are    | constraints/dpm_89mhz_func.sdc and the |
|      | clk_core crossings and the reset ports   |          | the project's own derivation at      | common body; the trial's placed report |
|      | is not in the fast grade's limits, so a  |          | every level. The fast grade's        | shows the 5.6 ns max_delay applied     |
|      | constraint file that kept 6.4 ns would   |          | constraints derive 5.6 ns from the   | (r22); sign-off's constrained item     |
|      | pass sign-off.                           |          | period (plan, section 12.1), and its |                                        |
|      |                                          |          | run record shows the bound applied.  |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 41   | The plan's flow section named the        | low      | It speaks of the synthesis tool and  | reading of doc/ and of the scripts     |
|      | synthesis tool and the router by their   |          | the router.                          | outside tools/                         |
|      | product names, which the project keeps   |          |                                      |                                        |
|      | in tools/ alone.                         |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The same review found these sound: 11.2 ns is 89.286 MHz, seven eighths of
12.8 ns, and a 16,400-cycle dwell takes 184 us in place of 210 us; m_* and
st_* get 4.48 ns (40% of 11.2 ns), s_* keep 7.2 ns and scan_* 16 ns in
shift; the crossing bound and the SRAM read capture are both 5.6 ns, below
the shortest update interval of either Gray pointer; 6 mW scaled by 12.8 /
11.2 gives 6.86 mW, rounded to 6.9; the dwell goal counts cycles and does not
move with the period; hold at ff and the register mean target do not depend
on the period. It did not judge the RTL's pipeline schedules, the gate
bank's read-modify-write spacing with an added stage, congestion or the
tree's skew at the new period; runs r22 to r26 give those that apply.

Four findings came from reading release 2.1 as built, each handled in
release 3.0:

- ``make signoff-dpm-meco`` and ``make signoff-dpm8-meco`` with both
  hand-offs, from clean clones of ``01b4704`` with empty build folders and no
  ``HOME``, gave every item as the README stated except the lock, which
  failed because the lock had already taken release 3.0's files (release
  2.1's patched model and bench top file, and the faster grade's limits).
  ``make release21`` now rebuilds releases 2.0 and 2.1 from that commit, and
  run r26 judged them again; the README says that the lock item fails there
  on those three files alone.
- The README said that no run had checked the contacts under met1
  obstructions. Sign-off's DRC reads the kit's cell layouts merged with the
  routes, so a wire too close to such a contact fails there, as xor2_2's did
  in run r18. The Cell List document and the README now say what the DRC
  covers and that, since the router works from the LEF view, such a fault is
  found only at sign-off.
- The pictures of release 2.1's used spares drew the rewired nets over a
  grey texture of cell outlines, with the used spares unmarked. ``make
  release21-pictures`` now draws, from the layouts that ``make release21``
  rebuilds, the used spares' outlines with their names, kinds and rewired
  pins, and the rewired nets, over a plain background.
- Release 2.0's 4-lane setup margin was lost to skew between a lane
  multiplier's launch and capture registers (0.42 ns by sign-off's
  extraction; the flow's extraction clocked the capture register of its worst
  lane path 0.084 ns before the launch register, with +0.373 ns of slack).
  On the faster grade's final layout of run r24 the worst lane path holds
  +0.533 ns by the flow's extraction, with its capture register clocked
  0.054 ns after the launch register (``make unit-paths UNIT_STAGE=6_final``;
  runs r22 and r23 gave +0.003 and +0.054 ns).

8 Release 3.1
=============

Release 3.1 changes the flow, and the RTL only where a report gives the
reason, to raise the setup slack at ss of the faster grade from its release
3.0 figure of +0.072 ns (run r25) to a goal of at least +0.40 ns (plan,
section 13). The review of that section kept five findings (42 to 46), each
with a failing case, and the plan was changed as each fix says. Runs r27
(closure) and r28 (release) cover them.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 42   | A repair margin set to the difference    | high     | Each stage's setup margin is the     | the derivation in the plan, section    |
|      | between the flow's extraction and        |          | goal plus that stage's own loss to   | 13; run r27's flow and sign-off        |
|      | sign-off's cannot reach the goal. On the |          | sign-off on the same endpoints of    | figures on the worst paths             |
|      | one layout timed both ways, the faster   |          | release 3.0's layouts, a negative    |                                        |
|      | grade's trial (run r22), the flow gave   |          | loss counted as zero. The ECO        |                                        |
|      | +0.393 ns and sign-off +0.486 ns, so the |          | stage's margin is derived in the     |                                        |
|      | difference is negative and the margin    |          | same way (plan, section 13).         |                                        |
|      | stays at 0.0 ns. Placement, the tree and |          |                                      |                                        |
|      | routing also time estimated wires, and   |          |                                      |                                        |
|      | only the ECO stage extracted ones, so    |          |                                      |                                        |
|      | one figure cannot serve every stage.     |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 43   | A skew bound taken at the late arrivals  | high     | The bound holds what the tree takes  | run r27's table of the worst ten paths |
|      | passes the layout that it should reject. |          | from each path as sign-off times it  | before and after, from sign-off's      |
|      | In the faster grade's sign-off report of |          | (late launch less early capture less | timing (make worst-paths)              |
|      | release 3.0, the worst path's launch     |          | the credit) to at most 0.20 ns on    |                                        |
|      | register is clocked at 4.017 ns (late)   |          | the worst ten paths, and the         |                                        |
|      | and its capture register at 3.516 ns     |          | registers of those paths share more  |                                        |
|      | (early), and the two share only the      |          | of their tree (plan, section 13).    |                                        |
|      | root, so the tree takes 0.449 ns from    |          |                                      |                                        |
|      | the path after the 0.052 ns              |          |                                      |                                        |
|      | reconvergence credit. At the late        |          |                                      |                                        |
|      | arrivals the two are only 0.13 ns apart, |          |                                      |                                        |
|      | inside the 0.20 ns that the tree stage   |          |                                      |                                        |
|      | already builds to. The rest is the 5%    |          |                                      |                                        |
|      | OCV on about 3.3 ns of unshared tree.    |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 44   | A setup goal of +0.30 ns does not        | medium   | The goal is +0.40 ns, and the plan   | sign-off's setup_slack_ns against the  |
|      | survive the spread that was given as its |          | names the three changes between the  | goal of +0.40 ns in the grade's own    |
|      | reason. The faster grade moved by 0.38   |          | two runs (plan, section 13).         | configuration, signoff/dpm_89mhz.toml  |
|      | ns between runs r24 and r25 (+0.451 to   |          |                                      |                                        |
|      | +0.072 ns), so a layout at +0.30 ns that |          |                                      |                                        |
|      | moved the same way would fail. The plan  |          |                                      |                                        |
|      | also called the two runs the same RTL,   |          |                                      |                                        |
|      | but run r25 carried the output unit's    |          |                                      |                                        |
|      | read guard, the output registers'        |          |                                      |                                        |
|      | columns and the smaller met2 reserve.    |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 45   | The tree choice admitted any build with  | medium   | Only builds within the 3.87 ns stop  | the tree stage's choice line in each   |
|      | a register mean up to 4.0 ns, a figure   |          | are compared. When the build with    | block's log (TREE ... kept); the clock |
|      | taken after routing, while the tree      |          | the better slack fails the stop, the | tree stop check (make check-tree)      |
|      | stage stops above 3.87 ns of late        |          | other is kept (plan, section 13).    |                                        |
|      | insertion. A build at 3.92 ns with       |          |                                      |                                        |
|      | better slack would be kept, and the      |          |                                      |                                        |
|      | stage would then stop with an error      |          |                                      |                                        |
|      | without trying the other build. The      |          |                                      |                                        |
|      | 8-lane block, whose register mean was    |          |                                      |                                        |
|      | 3.835 ns in run r25, is the most likely  |          |                                      |                                        |
|      | to meet this.                            |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| 46   | Holding the base grades to within 0.05   | low      | The base grades are held to SIGNOFF  | the final DEFs of dpm and dpm8 shown   |
|      | ns of release 3.0's setup slack is       |          | PASS on every release 3.0 target,    | byte for byte equal to release 3.0's   |
|      | tighter than their own spread. The       |          | with their change in setup slack     | (runs r27 and r28)                     |
|      | 8-lane block read +0.634 and +0.789 ns   |          | reported. An RTL change rebuilds     |                                        |
|      | in runs r24 and r25, so a rebuilt block  |          | them (plan, section 13).             |                                        |
|      | that signs off at +0.70 ns would need    |          |                                      |                                        |
|      | three attempts and a pending row. An RTL |          |                                      |                                        |
|      | change also forces the base grades to be |          |                                      |                                        |
|      | rebuilt, and equal final DEFs cannot be  |          |                                      |                                        |
|      | shown then.                              |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The same review found these sound: sign-off's setup_slack_ns is set by the
functional mode at ss, since shift runs at 40 ns and the crossings keep more
slack; the 5.6 ns crossing bound ignores clock latency, so no tree change
moves it; the SRAM read captures are already among the paths whose worst
slack the tree choice compares; power (103.0 of 115 mW), IR drop (0.34% of
2%), the outline and the pins stay inside their limits under the change
(run r25's figures). It did not judge hold at ff after a new tree, the cell
count and hold buffers after a larger repair margin, or the base grades'
trees; runs r27 and r28 give those.

The fix of finding 43 was tried and did not hold. Moving the worst paths'
launch registers onto earlier nets of their own clock lowered the tree's
share but broke sign-off's clock slew, and within that slew no move was
found (run r27). The 0.20 ns bound is missed and stands in the pending list
with its figure.

9 SRAM Read Hold
================

The read-capture check of finding 14 was read again against the SRAM's
views. It kept one finding (47), with a failing case, and the plan was
changed as the fix says. Run r29 covers it.

+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run                   |
+======+==========================================+==========+======================================+========================================+
| 47   | The read-capture check of finding 14     | high     | The hold is simulated in SPICE on    | make sram-hold (run r29); make         |
|      | took the macro to hold dout0 for 1.0 ns  |          | the kit's transistor netlist of the  | check-layout on the final layout of    |
|      | after clk0 rises, a figure of the kit's  |          | macro at each corner, stated once in | each block (run r29, margins below);   |
|      | behavioural model that no other view     |          | the plan (section 5.4), and the      | make check-layout-cases, whose capture |
|      | gives. A macro that lets go of dout0     |          | check reads it there.                | clock is nine delay cells late and     |
|      | sooner than its capture registers are    |          |                                      | fails at every corner                  |
|      | clocked would give every gate wrong sums |          |                                      |                                        |
|      | with no flag, and the check could not    |          |                                      |                                        |
|      | show it.                                 |          |                                      |                                        |
+------+------------------------------------------+----------+--------------------------------------+----------------------------------------+

The final layouts, unchanged, meet the simulated hold of the plan's section
5.4 at every SRAM and every corner, with a least margin of 0.748 ns in
``dpm``, 0.774 ns in ``dpm8`` and 0.778 ns in ``dpm_89mhz`` (run
r29).

