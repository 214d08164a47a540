.. =============================================================================
.. r26_release_3_0.rst : release run of release 3.0
.. =============================================================================

=====================================
Run r26: Release 3.0
=====================================

Run r26 is the release run of release 3.0, from clean clones with empty
build folders (links to folders under /var/cache) and no ``HOME``, without
``--record``, each clone beside the specification's lock. ``dpm`` and
``dpm_89mhz`` ran from clones of ``0696a6b``, which holds their rows, and
``dpm8`` from a clone of ``a50a65a``, the release commit, which adds only
dpm8's rows. The goals of each clone:

=================  =====================================================================
Block              Goals
=================  =====================================================================
dpm                ``make signoff``, ``make handoff``, ``make handoff-twin-release20``, ``make power-sustained``
dpm_89mhz          ``make signoff-dpm-89mhz``, ``make handoff-dpm-89mhz``, ``make power-sustained BLOCK=dpm_89mhz``
dpm8               ``make signoff-dpm8``, ``make handoff-dpm8``, ``make handoff-twin-release20 BLOCK=dpm8``
release 2.1        ``make release21`` with ``signoff-dpm-meco handoff-dpm-meco`` and with ``signoff-dpm8-meco``, then ``handoff-dpm8-meco``, each in a folder beside the lock
=================  =====================================================================

1 Release 3.0
=============

.. code-block:: text

    SIGNOFF PASS dpm: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dpm_89mhz: 31 passed; not applicable: frozen, levels, faults

Both record checks passed, every figure equal to run r25's row, so the
rebuilt layouts gave run r25's figures: ``dpm_89mhz`` setup
+0.0721 ns, hold +0.1285 ns, 103.00 mW; ``dpm`` +0.7849 ns, +0.1220 ns,
89.76 mW. Each hand-off built with its checks (0 failures), and its manifest
names its commit without uncommitted changes; the faster grade's and, by
``make handoff-twin-release20``, the 4-lane block's LEF are equal pin for
pin to release 2.0's 4-lane LEF, rebuilt at ``01b4704`` in the same clone.
The faster grade's hand-off SDC sets clk_core at 11.2 ns with m_* and st_*
at 4.48 ns and the crossing bound at 5.6 ns, and its timing views are written
at 11.2 ns. Sustained-part power: 104.7 mW with 0.34% / 0.35% drop at 11.2
ns, and 91.2 mW with 0.29% / 0.30% for ``dpm``.

The 8-lane block, from the clone of ``a50a65a``, gave the same:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpm8: 31 passed; not applicable: frozen, levels, faults

with setup +0.7889 ns, hold +0.1117 ns and 105.11 mW as in run r25.
``make handoff-dpm8`` and ``make handoff-twin-release20 BLOCK=dpm8`` built
its views and held its LEF to the 4-lane block's and to release 2.0's.

2 Releases 2.0 and 2.1 rebuilt from 01b4704
===========================================

``make release21`` cloned ``01b4704`` into ``/work/rel30d21`` and
``/work/rel30e21``, beside the lock, and ran that commit's make files, which
rebuilt release 2.0's layouts on the way.

.. code-block:: text

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 3 of 10 locked files are missing or changed: model/dpm_model.sv, signoff/dpm_89mhz.limits.toml, tb/dpm_tb.sv
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dpm_meco (not signed off): 30 passed; failed: lock; open: mutants; not applicable: levels, faults

The lock item failed on release 3.0's three files alone, as expected, and
every other verdict was that of run r21, with the record check passing 16 of
16. Since the sign-off ended with an error, make stopped before the
hand-off, which a second call (``RELEASE21_GOALS=handoff-dpm-meco``) built
with its 30 checks passed. ``handoff-dpm8-meco`` built the same way with 30
checks passed. The 8-lane ECO block's sign-off was stopped by the machine's
out-of-memory killer 525 s in, while four sign-offs ran at once; it was run
again in the same folder, whose layouts it had built, and had not ended when
this record was written. It ended after the release had landed with SIGNOFF
FAIL, 31 checks passed and the lock item failed alone, with the record check
16 of 16 and DRC passing. Run r27 ran it once more, alone beside the lock,
with the same verdict.
