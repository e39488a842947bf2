.. ===========================================================================
.. signoff_9.rst : clean rebuild of five releases, stopped before its end
.. ===========================================================================

=====================================================================
Rebuild and sign-off, run 9 (releases 1.0 to 1.4), stopped unfinished
=====================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean checkout of
commit 1df8396 (tag 1.4) with an empty build folder, on 4 threads, with the
sign-off command 1.6d, at 17:14. It was still running at 20:20, when the
work had to stop, and the stop ended it. It had then rebuilt release 1.0
and 1.1 and the 1.2 tile, and was in the hand-off checks of release 1.2.
The 1.2 top's, the 1.3 and the 1.4 sign-off runs had not started.

For its first two and a half hours the development sign-off runs of release
1.4 (``runs/framing_change.rst``), among them its release run, shared the
machine, and the 1.1 top's sign-off took 59 minutes, against about 40 in run
8. By run 8's pace the run would have ended after about 21:40.

2. Verdicts
===========

The sign-off runs that ended gave the lines below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record

Each wrote its row of ``runs/signoff.csv`` again, and the file came out
unchanged. The own checks, scan shift simulations, hand-off checks and
chip-level timing runs of releases 1.0 and 1.1 passed, and the figures that
they printed equal run 8's: for example flat setup at SS of +23.6 ps
(1.0) and +20.2 ps (1.1), clock skew at SS of 93.0 and 96.9 ps, and 0 scan
mismatches at both.

3. Not done
===========

The 1.2 top's sign-off and own checks, both 1.3 configurations, the 1.4
configuration with its own checks, and the comparison of released slack
between 1.3 and 1.4 did not run in this rebuild. Release 1.4's figures come
from its development run, on a layout that commit 1df8396 builds.
