.. ===========================================================================
.. signoff_7.rst : clean rebuild of three releases after the GDS rule fix
.. ===========================================================================

==========================================================
Rebuild and sign-off, run 7 (releases 1.0, 1.1 and 1.2)
==========================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
63f12a3 (tag 1.2, which holds the GDS rule fix of commit c4f62a5) with an
empty build folder, on 4 threads, with the sign-off command 1.6d. It
rebuilt release 1.0, then release 1.1, then release 1.2, and took 138.5
minutes, from 01:59 to 04:17. The 1.2 tile's swap ran beside the 1.1 ECO's
layout (make with two jobs, up to 02:51), and the 1.2 tile's sign-off
(02:52 to 03:00) beside the 1.1 ECO's (02:51 to 03:25); the rest ran one
target at a time.

Every sign-off run ended in SIGNOFF PASS and every own check passed. The
working tree stayed clean: ``runs/signoff.csv`` was written again with the
same rows for all four recorded configurations, and the hand-off manifests
of the three releases name commit 63f12a3 as clean. Each line that the run
printed, its timings and the three manifest lines aside, is a line of run 6
and run 6b (``runs/signoff_6.rst``): the own checks, the swap counts, the
power and leakage figures and the view-check tables of all three releases
came out as recorded there.

2. Verdicts
===========

The last lines of the sign-off runs of run 7 are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tce_recovery: 31 passed; not applicable: antenna, rebuilt, record

The 1.2 top's sign-off passed ``lvs`` and ``drc`` on the GDS that make
merged after the swapped tile's LEF:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

3. Own checks of release 1.2
============================

The swap stages, the flat timing mend, the own checks, the power breakdown
and the 1.2 hand-off checks printed the lines below (the full log is not
kept in the repository).

.. code-block:: text

   swaps L->R 1273 SL->L 274 SL->R 410; worst setup -12.21 -> -12.21 ps; slew misses 0 -> 0; capacitance misses 0 -> 0
   swaps L->R 4408 SL->R 11229 SL->L 1264; worst setup 19.31 -> 12.17 ps; slew misses 0 -> 0; capacitance misses 0 -> 0
   taken back: 13 tile cells, 0 top cells; flat worst setup 12.11 ps
   scan shift: 15 chains, 903 cycles, 151417 comparisons, 0 mismatches
   scan shift: 260 chains, 939 cycles, 2802699 comparisons, 0 mismatches
   flat_setup_func_ss         WNS 12.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ss        WNS 409.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ff         WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   clock_insertion_ss         520.3 ps at g_bank[12].u_bank.u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ss              96.9 ps, earliest 423.4 ps at u_counters.nonzero_count[5]$_DFFE_PP_/CLK (limit 100 ps)
   clock_insertion_ff         328.6 ps at u_loader.g_sram[3].u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ff              68.8 ps, earliest 259.8 ps at g_tile[4].u_tile/g_set[1].g_slot[5].word[81]$_DFF_P_/CLK (limit 100 ps)
   power_idle_ratio           9.7% of full load (limit 15%), 8.951 mW, token duty 0.0% on tok_valid, 0.0% by the bench
   power_partial_ratio        59.7% of full load (limit 65%), 54.944 mW, token duty 50.0% on tok_valid, 50.0% by the bench
   vt_slvt_share              8.5% of 269,653 standard cells (limit 32%), SLVT 8.5%, LVT 38.8%, RVT 52.7%, tile 9.5% SLVT, top 2.6%
   reset_known_rtl            0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   reset_known_netlist        0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   leakage_macro_tt           775.97 uW leakage of the standard cells at TT, SRAMs excluded   (release 1.1)
   leakage_macro_tt           505.74 uW leakage of the standard cells at TT, SRAMs excluded   (release 1.2)
   leakage_macro_ss           4171.87 uW leakage of the standard cells at SS, SRAMs excluded
   leakage_macro_ff           298.67 uW leakage of the standard cells at FF, SRAMs excluded
   build/handoff_1.2/manifest.txt: 26 files, release 1.2, commit 63f12a3744d0 (clean)
   tce_func_ss         2599 checks, ports  -6.52 to  +6.20 ps, insertion 0.22 ps, 1 not judged, 0 failures
   tce_func_ff         2599 checks, ports  -6.53 to  +5.79 ps, insertion 0.20 ps, 1 not judged, 0 failures
   tce_tile_func_ss     626 checks, ports  -5.23 to  +0.38 ps, insertion 0.15 ps, 0 not judged, 0 failures
   tce_tile_func_ff     626 checks, ports  -2.52 to  +0.42 ps, insertion 0.17 ps, 0 not judged, 0 failures
   chip timing at ss: 0 problems, report build/handoff_1.2_work/chip/chip_timing_ss.rpt
   chip timing at ff: 0 problems, report build/handoff_1.2_work/chip/chip_timing_ff.rpt

The recorded sign-off figures of the 1.2 top (``runs/signoff.csv``) include
``power_mw=242.99``, ``setup_slack_ns=0.013284`` and
``hold_slack_ns=0.004784``, as in run 6b.

4. Timing views, one corner a session
=====================================

Each timing view of a level (SS, TT for the tile, FF) is written by its own
run of the layout tool with one corner loaded (``flow/tce_tile/views.tcl``
and ``flow/tce/views.tcl``, one make rule a corner), so a fast view does not
carry the slow corner's delays. In run 7's 1.2 tile views, the cell_rise
tables of the 288 rising-edge arcs (clock to output) span 249.8 to 655.8 ps
at SS, 183.7 to 438.3 ps at TT and 145.1 to 317.4 ps at FF, as read from the
view files by a short script that is not kept; the view check compares each
corner's view with the layout timed at that corner alone (Section 3).

5. Release runs
===============

``signoff run signoff/tce_tile_recovery.toml --release`` and ``signoff run
signoff/tce_recovery.toml --release`` ran on run 7's layouts at commit
63f12a3, each with its own output folder, at 4 and 8 threads side by side
(04:20 to 04:29 and 04:20 to 04:36).
Both compared the record and ended as below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tce_tile_recovery: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce_recovery: 32 passed; not applicable: antenna, rebuilt
