.. =============================================================================
.. r01_trial_8_lanes.rst : first full-size trial at 8 lanes
.. =============================================================================

=========================================
Run r01: First Full-Size Trial, 8 Lanes
=========================================

1 Purpose
=========

The first synthesis of the whole RTL at LANES = 8 was carried through the
floorplan, placement, clock tree, routing and GDS, to find the size of the
block and every class of violation. The working tree was that of the
commits up to ``d5d15cb`` with the units in their first tested state.

2 Result
========

The figures of each stage are given in the table below (ss_100C_1v60 for
setup, ff_n40C_1v95 for hold, 5% OCV).

=============  ===========  ===========  ==========  ========  =========
Stage          Cells        Setup WNS    Hold WNS    Overflow  DRC
=============  ===========  ===========  ==========  ========  =========
synthesis      45,529       (estimate)   .           .         .
placement      48,107       +0.036 ns    -0.339 ns   5 edges   .
clock tree     50,108       -1.338 ns    +0.019 ns   .         .
route          .            -1.673 ns    +0.082 ns   15 tracks 0
final          50,639       -1.674 ns    +0.083 ns   .         0
=============  ===========  ===========  ==========  ========  =========

The one failing path ran from ``u_lag/bank_address[52]`` to
``u_fifo/g_entry[0].word[26]/SCD``: the scan hop of the one chain that
changes clock domain, timed in functional mode on the 3.2 ns spacing of the
asynchronous clocks' edges, while its hold check carried the 1.0 ns shift skew.
Both could not hold at once. Without it, the worst clk_core slack after
routing was +0.535 ns. Hold buffers took 0.39% of the cell area, and the SRAM
read-capture margin was at least 0.89 ns at every corner.

3 Decisions
===========

The hop now takes the scan ports' 12.8 ns bound in functional mode and keeps
its hold check. At 48,107 placed cells the block was 20% over the planned
40,000, which led to the lane trial of run r02.
