.. =============================================================================
.. r15_release_1_2.rst : sign-off of both blocks for release 1.2
.. =============================================================================

===================================================
Run r15: Sign-Off of Both Blocks for Release 1.2
===================================================

Release 1.2 is commit ``1b51603``. Two fresh clones of it, beside the lock
folder, each with an empty build folder and ``HOME`` unset, ran side by
side, without ``--record``: ``make signoff SIGNOFF_JOBS=8`` then ``make
handoff``, and ``make signoff-dpm8 SIGNOFF_JOBS=6`` then ``make
handoff-dpm8``. Both final DEFs equalled run r14's apart from their header
lines, and every recorded figure equalled run r14's.

.. code-block:: text

    dpm:  OPEN  mutants      1 of 2 items passed, 1082 s
                  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
          PASS  drc          3 of 3 items passed, 2655 s
          PASS  goals        3 of 3 items passed, 0 s
          PASS  record       16 of 16 items passed, 0 s
          figures: power_mw=88.392 setup_slack_ns=0.83557 hold_slack_ns=0.095851 excepted_endpoints=20099
          SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    dpm8: PASS  drc          3 of 3 items passed, 3077 s
          PASS  goals        3 of 3 items passed, 0 s
          PASS  record       16 of 16 items passed, 0 s
          figures: power_mw=103.96 setup_slack_ns=0.67887 hold_slack_ns=0.091466 excepted_endpoints=20872
          SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

The RTL comparison left 361 of 27,167 compare points of ``dpm`` and 798 of
28,328 of ``dpm8`` to random cycles. ``make handoff`` passed its 26 checks
and ``make handoff-dpm8`` its 30, the four twin checks against the 4-lane
LEF built in its clone among them; both manifests name ``1b51603`` (clean).
