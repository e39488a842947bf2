.. ===========================================================================
.. signoff_6.rst : rebuild of three releases, release 1.2 added
.. ===========================================================================

=====================================================
Rebuild and sign-off, run 6 (releases 1.0, 1.1, 1.2)
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
4903414 with an empty build folder, on 4 threads, with the sign-off command
1.6d. It rebuilt release 1.0, then release 1.1, then release 1.2. It took
158 minutes, from 22:12 to 00:50. The 1.2 tile's swap ran beside the 1.1
ECO's layout (make with two jobs, 23:09 to 23:11), and the 1.2 tile's
sign-off beside the 1.1 ECO's (23:11 to 23:46); the rest ran one target at a
time.

Every target passed but the last, the 1.2 top's sign-off, which failed its
``drc`` and ``lvs`` checks: the 16 tile instances were not at their places
in the GDS. The top's GDS had been merged before the swapped tile's LEF was
written, because the make rule did not name that LEF among its inputs, and
the merge drew the tile as an empty cell with only a warning. Commit c4f62a5
adds the LEF to the rule's inputs and fails the rule on that warning. In the
same build folder, after that commit, the 1.2 hand-off folder and its
checks, the threshold maps and the 1.2 top's sign-off were run again (run
6b, from 00:54); the fix changes no other file, and every other result of
run 6 stands.

Release 1.0 and 1.1 came out as recorded: ``runs/signoff.csv`` was written
again with the same rows, the 80 own-check lines of both releases are those
of run 5, and both releases' view-check tables are identical byte for byte.
Every hand-off manifest names its commit as clean.

2. Verdicts
===========

The last lines of the sign-off runs of run 6 are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF FAIL tce_recovery (not signed off): 29 passed; failed: drc, lvs; not applicable: antenna, rebuilt, record

The failed checks read as below.

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 136 s
           fail gds/cells: 16 cells differ between the GDS and the database: g_tile[10].u_tile (tce_tile) is not at its place in the GDS, ...
   FAIL  drc          2 of 9 items passed, 2146 s
           fail gds/cells: 16 cells differ between the GDS and the database: ...
           fail rule/M4.AUX.3: 123 of 'M4 may not bend' at (39.16, 1.94) in tce, ...

Run 6b's sign-off of the 1.2 top, on the GDS merged after the fix, ended as
below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 248 s
   PASS  drc          3 of 3 items passed, 1970 s
   SIGNOFF PASS tce_recovery: 31 passed; not applicable: antenna, rebuilt, record

The 1.2 configurations' frozen and goal checks gave the figures below.

.. code-block:: text

   tce_tile_recovery  cells_added=0 cells_removed=0 cells_resized=1944 cells_moved=0 nets_rerouted=0 power_mw=4.8707
   tce_recovery       cells_added=0 cells_removed=0 cells_resized=16901 cells_moved=0 nets_rerouted=0 power_mw=242.99

3. Own checks of release 1.2
============================

The swap stages, the flat timing mend, the own checks, the power breakdown
and the 1.2 hand-off checks printed the lines below.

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
   build/handoff_1.2/manifest.txt: 26 files, release 1.2, commit c4f62a5a451c (clean)
   tce_func_ss         2599 checks, ports  -6.52 to  +6.20 ps, insertion 0.22 ps, 1 not judged, 0 failures
   tce_func_ff         2599 checks, ports  -6.53 to  +5.79 ps, insertion 0.20 ps, 1 not judged, 0 failures
   tce_tile_func_ss     626 checks, ports  -5.23 to  +0.38 ps, insertion 0.15 ps, 0 not judged, 0 failures
   tce_tile_func_ff     626 checks, ports  -2.52 to  +0.42 ps, insertion 0.17 ps, 0 not judged, 0 failures
   chip timing at ss: 0 problems, report build/handoff_1.2_work/chip/chip_timing_ss.rpt
   chip timing at ff: 0 problems, report build/handoff_1.2_work/chip/chip_timing_ff.rpt

The whole view-check table of the 1.2 folder is
``runs/views_against_layout_1.2.rpt``. The manifest line above is run 6b's;
run 6's own 1.2 folder, written before the fault showed, also named its
commit (4903414) as clean, and its checks gave the same lines.

4. Release runs
===============

``signoff run signoff/tce_tile_recovery.toml --release`` ran on run 6's
layouts at commit 4903414, and ``signoff run signoff/tce_recovery.toml
--release`` on run 6b's at c4f62a5, each in the run's build folder with its
own output folder. Both compared the record and ended as below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tce_tile_recovery: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce_recovery: 32 passed; not applicable: antenna, rebuilt
