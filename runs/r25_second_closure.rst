.. =============================================================================
.. r25_second_closure.rst : second closure sign-off of release 3.0
.. =============================================================================

=====================================
Run r25: Release 3.0 Second Closure
=====================================

A first release run from clean clones of ``152843e`` stopped in the own
checks of all three blocks: the equivalence of the synthesized netlist with
the RTL ended INCONCLUSIVE ("no relation between the registers was found").
The same check on ``33a3785`` (before the output unit's change) and on
``a1e5b88`` proved equivalent, and on ``6ee5539`` (the output change alone)
did not. Synthesis had warned that the output unit's read of its seven
entries by a 3-bit pointer could pass the array's end. Commit ``d3c531e``
gives the pointer's unused code zeros, and the check then proved equivalent
with the bench unchanged (12 of 12 runs, 16,396 dwell cycles).

The new netlist left 5 gcell edges one track over the adjusted capacity in
the faster grade's global route, two of them at the east edge where the 130
output registers stood in one column and the rest on met2 in the moment
logic beside a strap. Commit ``e374bab`` places the output registers in four
columns 20 um apart and keeps 0.30 of met2 in reserve; a trial from the same
netlist then routed globally with no overflow.

The three blocks were built again at ``e374bab`` and signed off with
``--record``: ``dpm_89mhz`` (``-j 5``) and ``dpm`` (``-j 4``) side by side,
then ``dpm8`` (``-j 4``). Their rows are in commits ``0696a6b`` and
``a50a65a``. ``make BLOCK=dpm_89mhz own-checks`` passed on the same build.

.. code-block:: text

    SIGNOFF PASS dpm_89mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpm: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS dpm8: 30 passed; not applicable: frozen, levels, faults, record

The figures are given below.

=================================  ==============  ==============  ==============
Figure                             dpm_89mhz       dpm             dpm8
=================================  ==============  ==============  ==============
clk_core period (ns)               11.2            12.8            12.8
setup slack, worst at ss (ns)      +0.0721         +0.7849         +0.7889
hold slack, worst at ff (ns)       +0.1285         +0.1220         +0.1117
power, workload run (mW)           103.00          89.76           105.11
static drop, worst rail            0.340%          0.296%          0.334%
clk_core mean arrival at ss (ns)   3.685           3.546           3.835
placed cells                       48,138          45,888          53,106
global route overflow              0 edges         1 edge          4 edges
mutants caught                     27 of 30        27 of 30        28 of 30
=================================  ==============  ==============  ==============

The faster grade's setup margin fell from +0.451 ns (run r24) to +0.072 ns
with the new placement; it is met, but thin, and sign-off's worst path was
not traced in this run. The base grades' overflow edges are one track over
the adjusted capacity each, with free tracks, and routed with 0 violations.
