.. ==========================================================================
.. release_notes.rst : release 1.0 of the Nihal-TCE macro
.. ==========================================================================

=============================
Nihal-TCE Release Notes, 1.0
=============================

Release 1.0 delivers the Nihal-TCE macro ``tce`` as one ASAP7 hard macro at
1.0 GHz: 16 placements of the hardened tile ``tce_tile`` and the top with 20
SRAMs ``fakeram_256x128``, built from the RTL frozen at commit a465cfa. Every
file below is rebuilt by make from commit 103c115, whose whole sign-off
run is recorded in ``runs/signoff_3.rst``.

1. Delivered
============

``make handoff`` writes the hand-off folder ``build/handoff`` with the files
below and a manifest that names the commit they were built from.

+----------------------------+-------------------------------------------------------------+
| File                       | Content                                                     |
+============================+=============================================================+
| ``tce.gds``, ``tce.lef``   | Layout of the macro, merged with the tile layouts, and its  |
|                            | abstract. The SRAMs stay empty cells in the GDS.            |
+----------------------------+-------------------------------------------------------------+
| ``tce_ss.lib``,            | Timing views at SS and FF, with each clock's insertion      |
| ``tce_ff.lib``             | delay as clock tree paths                                   |
+----------------------------+-------------------------------------------------------------+
| ``tce.v``, ``tce_ss.spef``,| Netlist and parasitics of the routed top                    |
| ``tce_ff.spef``            |                                                             |
+----------------------------+-------------------------------------------------------------+
| ``tce_tile.*``             | The same views of the tile, with TT as well                 |
+----------------------------+-------------------------------------------------------------+
| ``*_func_*.sdc``,          | Stand-alone constraints for each level, mode and corner,    |
| ``*_shift_*.sdc``          | with the port budgets as numbers                            |
+----------------------------+-------------------------------------------------------------+

The integration notes tell how to load the views and what the chip-level
timing run read and found.

2. Figures
==========

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 103c115, with 4 threads and the sign-off command
1.6d.

The table below gives each target with its figure. Sign-off figures are the
sign-off command's, and own figures come from the project's scripts on the
same layouts.

==============================  ====================  =========================================
Target                          Limit                 Measured
==============================  ====================  =========================================
Sign-off, tile and top          SIGNOFF PASS          PASS, 27 and 30 checks; release runs PASS
Core clock, SS, 5% OCV          1.0 ns, slack >= 0    tile +14.6 ps, top +36.1 ps (sign-off)
Hold at FF                      slack >= 0            tile +5.3 ps, top +4.8 ps (sign-off)
Flat timing, func and shift     slack >= 0            setup +23.6 ps, hold +5.7 ps (own)
Clock insertion, SS and FF      <= 595 ps             520.3 ps, 328.6 ps (own)
Clock skew, SS and FF           <= 100 ps             93.0 ps, 68.8 ps (own)
Idle and partial load power     <= 15%, <= 65%        9.8%, 59.7% of 93.8 mW at TT (own)
SLVT share                      <= 32% of cells       17.2% of 269,009 cells (own)
Scan chains                     <= 320 flops          tile 297, top 306; shift 0 mismatches
Dense throughput                >= 250 MACs/cycle     252.29 (testbench)
Sparse efficiency               >= 95%                99.84% (testbench)
Outline                         <= 175,000 um2        581.472 x 290.79 um, 2.00:1
Channels                        <= 12 um              10.0 um (own)
IR drop per rail                3% (tile 1, top 2)    tile 0.33%, top 1.43% (sign-off)
Mutants                         85% all, 70% control  top 96.7%, 100%; tile 100%, 90%
Views against layout            10 ps, 2 ps           ports -9.98 to +5.36 ps, insertion 0.21 ps
==============================  ====================  =========================================

3. Open items
=============

Nothing stands on the pending list, and no target is missed. The points below
are limits of what was checked, listed so that integration can weigh them.

- The SRAM ``fakeram_256x128`` has a typical timing view only and no layout.
  Its timing takes twice the derate, and paths, power and IR drop that rest on
  it are estimates. The own power ratios leave the SRAMs out.
- Three mutants survive and are argued equivalent in the test plan, not
  proved: the top's weight-slot decode (16) and the tile's export FIFO write
  pointer and weight strobe reset (91, 94).
- The skew of 93.0 ps at SS leaves 7 ps to the limit. Each tile's own flops
  span 44 ps of it, which the tile's tree sets and the top cannot change.
- The view check passed with the top's func ports within 6.24 ps of the
  netlist, against the limit of 10 ps. In shift, which it judges one way, the
  tile's view is up to 23.7 ps more pessimistic than the netlist, because the
  netlist run leaves the flops behind clock gates unclocked there.
- In shift, OpenSTA drops the clock arc of a clock gate whose test enable is
  held at 1 by case analysis, so a chip-level shift run in OpenSTA leaves the
  flops behind the macro's clock gates unclocked.
- The chip-level timing run covers func mode with set clock branches and no
  chip wires or on-chip variation of the chip's own.
- The DRC deck of the sign-off command ran on 354 of the top's 1,770 windows
  and on 36 of the tile's 54, drawn by its seed.
