.. ===========================================================================
.. signoff_10.rst : clean rebuild of releases 1.0 to 1.4, ended before it finished
.. ===========================================================================

===========================================================
Rebuild and sign-off, run 10 (releases 1.0 to 1.4)
===========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean checkout of
commit 2555d13 (the 1.4 files of tag 1.4, with later records) with an empty
build folder, on 4 threads, with the sign-off command 1.6d, at 03:48. The
development run of release 1.5 (``runs/reset_mend.rst``) shared the machine
until about 07:05.

At 09:02 it had not finished. It had passed the sign-off runs and own
checks of releases 1.0 to 1.2 and of the 1.3 tile, and was in the sign-off
runs of the 1.3 top and of release 1.4, which ran side by side with the own
checks of both releases; every check of theirs that had ended had passed.
The sign-off runs below had ended, and each wrote its row of
``runs/signoff.csv`` again unchanged. The 1.3 top's sign-off (``tce_spares``)
then ended in SIGNOFF PASS with 31 checks passed, at about 09:40. The run
was ended at about 09:41, before it finished: release 1.4's sign-off was in
its faults check, with every other check of it passed, and its own mutants
were still running. Run 10 therefore did not finish.

2. Verdicts
===========

The last lines of the sign-off runs of run 10 are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tce_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_recovery: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tce_spares: 31 passed; not applicable: antenna, rebuilt, record

The layouts of every level of releases 1.0 to 1.4 in this build are byte
for byte those that the files of commit 788ffd2 build in the development run
of release 1.5, so the change script's new options leave release 1.4 as it
was.
