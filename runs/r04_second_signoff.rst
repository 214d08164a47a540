.. =============================================================================
.. r04_second_signoff.rst : second whole sign-off run, folded FIR
.. =============================================================================

=============================================
Run r04: Second Whole Sign-Off, Folded FIR
=============================================

1 Purpose
=========

Commit ``c9bb58c`` carried the folded FIR (38,981 synthesized and 41,303
placed cells), the 1.500:1 outline and the fixes of run r03.

2 Result
========

The sign-off passed 22 checks, crossings and sdc now among them, and failed
the eight below.

===========  ===================================================================
Check        Failure
===========  ===================================================================
antenna      10 met4 nets: 5 tied SRAM pins from one tie cell, 4 lag-array
             nets under 3% over, the port net scan_in[4] at 5,241 against 2,774
slack        shift hold -0.014 ns from scan_in[0], whose hold check the
             functional constraints had cut
clocks       166 register clock pins at up to 156 ps against 150 ps (typical)
exceptions   the stream-port false paths of shift mode matched no path
constrained  the same ports then had no delay in shift mode
mutants      25 of 30 caught (bar 26): survivor 13 is new in the folded FIR
goals        bench_dwell_cycles 16,396 against the locked 8,300
record       no runs/signoff.csv yet
===========  ===================================================================

3 Diagnosis and fixes
=====================

The router reads the ratio of a net that carries a diode at under half the
figure of the open timer's antenna check, because its cell view counts the
diode's pin as gate area, so its repair never saw these nets. An ECO stage
now runs the open timer's check on the routed DEF and adds diodes beside each
failing sink, or joins a tied SRAM pin to the nearest tie net of the same
value. Each tied pin also gets its own tie cell at placement, and the nets
between ports and their buffers are kept untouched, so no repair buffer
lands far from a port. scan_in keeps its hold check in the functional
constraints. The tree aims sink slews at 200 ps at the slow corner. The
stream and status ports take the scan ports' budget in shift mode, given in
the sign-off configuration.
