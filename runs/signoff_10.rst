.. ===========================================================================
.. signoff_10.rst : clean rebuild of releases 1.0 to 1.4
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
for its first three hours.

At 07:05 it had passed the sign-off runs of the 1.0 tile and top, the 1.1
top and the 1.2 tile, with their own checks, and was building the 1.2 top's
hand-off folder. The 1.2 top, 1.3 and 1.4 sign-off runs were still to come.

2. Verdicts
===========

The sign-off runs that had ended gave the lines below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record

Each wrote its row of ``runs/signoff.csv`` again, and the file came out
unchanged. The layouts of the 1.0 tile and top, the 1.1 top and the 1.2 tile
in this build are byte for byte those that the files of commit 788ffd2 build
in the development run of release 1.5.
