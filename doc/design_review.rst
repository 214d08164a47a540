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
its target, and low for lost area, time or tool effort. No test or run has been
made yet, so every covering entry is marked planned. The bench tests are runs of
the top-level testbench selected by ``+test``.

The findings are listed in the table below.

+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| No.  | Failing case                             | Severity | Fix or reason for none               | Covering test or run       |
+======+==========================================+==========+======================================+============================+
| 1    | Dwell A (512 gates, 6 passes, gain table | high     | The whole descriptor is copied into  | planned: +test=descriptors |
|      | TA) is followed by dwell B (16 gates, 2  |          | the ray descriptor of the ray's slot |                            |
|      | passes, table TB). The KDP estimator     |          | when its last pulse starts (section  |                            |
|      | took its fields when ray A started       |          | 4.4).                                |                            |
|      | tracking, after B's descriptor had been  |          |                                      |                            |
|      | parsed, so ray A got 16 gates of KDP     |          |                                      |                            |
|      | with B's gains.                          |          |                                      |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 2    | A bank read was issued in the cycle      | high     | The capture register is enabled by   | planned: +test=stalls on   |
|      | before a stall. The capture register was |          | the read of the cycle before, never  | RTL and on the netlists    |
|      | held by the advance enable while the     |          | by the advance enable (section 5.2). |                            |
|      | SRAM drove its read data unknown after   |          |                                      |                            |
|      | the next clock edge, so the gate's       |          |                                      |                            |
|      | accumulators were written back corrupt.  |          |                                      |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 3    | A dwell aborted during its last pulse    | high     | An abort before the last pulse gives | planned: +test=errors,     |
|      | left a half-sent ray with no m_last, and |          | no output, and an abort after its    | +test=resets               |
|      | its ray SRAM was never released. After a |          | start closes the ray with flagged    |                            |
|      | reset of the clk_in domain the first     |          | zero samples (section 4.6). The      |                            |
|      | descriptor was dropped because no s_last |          | first word after a reset is a header |                            |
|      | preceded it.                             |          | (section 2.2).                       |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 4    | Eight 16-bit KDP values fill the whole   | high     | Each KDP word carries a 16-bit       | planned: +test=workload,   |
|      | 128-bit word, leaving no room for the    |          | header and seven values, ceil(G/7)   | which checks every field   |
|      | kind, ray and gate fields.               |          | words per ray (section 7.1).         | of every word              |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 5    | With synchronous resets only, a reset of | medium   | Each reset is passed to the other    | planned: +test=resets,     |
|      | the clk_core domain alone cleared the    |          | domain as a request, and s_ready     | with s_valid held high     |
|      | read side of the input FIFO about 22 ns  |          | falls before the pointers of either  | through each reset         |
|      | before s_ready fell, so words were       |          | side are cleared (section 2.2).      |                            |
|      | accepted into logic already in reset.    |          |                                      |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 6    | A floor of 16 gates rejected dwells that | medium   | Gate counts run from 1 to 512, and   | planned: +test=gates       |
|      | the block must take, such as 12 gates    |          | pulses shorter than D+1 gates are    |                            |
|      | and 8 pulses.                            |          | padded with idle gate slots          |                            |
|      |                                          |          | (sections 4.2 and 4.4).              |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 7    | Outliers written back over the           | medium   | Replaced gates are flagged and get   | planned: +test=rain, two   |
|      | measurement let the tracker coast        |          | no gain, and a run of outlier_run    | rain cells of different    |
|      | through a 100-gate gap and then replace  |          | outliers re-seeds the phase from the | slope across a gap of      |
|      | every gate of the next rain cell, whose  |          | measurement and clears the slope     | random phase               |
|      | KDP came out as the slope of the first   |          | (section 6.5).                       |                            |
|      | cell.                                    |          |                                      |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 8    | Five to seven lanes give a fractional    | low      | LANES is 4 or 8. If 4 is chosen, the | planned: trial synthesis   |
|      | 16/LANES cycles per sample. The read-    |          | dwell-cycle goal is locked again at  | run record, +test=workload |
|      | modify-write of a gate takes whole       |          | 16,500.                              | (dwell_cycles)             |
|      | cycles, so 6 lanes took 12,288 cycles a  |          |                                      |                            |
|      | dwell.                                   |          |                                      |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 9    | The SRAM address, data and mask inputs   | low      | The constraints set a limit on these | planned: first placed run, |
|      | carry a 0.04 ns transition limit that no |          | pins that the registers beside them  | sign-off electrical checks |
|      | approved cell meets at ss, so the slew   |          | can meet. The flow reads a run-time  |                            |
|      | check fails and repair stops on them.    |          | copy of the SRAM Liberty without the |                            |
|      |                                          |          | 0.04 ns figure, and the sign-off     |                            |
|      |                                          |          | configuration lists the pins with    |                            |
|      |                                          |          | this reason.                         |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 10   | The locked cell figure of 80,000 lets up | medium   | None. The figure is a ceiling at     | planned: placed-instance   |
|      | to 120,000 synthesized cells pass, three |          | twice the estimate, because          | count in every run record  |
|      | times the 40,000-instance target.        |          | synthesis settings alone move the    |                            |
|      |                                          |          | count by half. The 40,000 target is  |                            |
|      |                                          |          | checked by the flow's own count of   |                            |
|      |                                          |          | placed instances.                    |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 11   | The 6 mW assumed for each SRAM is added  | medium   | None. The limit is then stricter     | planned: sign-off IR drop  |
|      | to its own Liberty power, so each SRAM   |          | than required, never easier, and a   | check, with the SRAM power |
|      | enters the drop analysis above 6 mW.     |          | hand estimate of the drop stays      | in the run record          |
|      |                                          |          | within 2% at that load.              |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 12   | The next descriptor overwrote noise_h,   | high     | The whole descriptor is copied into  | planned:                   |
|      | noise_v and the calibration offsets      |          | the ray descriptor at the start of   | +test=descriptors, with    |
|      | while the last gates of a ray were still |          | the last pulse, and the prescale     | every field changed        |
|      | in the moment unit, so those gates used  |          | travels with each sample (section    | between dwells             |
|      | the next dwell's values.                 |          | 4.4).                                |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 13   | Two sections gave different rules for    | medium   | The clk_in side keeps an in-packet   | planned: +test=resets      |
|      | the first word after a reset. After a    |          | bit and discards words through       |                            |
|      | reset of the clk_core domain alone in    |          | s_last after a reset of the clk_core |                            |
|      | mid-packet, the sequencer took a sample  |          | domain alone. After rst_in_n the     |                            |
|      | word as a header.                        |          | source starts with a header (section |                            |
|      |                                          |          | 2.2).                                |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 14   | No timing check covered SRAM read data   | high     | Capture registers stay on the        | planned: own capture-hold  |
|      | that disappears at the capturing edge    |          | ungated core clock beside their      | check at every corner      |
|      | when the capture register is clocked     |          | SRAM, in the same branch of the      |                            |
|      | later than the SRAM. A late capture      |          | tree. An own check compares, at      |                            |
|      | clock takes the next, unknown data.      |          | every corner, the capture clock lag  |                            |
|      |                                          |          | plus the register's hold time with   |                            |
|      |                                          |          | the macro's output hold.             |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 15   | Scan chains crossed between the clk_in   | medium   | The shift constraints apply 1.0 ns   | planned: sign-off hold in  |
|      | and clk_core trees with no skew          |          | of hold uncertainty between the two  | shift mode, own scan shift |
|      | allowance, while the chip may deliver    |          | clocks, and each chain changes clock | simulation through every   |
|      | the two ports up to 1.0 ns apart in      |          | domain at most once (section 2.3).   | chain                      |
|      | shift mode.                              |          |                                      |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 16   | After a rejected descriptor, the next    | medium   | A descriptor header clears the valid | planned: +test=errors      |
|      | data packet ran with the old settings or |          | descriptor, which is set again only  |                            |
|      | with a mix of old and new fields.        |          | after the whole packet has been      |                            |
|      |                                          |          | checked (section 4.2).               |                            |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+
| 17   | At a KDP pass turnaround the next pass   | medium   | Each pass starts only after every    | planned: +test=rain, with  |
|      | read the end gate before the previous    |          | write-back of the previous pass has  | outliers at both end gates |
|      | pass had written back its replacement.   |          | completed (section 6.5).             | of multi-pass rays         |
+------+------------------------------------------+----------+--------------------------------------+----------------------------+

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
