.. =============================================================================
.. r17_release_1_3.rst : sign-off of both ECO blocks for release 1.3
.. =============================================================================

====================================================
Run r17: Sign-Off of Both ECO Blocks for Release 1.3
====================================================

Release 1.3 is commit ``ad158d5``. Two fresh clones of it, beside the lock
folder, each with an empty build folder and ``HOME`` unset, ran side by side
without ``--record``: ``make signoff-dpm-eco SIGNOFF_JOBS=8`` then ``make
handoff-dpm-eco``, and ``make signoff-dpm8-eco SIGNOFF_JOBS=6`` then ``make
handoff-dpm8-eco``. Each clone first rebuilt release 1.2's layout of its
block from the frozen sources, then the patched copy, the reference netlist
and the ECO. Both ECO DEFs equalled run r16's apart from their header lines.

A first pair of clones, of ``f0c7863``, stopped in the own checks: the ECO
blocks' own checks did not make the patched copy or the reference netlist,
which the closure run's build folder already held, so the bench found no
patched RTL. Commit ``ad158d5`` makes both first.

.. code-block:: text

    dpm_eco:  PASS  equiv        6 of 6 items passed, 241 s
              PASS  frozen       6 of 6 items passed, 601 s
              OPEN  mutants      1 of 2 items passed, 1582 s
              PASS  goals        6 of 6 items passed, 0 s
              PASS  record       16 of 16 items passed, 0 s
              figures: power_mw=88.346 setup_slack_ns=0.83582 hold_slack_ns=0.095966 excepted_endpoints=20099
              SIGNOFF OPEN dpm_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
    dpm8_eco: PASS  equiv        6 of 6 items passed, 410 s
              PASS  frozen       6 of 6 items passed, 671 s
              PASS  mutants      2 of 2 items passed, 2144 s
              PASS  goals        6 of 6 items passed, 0 s
              PASS  record       16 of 16 items passed, 0 s
              figures: power_mw=103.88 setup_slack_ns=0.67887 hold_slack_ns=0.091466 excepted_endpoints=20872
              SIGNOFF PASS dpm8_eco: 32 passed; not applicable: levels, faults

``dpm_eco`` is open on its mutants row alone (25 of 30, survivors 13, 16,
26, 30 and 31, as in run r16). The goals held cells_added to 9 and 8, with
none removed or moved. The RTL comparison left 559 of 27,167 compare points
of ``dpm_eco`` and 799 of 28,328 of ``dpm8_eco`` to random cycles, as in
run r16.

Both hand-offs passed their 30 checks, among them the twin checks of each
ECO block's LEF against its release 1.2 block's LEF built in the same clone:

.. code-block:: text

    PASS   twin        223 pins here, 223 in dpm.lef, the same names
    PASS   twin        directions and uses of 223 common pins are the same
    PASS   twin        379 shapes of 223 common pins on the same layers at the same places
    commit   ad158d5ac700b721a70619e9b9d00269f4a05cc7 (clean)

Both manifests name ``ad158d5`` without uncommitted changes. The commits
after ``ad158d5`` add the ``make eco-scene`` target and its CI steps,
documents and run records; none changes a recipe or script that the ECO or
release 1.2 builds, sign-offs or hand-offs run.

Release 1.2 from the same commit
================================

After the hand-offs, the same clones ran ``make signoff SIGNOFF_JOBS=8`` and
``make signoff-dpm8 SIGNOFF_JOBS=6`` on release 1.2's layouts, which they had
rebuilt from the frozen sources, and gave release 1.2's verdicts and figures:

.. code-block:: text

    dpm:  OPEN  mutants      1 of 2 items passed, 1349 s
          PASS  record       16 of 16 items passed, 0 s
          figures: power_mw=88.392 setup_slack_ns=0.83557 hold_slack_ns=0.095851 excepted_endpoints=20099
          SIGNOFF OPEN dpm (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
    dpm8: PASS  mutants      2 of 2 items passed, 2225 s
          PASS  record       16 of 16 items passed, 0 s
          figures: power_mw=103.96 setup_slack_ns=0.67887 hold_slack_ns=0.091466 excepted_endpoints=20872
          SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

The RTL comparison left 556 of 27,167 compare points of ``dpm`` and 798 of
28,328 of ``dpm8`` to random cycles. The release 1.2 hand-offs were not
built again in these clones.

