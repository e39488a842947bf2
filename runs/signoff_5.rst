.. ===========================================================================
.. signoff_5.rst : rebuild of both releases with the 1.1 views input by input
.. ===========================================================================

================================================
Rebuild and sign-off, run 5 (releases 1.0, 1.1)
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
f76774d with an empty build folder, on 4 threads, with the sign-off command
1.6d. Against run 4 the commit writes the 1.1 timing views after the hook
``eco/views``, which times the inputs of a gate that carry one net one by one
(``runs/tce_counters_eco.rst``, Section 5), and adds ``make
eco-counter-sim``, the cycle counter run to saturation (test plan, Section
6.5). The run rebuilt release 1.0 and then release 1.1 as in run 4. It took
109 minutes, from 17:05 to 18:54, and ended with make's success status:
every target passed.

The working tree was unchanged after the run: the rewritten
``runs/signoff.csv`` and the pictures are identical to the committed ones, so
both hand-off manifests name commit f76774d as clean. Release 1.0's own-check
lines, its hand-off check table (``runs/views_against_layout.rpt``, identical
byte for byte) and its chip-level timing lines are those of run 3.

2. Verdicts
===========

The last lines of the three sign-off runs are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record

The ECO configuration's run gave the lines below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 75 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  bench        16 of 16 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 1598 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 281 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared

3. Own checks of release 1.1
============================

The own checks of the patched macro, its scan shift simulation, the cycle
counter runs and the 1.1 hand-off checks printed the lines below.

.. code-block:: text

   scan shift: 260 chains, 939 cycles, 2802699 comparisons, 0 mismatches
   cycles_stop_at_24_bits: caught, cycle counter: 23 checks, 11 errors
   cycles_wrap: caught, cycle counter: 23 checks, 4 errors
   good: cycle counter: 23 checks, 0 errors
   flat_setup_func_ss         WNS 19.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ss        WNS 409.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ff         WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   clock_insertion_ss         520.3 ps at g_bank[12].u_bank.u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ss              96.9 ps, earliest 423.4 ps at u_counters.nonzero_count[5]$_DFFE_PP_/CLK (limit 100 ps)
   clock_insertion_ff         328.6 ps at u_loader.g_sram[3].u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ff              68.8 ps, earliest 259.8 ps at g_tile[4].u_tile/g_set[1].g_slot[5].word[81]$_DFF_P_/CLK (limit 100 ps)
   power_idle_ratio           9.9% of full load (limit 15%), 9.346 mW, token duty 0.0% on tok_valid, 0.0% by the bench
   power_partial_ratio        59.8% of full load (limit 65%), 56.223 mW, token duty 50.0% on tok_valid, 50.0% by the bench
   vt_slvt_share              17.1% of 269,653 standard cells (limit 32%), SLVT 17.1%, LVT 45.9%, RVT 37.0%, tile 14.1% SLVT, top 35.5%
   reset_known_rtl            0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   reset_known_netlist        0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   decap_capacitance          619.8 pF in 129650 decap cells
   build/handoff_1.1/manifest.txt: 26 files, release 1.1, commit f76774deb242 (clean)
   tce_func_ss         2599 checks, ports  -5.89 to  +5.30 ps, insertion 0.22 ps, 1 not judged, 0 failures
   tce_func_ff         2599 checks, ports  -6.05 to  +5.36 ps, insertion 0.20 ps, 1 not judged, 0 failures
   tce_shift_ss        2599 checks, ports  -5.88 to  +5.30 ps, insertion not judged, 1307 not judged, 0 failures
   tce_shift_ff        2599 checks, ports  -6.05 to  +5.36 ps, insertion not judged, 1307 not judged, 0 failures
   chip timing at ss: 0 problems, report build/handoff_1.1_work/chip/chip_timing_ss.rpt
   chip timing at ff: 0 problems, report build/handoff_1.1_work/chip/chip_timing_ff.rpt

The tile's rows of the 1.1 view check are those of release 1.0, whose tile
views 1.1 takes as they stand. At ``ahb_hrdata[11]``, where run 4's view lay
20.88 ps below the netlist on the hold side at SS, the view now reads
224.00 ps of slack against the netlist's 223.91 ps. The whole table is
``runs/views_against_layout_1.1.rpt``.

4. Release run
==============

``signoff run signoff/tce_counters.toml --release`` ran on the ECO's layout
of the same commit in the development build folder, whose record rows equal
run 5's. A first attempt ended in SIGNOFF FAIL at the faults check, with 5 of
19 faults not run: their testbench builds stopped with "No space left on
device" while the disk of the machine was full. Old build folders were
removed and the run was repeated unchanged. It ended as below, with the
record compared.

.. code-block:: text

   PASS  faults       19 of 19 items passed, 299 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce_counters: 32 passed; not applicable: antenna, rebuilt

5. Release runs of release 1.0
==============================

``signoff run signoff/tce_tile.toml --release`` and ``signoff run
signoff/tce.toml --release`` then ran on run 5's layouts of the two released
levels, in its build folder at commit 198e847, whose files differ from
f76774d only in records and documents. Both compared release 1.0's record and
ended as below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce: 31 passed; not applicable: frozen, antenna, rebuilt
