.. ===========================================================================
.. signoff_2.rst : the whole rebuild and sign-off of both levels
.. ===========================================================================

==============================
Rebuild and sign-off, run 2
==============================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels from the files of
commit 13202ce on 4 threads (the RTL, constraints and layout scripts are the
same through b1a8e02) and ran the sign-off command 1.6d on the tile, the
tile's scan shift simulation, the sign-off command on the top and the own
checks. It took about 75 minutes, 12 of them for the tile's sign-off and 55
for the top's, most of that in the DRC of 390 windows of the top.

2. Verdicts
===========

The tile's run ended as below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  equiv        5 of 5 items passed, 86 s
   PASS  routing      6 of 6 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  slack        30 of 30 items passed, 114 s
   PASS  electrical   13 of 13 items passed, 114 s
   PASS  corners      11 of 11 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 200 s
   PASS  exceptions   3 of 3 items passed, 200 s
   PASS  constrained  19 of 19 items passed, 200 s
   PASS  crossings    2 of 2 items passed, 200 s
   PASS  sdc          20 of 20 items passed, 200 s
   PASS  bench        7 of 7 items passed, 448 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  power        3 of 3 items passed, 530 s
   PASS  gatesim      8 of 8 items passed, 557 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  rtl          6 of 6 items passed, 669 s
   PASS  mutants      2 of 2 items passed, 677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tce_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's run, which also judged that the tile's own run passed on the same
GDS and RTL (``levels``), ended as below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 101 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  gatesim      24 of 24 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  crossings    6 of 6 items passed, 1318 s
   PASS  placement    4 of 4 items passed, 1380 s
   PASS  grid         7 of 7 items passed, 1487 s
   PASS  mutants      2 of 2 items passed, 1546 s
   PASS  power        4 of 4 items passed, 1581 s
   PASS  electrical   13 of 13 items passed, 1878 s
   PASS  parasitics   3 of 3 items passed, 1879 s
   PASS  corners      11 of 11 items passed, 1879 s
   PASS  slack        36 of 36 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 2042 s
   PASS  macros       11 of 11 items passed, 2099 s
   PASS  clocks       16 of 16 items passed, 2441 s
   PASS  constrained  19 of 19 items passed, 2441 s
   PASS  exceptions   3 of 3 items passed, 2441 s
   PASS  sdc          21 of 21 items passed, 2442 s
   PASS  routing      6 of 6 items passed, 2675 s
   PASS  drc          3 of 3 items passed, 3065 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 169 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record

3. Figures
==========

The main figures of the two runs are listed below. Both were recorded in
``runs/signoff.csv``.

=========================  ============  ============
Figure                     Tile          Top
=========================  ============  ============
setup slack, SS            +14.6 ps      +4.6 ps
hold slack, FF             +5.3 ps       +0.6 ps
mean clock latency, SS     178 ps        472 ps
clock skew (own regs)      13.5 ps       39.5 ps
IR drop                    0.33%         1.76%
synthesized cells          12,194        21,471
placed cells               14,483        36,346
router violations          0             0
DRC markers (not stock)    0             0
=========================  ============  ============

The top's worst setup path is the banks' read-modify-write, from the SRAM's
read data through the adder to its write data. The worst hold paths at FF
are the input ports ``act_tdata`` and ``wgt_tvalid`` into their first
registers.

4. Own checks
=============

The own checks of the same layouts gave the lines below. Two of them miss,
and both stand in ``signoff/pending``.

.. code-block:: text

   clock_insertion_ss   531.6 ps (limit 595 ps)
   clock_skew_ss        106.8 ps, earliest 424.8 ps at g_bank[9].u_bank.bank_reset (limit 100 ps), missed
   clock_insertion_ff   335.3 ps (limit 595 ps)
   clock_skew_ff        75.2 ps (limit 100 ps)
   flat_hold_func_ff    WNS -0.5 ps, TNS -0.9 ps, 2 failing endpoints, missed
   flat_hold_shift_ff   WNS -0.5 ps, TNS -0.9 ps, 2 failing endpoints, missed
   power_idle_ratio     9.8% of full load (limit 15%)
   power_partial_ratio  59.6% of full load (limit 65%), token duty 50.0%
   vt_slvt_share        16.9% of 268,074 standard cells (limit 32%)
   tile_utilization     63.7% of the core (planned 58% at the floorplan)
   tile_channels        10.00 to 10.04 um between tiles (limit 12 um)
   scan shift (tile)    15 chains, 151,417 comparisons, 0 mismatches

The skew is read over every flop and SRAM of the flat macro as the latest
late arrival less the earliest early arrival with the 5% derates. The tiles'
own flops take about 83 ps of the window, and the top's earliest flops sit
on small leaves near the trunk; nine changes of the clock stage, recorded in
``tce_clock_route``, did not bring the figure under 100 ps. The flat hold
miss is on two input ports whose budget counts from a tile flop's clock in
the flat timing, against a top flop in the top's own sign-off.

5. Not run
==========

The top's scan shift simulation was added after this run and passed on the
same netlists (``tce_scan_spine``). Shift-mode gate simulation with delays
and any ATPG were not run.
