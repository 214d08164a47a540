.. =============================================================================
.. r13_first_release_run.rst : first release run of release 1.2
.. =============================================================================

==========================================================
Run r13: First Release Run of Release 1.2 (Pins Moved)
==========================================================

1 Purpose
=========

Commit ``e918da2`` holds the gated SRAM clocks and the record rows of the
closure run r12 for both blocks. Two fresh clones of it, beside the lock
folder, each with an empty build folder and ``HOME`` unset, ran side by
side, without ``--record``:

- ``make signoff SIGNOFF_JOBS=8``, then ``make handoff`` (``dpm``);
- ``make signoff-dpm8 SIGNOFF_JOBS=6``, then ``make handoff-dpm8``.

2 Result
========

Both sign-offs repeated run r12's figures, and the record check passed 16
of 16 items for each against r12's rows:

.. code-block:: text

    SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

The 4-lane synthesized netlist was byte-identical to run r12's (SHA-256
``8f51bb64a912...``), and its final DEF equalled r12's apart from its header
lines. The RTL comparison left 562 of 27,167 compare points of ``dpm`` and
798 of 28,328 of ``dpm8`` to random cycles. ``make handoff`` passed its 26
checks, and its manifest names ``e918da2`` (clean).

``make handoff-dpm8`` failed. It built the 4-lane layout in its clone and
then held the 8-lane LEF to it pin for pin; 29 checks passed and the twin
check of pin shapes failed:

.. code-block:: text

    FAIL   twin        379 shapes of 223 common pins: clk_core ('met2', 1486.88, 0.0, 1487.02, 0.485)
                       against ('met2', 1485.96, 0.0, 1486.1, 0.485); clk_in ('met3', 0.0, 987.55, 0.8, 987.85)
                       against ('met3', 0.0, 930.43, 0.8, 930.73); ... and 198 more
    check_handoff: 29 passed, 1 failed

3 Cause and fix
===============

The 8-lane floorplan takes its pins from ``flow/pins_dpm.tcl``, the list
written from the 4-lane floorplan of release 1.1. The 4-lane floorplan
placed its own pins, by the netlist's connections, and the gated SRAM
clocks changed the netlist, so 204 of the 223 pins of ``dpm`` moved along
their edges. The pins stayed on their planned edges, which is all that the
floorplan check holds, so no check of the 4-lane block saw it. The same
comparison, ``scripts/check_handoff.py --twin-lef`` against the LEF of
release 1.1's 4-lane layout, failed in the same way on this run's 4-lane
LEF. The release 1.1 pins are part of the block's targets, so the 4-lane
floorplan now reads the same list (commit ``e096768``), and the release
run was made again from that commit (run r14).
