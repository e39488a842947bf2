.. ===========================================================================
.. signoff_4.rst : the whole rebuild of release 1.0 and the 1.1 ECO
.. ===========================================================================

================================================
Rebuild and sign-off, run 4 (releases 1.0, 1.1)
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
1b14567 with an empty build folder, on 4 threads, with the sign-off command
1.6d. It rebuilt release 1.0 (tile and top from RTL to GDS, their sign-off
runs, scan shift simulations, own checks, hand-off folder with its checks,
chip-level timing and pictures) and then release 1.1: the patched copy of the
sources, its synthesis, the ECO on the routed top, the ECO's sign-off run,
scan shift simulation, own checks, hand-off folder ``build/handoff_1.1`` with
its checks, chip-level timing and pictures. It took 119 minutes, from 14:12
to 16:11. It ended with make's error status, because ``eco-handoff-check``
failed (Section 3); every other target passed.

The rewritten ``runs/signoff.csv`` differs from the committed one only by the
26 new rows of ``tce_counters``, and those rows are identical to the ones
recorded on the development layout of the same commit. Release 1.0's rows,
its own-check figures, its hand-off check and chip-level timing lines and its
pictures came out identical to those of run 3, so release 1.0 reproduces.

2. Verdicts
===========

The last lines of the three sign-off runs are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record

The ECO configuration's run gave the lines below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  crossings    8 of 8 items passed, 84 s
   PASS  frozen       7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 269 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  corners      11 of 11 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  macros       11 of 11 items passed, 370 s
   PASS  routing      6 of 6 items passed, 389 s
   PASS  power        4 of 4 items passed, 432 s
   PASS  bench        16 of 16 items passed, 476 s
   PASS  clocks       16 of 16 items passed, 549 s
   PASS  constrained  19 of 19 items passed, 549 s
   PASS  exceptions   3 of 3 items passed, 549 s
   PASS  sdc          21 of 21 items passed, 550 s
   PASS  coverage     3 of 3 items passed, 551 s
   PASS  ir           2 of 2 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 2156 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 289 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared

3. Own checks
=============

The own checks of the patched macro, the scan shift simulations and the
hand-off checks printed the lines below.

.. code-block:: text

   flat_setup_func_ss         WNS 19.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ss          WNS 16.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_func_ff         WNS 225.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ss        WNS 409.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ss         WNS 16.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ff        WNS 645.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ff         WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   clock_insertion_ss         520.3 ps at g_bank[12].u_bank.u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ss              96.9 ps, earliest 423.4 ps at u_counters.nonzero_count[5]$_DFFE_PP_/CLK (limit 100 ps)
   clock_insertion_ff         328.6 ps at u_loader.g_sram[3].u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ff              68.8 ps, earliest 259.8 ps at g_tile[4].u_tile/g_set[1].g_slot[5].word[81]$_DFF_P_/CLK (limit
   power_workload             93.952 mW on standard cells, 56.497 mW of SRAMs subtracted, 99.4% of pins annotated
   power_idle                 9.346 mW on standard cells, 56.378 mW of SRAMs subtracted, 99.4% of pins annotated
   power_partial              56.223 mW on standard cells, 56.465 mW of SRAMs subtracted, 99.4% of pins annotated
   power_full_load            93.952 mW (workload), token duty 98.6% on tok_valid, 98.5% by the bench (macs_per_cycle / 256
   power_idle_ratio           9.9% of full load (limit 15%), 9.346 mW, token duty 0.0% on tok_valid, 0.0% by the bench
   power_partial_ratio        59.8% of full load (limit 65%), 56.223 mW, token duty 50.0% on tok_valid, 50.0% by the bench
   vt_slvt_share              17.1% of 269,653 standard cells (limit 32%), SLVT 17.1%, LVT 45.9%, RVT 37.0%, tile 14.1% SLV
   tile_utilization           63.7% of the core (2,781.7 of 4,365.3 um2, planned 58%, range 56.5 to 68%)
   tile_channels              10.00 to 10.04 um between tiles (limit 12 um)
   spine_channels             10.08 um between each tile row and the 100 um spine (limit 12 um)
   reset_known_rtl            0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   reset_known_netlist        0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   decap_capacitance          619.8 pF in 129650 decap cells
   scan shift: 260 chains, 939 cycles, 2802699 comparisons, 0 mismatches
   build/handoff_1.1/manifest.txt: 26 files, release 1.1, commit 1b1456716aa9 (with uncommitted changes to tracked files)
   tce_func_ss         2599 checks, ports -20.88 to  +5.30 ps, insertion 0.22 ps, 1 not judged, 22 failures
   tce_func_ff         2599 checks, ports -10.51 to  +5.36 ps, insertion 0.20 ps, 1 not judged, 2 failures
   chip timing at ss: 0 problems, report build/handoff_1.1_work/chip/chip_timing_ss.rpt
   chip timing at ff: 0 problems, report build/handoff_1.1_work/chip/chip_timing_ff.rpt

Every check passed but the hand-off view check of the 1.1 top, which failed
on 22 hold items at SS and 2 at FF, all at ``ahb_hrdata`` but one at
``ahb_hwdata[16]`` (Section 4 of ``runs/tce_counters_eco.rst``). The 1.1
manifest names the working tree as changed because the run had rewritten
``runs/signoff.csv`` by then; no other tracked file was changed.

4. Release run
==============

``signoff run signoff/tce_counters.toml --release`` then ran on the ECO's
layout of the same commit in the development build folder, whose record rows
equal run 4's. It ended as below, with the record compared.

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce_counters: 32 passed; not applicable: antenna, rebuilt
