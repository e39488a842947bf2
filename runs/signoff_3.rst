.. ===========================================================================
.. signoff_3.rst : the whole rebuild and sign-off of release 1.0
.. ===========================================================================

======================================
Rebuild and sign-off, run 3 (release)
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
103c115 with an empty build folder, on 4 threads, with the sign-off command
1.6d. It rebuilt both levels from RTL to GDS, ran the sign-off command on the
tile, the tile's scan shift simulation, the sign-off command on the top, the
top's scan shift simulation and the own checks, built the hand-off folder
with its checks against the layout and the chip-level timing run, and drew
the layout pictures. It took 67 minutes, 11 of them for the tile's sign-off
and 37 for the top's, most of that in the DRC of 354 windows of the top.
Then ``signoff run --release`` ran on both levels on the same layouts.

Two earlier attempts on clean checkouts did not finish. The first stopped
because a release run cannot also write the record, and because the tile's
netlist view did not make its own folder. The second reached the top's
sign-off without the tile's TT view (fixed in 106d9a0), and its top run,
continued by hand, ended with 29 checks passed and ``electrical`` failed: 30
scan-enable pins over the slew limit at SS, worst 420 ps against 320 ps.
Commit 5991f10 repairs that tree in the top's ECO stage, and 103c115 raises
the ECO's hold margin, after the repaired layout read +0.35 ps of hold.

2. Verdicts
===========

The tile's run ended as below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 5 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  equiv        5 of 5 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  crossings    2 of 2 items passed, 75 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  slack        30 of 30 items passed, 150 s
   PASS  corners      11 of 11 items passed, 150 s
   PASS  routing      6 of 6 items passed, 156 s
   PASS  exceptions   3 of 3 items passed, 295 s
   PASS  constrained  19 of 19 items passed, 295 s
   PASS  clocks       10 of 10 items passed, 295 s
   PASS  sdc          20 of 20 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  bench        7 of 7 items passed, 391 s
   PASS  power        3 of 3 items passed, 449 s
   PASS  gatesim      8 of 8 items passed, 500 s
   PASS  ir           2 of 2 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  drc          3 of 3 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run, which also judged that the tile's own run passed on the same
GDS and RTL (``levels``), ended as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  crossings    6 of 6 items passed, 124 s
   PASS  rtl          6 of 6 items passed, 211 s
   PASS  macros       11 of 11 items passed, 231 s
   PASS  lvs          7 of 7 items passed, 233 s
   PASS  parasitics   3 of 3 items passed, 273 s
   PASS  electrical   13 of 13 items passed, 273 s
   PASS  slack        36 of 36 items passed, 273 s
   PASS  corners      11 of 11 items passed, 273 s
   PASS  bench        16 of 16 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 465 s
   PASS  constrained  19 of 19 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 465 s
   PASS  sdc          21 of 21 items passed, 466 s
   PASS  power        4 of 4 items passed, 505 s
   PASS  routing      6 of 6 items passed, 600 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 2210 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 50 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release runs, ``signoff run signoff/NAME.toml --release`` on the same
layouts with the figures just recorded, judge every check and compare the
main figures with ``runs/signoff.csv`` (``record``). The tile's ended as
below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  equiv        5 of 5 items passed, 29 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 45 s
   PASS  crossings    2 of 2 items passed, 49 s
   PASS  routing      6 of 6 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  electrical   13 of 13 items passed, 181 s
   PASS  slack        30 of 30 items passed, 181 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  constrained  19 of 19 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 350 s
   PASS  clocks       10 of 10 items passed, 350 s
   PASS  sdc          20 of 20 items passed, 350 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  power        3 of 3 items passed, 400 s
   PASS  bench        7 of 7 items passed, 408 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  gatesim      8 of 8 items passed, 471 s
   PASS  drc          3 of 3 items passed, 577 s
   PASS  mutants      2 of 2 items passed, 593 s
   PASS  rtl          6 of 6 items passed, 593 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's ended as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  crossings    6 of 6 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  rtl          6 of 6 items passed, 148 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  power        4 of 4 items passed, 377 s
   PASS  macros       11 of 11 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  bench        16 of 16 items passed, 513 s
   PASS  exceptions   3 of 3 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 535 s
   PASS  constrained  19 of 19 items passed, 535 s
   PASS  sdc          21 of 21 items passed, 536 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  ir           2 of 2 items passed, 614 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1609 s
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 41 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce: 31 passed; not applicable: frozen, antenna, rebuilt

3. Own checks
=============

The scan shift simulations and the own checks of ``scripts/checks.mk`` on
the same layouts printed the lines below. Every figure is met.

.. code-block:: text

   scan shift: 15 chains, 903 cycles, 151417 comparisons, 0 mismatches
   scan shift: 260 chains, 930 cycles, 2793699 comparisons, 0 mismatches
   flat_setup_func_ss         WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ss          WNS 16.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_func_ff         WNS 225.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ss        WNS 411.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ss         WNS 16.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ff        WNS 645.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ff         WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   clock_insertion_ss         520.3 ps at g_bank[12].u_bank.u_sram.u_macro/clk of 76976 sinks (limit 595 ps)
   clock_skew_ss              93.0 ps, earliest 427.3 ps at g_tile[7].u_tile/lane_position[1][2]$_DFFE_PP_/CLK (limit 100 ps)
   clock_insertion_ff         328.6 ps at u_loader.g_sram[3].u_sram.u_macro/clk of 76976 sinks (limit 595 ps)
   clock_skew_ff              68.8 ps, earliest 259.8 ps at g_tile[4].u_tile/g_set[1].g_slot[5].word[81]$_DFF_P_/CLK (limit 100 ps)
   power_full_load            93.752 mW (workload), token duty 98.6% on tok_valid, 98.5% by the bench (macs_per_cycle / 256)
   power_idle_ratio           9.8% of full load (limit 15%), 9.193 mW, token duty 0.0% on tok_valid, 0.0% by the bench
   power_partial_ratio        59.7% of full load (limit 65%), 55.989 mW, token duty 50.0% on tok_valid, 50.0% by the bench
   vt_slvt_share              17.2% of 269,009 standard cells (limit 32%), SLVT 17.2%, LVT 45.9%, RVT 37.0%, tile 14.1% SLVT, top 36.1%
   tile_utilization           63.7% of the core (2,781.7 of 4,365.3 um2, planned 58%, range 56.5 to 68%)
   tile_channels              10.00 to 10.04 um between tiles (limit 12 um)
   reset_known_rtl            0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   reset_known_netlist        0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   decap_capacitance          621.5 pF in 129931 decap cells

The hand-off checks printed the lines below. The view check compares each
Liberty view with the routed netlist and its SPEF at every corner and mode,
within 10 ps on a port and 2 ps of insertion (specification Section 17), and
judges shift one way, so the port range printed for shift is that of the
judged side. ``runs/views_against_layout.rpt`` is its whole table, every port
and check of every case, as ``scripts/handoff/compare_timing.py`` wrote it in
this run.

.. code-block:: text

   tce_func_ss         2565 checks, ports  -6.24 to  +5.29 ps, insertion 0.21 ps, 1 not judged, 0 failures
   tce_func_ff         2565 checks, ports  -6.06 to  +5.36 ps, insertion 0.20 ps, 1 not judged, 0 failures
   tce_tile_func_ss     626 checks, ports  -5.26 to  +0.29 ps, insertion 0.15 ps, 0 not judged, 0 failures
   tce_tile_func_tt     626 checks, ports  -3.41 to  +0.27 ps, insertion 0.18 ps, 0 not judged, 0 failures
   tce_tile_func_ff     626 checks, ports  -2.55 to  +0.32 ps, insertion 0.17 ps, 0 not judged, 0 failures
   tce_shift_ss        2565 checks, ports  -6.24 to  +5.29 ps, insertion not judged, 1329 not judged, 0 failures
   tce_shift_ff        2565 checks, ports  -6.06 to  +5.36 ps, insertion not judged, 1329 not judged, 0 failures
   tce_tile_shift_ss    626 checks, ports  -9.79 to  +0.05 ps, insertion not judged, 369 not judged, 0 failures
   tce_tile_shift_tt    626 checks, ports  -9.98 to  +0.12 ps, insertion not judged, 358 not judged, 0 failures
   tce_tile_shift_ff    626 checks, ports  -9.97 to  +0.11 ps, insertion not judged, 345 not judged, 0 failures
   chip timing at ss: 0 problems, report build/handoff_work/chip/chip_timing_ss.rpt
   chip timing at ff: 0 problems, report build/handoff_work/chip/chip_timing_ff.rpt

4. Thin margins
===============

The top's worst setup path at SS is the read-modify-write path of bank 6,
from an export slot of tile 6 to the bank's SRAM write data, at +36.1 ps
against +4.6 ps on the first floorplan. The worst hold path at FF, +4.8 ps,
is a scan shift path between two flops of the result stream's skid buffer
(``u_result.g_entry[0].data[322]`` to ``g_entry[3].data[322]`` through SI),
whose capturing branch lies behind its own clock gate and a leaf that the
clock balance moved to the slow flavor. The ECO stage repairs hold to 6 ps
in the layout tool's timer, and sign-off reads this path 1.2 ps lower. The
path is a direct QN to SI wire with no logic, so its hold rests on the clock
alone, and it can stay: the balance stage and the repair after it leave it
positive, and the worst hold at the other corners is +12.0 ps at TT and
+15.5 ps at SS. The tile's margins (setup
+14.6 ps at SS, hold +5.3 ps at FF) are those of the earlier runs, whose
records give the paths.

5. Not checked
==============

The sign-off command's notes above list what each check left out: the SRAM
has a typical timing view only and no layout, so figures that rest on it
are estimates, and the DRC deck ran on windows drawn from the die. The own
power figures leave the SRAMs out.
