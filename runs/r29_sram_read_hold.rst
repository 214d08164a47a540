.. =============================================================================
.. r29_sram_read_hold.rst : SPICE hold of the SRAM's dout0 and capture check
.. =============================================================================

===================================
Run r29: SRAM Read Hold
===================================

Every bank and ray SRAM read is captured on the edge that also clocks the
macro's next access. The clock check compared each capture register's clock
lag behind clk0 with a dout0 hold of 1.0 ns, the T_HOLD parameter of the
kit's behavioural model. The Liberty view times dout0 only from the falling
edge and gives no hold after the rising edge. This run simulated that hold
on the kit's transistor netlist of the macro, wrote it into the plan
(section 5.4), had the clock check read it there, and ran the check on the
final layout of each block. No layout changed.

1 Simulation
------------

``make sram-hold`` (``scripts/sram_read_hold.py``) simulates the kit's
netlist of ``sky130_sram_2kbyte_1rw1r_32x512_8`` in ngspice at the corners
of the clock check, with the models' ss, tt and ff sections at 100 C and
1.60 V, 25 C and 1.80 V, and -40 C and 1.95 V. Port 0 writes ones and
zeros to two words, reads the ones, then reads the zeros, reads the ones
again and writes. Each rising edge after a read of ones is measured from
clk0 at half the supply to each dout0 bit leaving its level by 10% and 50%
of the supply, with dout0 at the Liberty minimum load of 1.72 fF, a 50 ps
clock ramp and a 50 ps largest time step. The edge after the read of zeros
is watched for any rise of dout0.

A first run on the netlist as the kit gives it had not finished after 43
minutes. Each of its 270,000 devices is a subcircuit of the models with its
own copy of their model cards, and 2,000 bit cells alone took 265 s to set
up against 18.5 s for 500. The script therefore writes one top-level model card per
device geometry (21 of them), the bin that holds the geometry with the
subcircuit's parameters written in, and turns each device into a plain
transistor on it. A chain of four inverters and a bit-cell device load gave
the same delays with the kit's subcircuits and with these cards (105.42 ps
at ff and 137.92 ps at ss, equal to the last digit). The check was a scratch
deck and is not kept.

A first full run with 3 ns periods gave no ones on dout0 before the measured
edges. A traced run at tt showed the read in the low half of the period:
the word line rose 0.9 ns after clk0 fell and the replica bitline had not
finished when clk0 rose again. The periods are now 12 ns at ss, 6 ns at tt
and 5 ns at ff, and every measured bit read ones before its edge.

.. code-block:: text

    corner   case   level  earliest_ns  latest_ns
    slow     read   t10          1.796      1.796
    slow     write  t10          1.645      1.645
    typical  read   t10          1.170      1.170
    typical  write  t10          1.118      1.118
    fast     read   t10          1.006      1.006
    fast     write  t10          0.864      0.864
    HOLD slow     1.645 ns (zeros read: dout0 at most 0.001 V after the edge)
    HOLD typical  1.118 ns (zeros read: dout0 at most 0.002 V after the edge)
    HOLD fast     0.864 ns (zeros read: dout0 at most 0.001 V after the edge)

All 32 bits gave the same time, since the netlist has no wiring. The run
took 66 minutes with three corners side by side at 5 threads each (ss
1,897 s, tt 1,333 s and ff 3,919 s of analysis). In the traced 3 ns run at tt,
dout0 fell only after the precharge enable had fallen, about 1 ns after
clk0 rose, as the sense amplifiers followed the read bitline back up. The
figures at tt and ss lie above the behavioural model's 1.0 ns and the
one at ff below it.

The script's refusal of a zeros read that rises above 10% of the supply was
written after this run. The run's highest zeros value is 0.002 V.

2 Final layouts
---------------

The final layouts were rebuilt from the head with ``make check-layout`` for
each block. No RTL, constraint or flow file changed since release 3.1, the
final DEFs of ``dpm`` and ``dpm8`` are byte for byte release 3.0's (SHA-256
``43258610fdb76224...`` and ``81572b7de22d06c6...``), and the faster grade's
finish stage read +0.597 ns at ss with the figures of run r27. The clock
check now reads the plan's table, and every SRAM meets the hold at every
corner. Its least margin per block and corner is given below.

==============  ==========  ==========  ==========  ===========  ===========
Block           ss          tt          ff          least lag    at
==============  ==========  ==========  ==========  ===========  ===========
``dpm``         1.497 ns    0.962 ns    0.748 ns    0.156 ns tt  G6
``dpm8``        1.608 ns    1.020 ns    0.774 ns    0.098 ns tt  R0
``dpm_89mhz``   1.599 ns    1.016 ns    0.778 ns    0.102 ns tt  R0
==============  ==========  ==========  ==========  ===========  ===========

The lag is the capture register's late clock arrival less the early arrival
at clk0, plus the register's hold time. Under the old 1.0 ns the same
layouts read least margins of 0.844, 0.902 and 0.898 ns.

.. code-block:: text

    FIGURE sram_output_hold_fast_ns 0.864
    CAPTURE u_lag/u_g6.u_macro           fast    clk0   1.177  capture+hold   1.293  margin   0.748  met at u_lag/u_g6.rdata[22]$_DFFE_PP_/D
    FIGURE sram_capture_margin_ns   0.748
    CHECK clocks PASS

3 Bad case
----------

The case of ``make check-layout-cases`` now clocks its capture register
through nine delay cells in place of six. With six the check failed at ss
alone (1.881 ns against 1.645 ns) and passed at tt and ff. With nine it
fails at every corner:

.. code-block:: text

    CAPTURE u_g0.u_macro                 slow    clk0   0.000  capture+hold   2.868  margin  -1.223  MISSED at u_g0.rdata[0]/D
    CAPTURE u_g0.u_macro                 typical clk0   0.000  capture+hold   1.534  margin  -0.416  MISSED at u_g0.rdata[0]/D
    CAPTURE u_g0.u_macro                 fast    clk0   0.000  capture+hold   1.004  margin  -0.140  MISSED at u_g0.rdata[0]/D
    CHECK clocks FAIL

The layout cases now run in CI. CI from a clean clone of ``7ebfaaa`` without
``HOME`` passed 34 of 34 steps in 815 s, ``layout_cases`` in 2 s.

4 Not checked
-------------

The netlist has no wiring capacitance, and bitline wiring, which slows the
discharge in the read, was not simulated. The simulated low phases are
shorter than the block's, which leaves the bitline higher than in the block.
Mismatch, supply droop, clock ramps other than 50 ps and dout0 loads above
the Liberty minimum were not simulated. The margins are 0.75 ns or more
against a hold of 0.864 ns at ff.
