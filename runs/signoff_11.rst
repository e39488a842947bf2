.. ===========================================================================
.. signoff_11.rst : clean rebuild of six releases, ended before it finished
.. ===========================================================================

=============================================================
Rebuild and sign-off, run 11 (releases 1.0 to 1.5)
=============================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` was started on a clean checkout of
commit bf373ff (the files of tag 1.5, with later records) with an empty
build folder, on 4 threads, with the sign-off command 1.6d, at 10:18. Only
one ``make ci`` on another clone (10:20 to 10:38, 4 threads) shared the
machine.

The command did not finish. It was ended at 15:04, when it had run for
4 h 46 min. Its sign-off runs take most of its time, and each release
waits for the one before: the 1.0 top's sign-off took 57 minutes (10:40 to
11:37), the 1.1 top's 64 (12:00 to 13:04) beside the 1.2 tile's, and the
1.2 top's 68 (13:52 to 15:00) beside the 1.3 tile's sign-off and the
layouts of the 1.3 top and of release 1.4. From that pace, on 4 threads, the
six releases would take an estimated seven hours.

The run had passed the sign-off runs and own checks of releases 1.0 to 1.2
and the sign-off run of the 1.3 tile. The sign-off runs of the 1.3 top and
of release 1.4 had started at about 15:00 beside the 1.3 own checks, of
which the reach checks, both scan shift simulations and the flat timing
and clock checks had passed. Every check that had ended had passed, and the
sign-off runs below each wrote their row of ``runs/signoff.csv`` again
unchanged.

2. Verdicts
===========

The last lines of the sign-off runs of run 11 are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tce_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_recovery: 31 passed; not applicable: antenna, rebuilt, record

3. Layouts
==========

The GDS of every level that run 11 built, 1.0 to 1.4 (``tce_tile``, ``tce``,
``tce_tile_recovery``, ``tce_counters``, ``tce_recovery``,
``tce_tile_spares``, ``tce_spares`` and ``tce_framing``, each routed GDS and
hand-off GDS that the build held), is byte for byte that of the development
build of release 1.5, compared by ``cmp``. Release 1.5's layout was not
built before the run was ended.

4. Figures
==========

The own checks printed, among others, the lines below: five for release
1.0, then three for release 1.1. Each is a figure already recorded, those of
1.0 in run 3 (``runs/signoff_3.rst``) and those of 1.1 in run 8
(``runs/signoff_8.rst``).

.. code-block:: text

   scan shift: 15 chains, 903 cycles, 151417 comparisons, 0 mismatches
   scan shift: 260 chains, 930 cycles, 2793699 comparisons, 0 mismatches
   flat_setup_func_ss         WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   clock_skew_ss              93.0 ps, earliest 427.3 ps at g_tile[7].u_tile/lane_position[1][2]$_DFFE_PP_/CLK (limit 100 ps)
   scan shift: 260 chains, 939 cycles, 2802699 comparisons, 0 mismatches
   flat_setup_func_ss         WNS 20.2 ps, TNS 0.0 ps, 0 failing endpoints
   clock_skew_ss              96.9 ps, earliest 423.4 ps at u_counters.nonzero_count[5]$_DFFE_PP_/CLK (limit 100 ps)

5. Open
=======

- Releases 1.3 (top), 1.4 and 1.5 were not signed off in this run, and no
  single ``make signoff`` has yet rebuilt all six releases to the end.
- At 4 threads the command needs an estimated seven hours: the sign-off
  runs take most of it, and each release waits for the one before.

