.. =============================================================================
.. r08_closure_without_home.rst : closure sign-off run, LVS stopped without HOME
.. =============================================================================

===================================================
Run r08: Closure Sign-Off, LVS Stopped Without HOME
===================================================

1 Purpose
=========

Commit ``a13e81c`` carries the bounded clock-tree clusters and the fixed
antenna ECO. The clock-tree figures that ``flow/4_cts.tcl`` quotes were
measured on this layout, which run r09 rebuilt identically, and run r09's
record gives them before and after. ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` ran from a fresh clone of that commit with an empty
build folder and with ``HOME`` unset, as a new user without a home folder
would. The release run (``signoff run signoff/dpm.toml --release -j 6``) ran
beside it on the same build.

2 Result
========

The build and every own check passed, and the final DEF was identical to
the one built in the working checkout. The sign-off gave SIGNOFF FAIL:

.. code-block:: text

    ERROR lvs          4 of 5 items passed, 880 s
            error run: magic exited with -11: Switching to BOX tool.
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL dpm (not signed off): 28 passed; failed: lvs; open: mutants;
    not applicable: frozen, levels, faults, record

DRC (3 of 3, 3,165 s), slack (36 of 36, setup +0.788 ns at ss, hold +0.114
ns at ff), the goals (2 of 2) and the other checks passed. The release run
stopped on LVS in the same way and was ended before its DRC finished.

3 Cause and fix
===============

The layout extractor that sign-off runs for LVS crashed while loading, before
it read the GDS. Started by hand with the same technology file, it crashed
(exit 139) with ``HOME`` unset and ran with ``HOME`` set to an empty folder.
The earlier sign-off runs had a ``HOME``. The Makefile now sets ``HOME`` to an
empty folder in the build tree when the user has none (commit ``0d3bae5``),
and run r09 repeated the closure run from a fresh clone with ``HOME`` unset.
The run folder of r08 was removed for that run, so only the lines above and
the figures of its final line remain.
