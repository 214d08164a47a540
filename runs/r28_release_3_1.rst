.. =============================================================================
.. r28_release_3_1.rst : release run of release 3.1
.. =============================================================================

==============================
Run r28: Release 3.1
==============================

Release 3.1 is commit ``19d7361``. Three clean clones of it were made beside
the specification's lock, each with an empty build folder, and every goal
ran without ``HOME``. Only one sign-off ran, with ``-j 5``, since the base
grades were not rebuilt for sign-off.

1 Faster grade
--------------

``make signoff-dpm-89mhz`` gave the closure run's figures again, and its
record check compared them with the rows of run r27:

.. code-block:: text

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=102.77 period_ns=11.2 setup_slack_ns=0.68234 hold_slack_ns=0.10909 ...
    SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults

The sign-off took 2,263 s, its own checks included. The goals item holds
the new +0.40 ns setup goal with the dwell, outline and 115 mW goals.
``make handoff-dpm-89mhz`` built the hand-off views with every check
passed, its LEF held pin for pin to release 2.0's 4-lane LEF, rebuilt at
``01b4704`` in the same clone, and a manifest naming the commit clean:

.. code-block:: text

    PASS   twin        223 pins here, 223 in dpm.lef, the same names
    PASS   twin        379 shapes of 223 common pins on the same layers at the same places
    check_handoff: 30 passed, 0 failed
    commit   19d7361721262180d25dd453e2f83cdf601be4c7 (clean)
    signoff  signoff 1.6d, build/signoff/dpm_89mhz/report.json, SIGNOFF PASS

``make power-sustained BLOCK=dpm_89mhz`` gave 104.49 mW over the sustained
part of the workload run, with a static drop of 0.337% on VDD and 0.346% on
VSS (release 3.0: 104.7 mW, 0.34% and 0.35%).

2 Base grades
-------------

``make`` and ``make dpm8`` rebuilt both base grades to GDS in a second clone
(192 s and 303 s). Their final DEFs are byte for byte those of release 3.0's
release run r26 (SHA-256 ``43258610fdb76224...`` for ``dpm`` and
``81572b7de22d06c6...`` for ``dpm8``), and their tree stages kept the same
builds (``TREE kept: timing`` and ``TREE kept: none``). Their verdicts of run
r26 stand:

.. code-block:: text

    SIGNOFF PASS dpm: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

3 CI
----

``.ci/run`` in the third clone passed every step in 810 s:

.. code-block:: text

    PASS  dpm8_kdp_scene  5 s
    PASS  cell_views_case  3 s
    33 passed, 0 failed

4 Not run
---------

The base grades were not signed off again, and their hand-offs were not
rebuilt. ``make check-tree-case`` and ``make handoff-twin-release12`` were
not run. The tree's share of the faster grade's worst ten paths stays at up
to 1.356 ns against its 0.20 ns bound (run r27, pending row ``worst_paths``).
