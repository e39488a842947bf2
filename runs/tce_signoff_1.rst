.. ===========================================================================
.. tce_signoff_1.rst : first whole sign-off runs of the routed top
.. ===========================================================================

=====================================
First sign-off of the routed top
=====================================

1. Layout
=========

The run judges the routed top of the final flow, on the tile's views from its
own routed database. The figures of the layout are given below.

=========================  ===========================================
Figure                     Value
=========================  ===========================================
Die                        649.51 x 290.79 um, 57.3% with the macros
Cells of the top           36,346, 5,205 um2, besides 14,200 taps
Signal wire                1.156 m on M2 to M7, none on M8 and M9
Router markers             0
Setup at SS (func)         +4.6 ps
Hold at FF (func, shift)   +0.6 ps
Clock                      472 ps mean arrival at SS, 39.5 ps skew
                           over the top's registers, 30 ps slew
Static IR drop             1.75% (12.2 mV), at most 2%
Power                      165.1 mW, of which 156.9 mW in the macros
=========================  ===========================================

2. Verdict
==========

The whole run took 54.6 minutes on 4 jobs and ended in a fail on two items,
neither of them in the layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1336 s
   PASS  clocks       16 of 16 items passed, 2016 s
   PASS  lvs          7 of 7 items passed, 973 s
   PASS  drc          3 of 3 items passed, 3089 s
           note: the deck ran on 390 of the die's 1950 windows; --seed draws others
           note: 258965 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2475 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tce_tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tce: run once with --record, and commit it
   SIGNOFF FAIL tce (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

The tile's own whole run judged an earlier copy of its GDS, which its flow
has written again since, and that run fails its gate simulation. The top
takes the tile's GDS as it is, so the item passes once the tile's run
passes on the file that the top reads. The top has no row in
``runs/signoff.csv`` yet, which a run with ``--record`` writes.

3. First run
============

A first whole run on the same layout was stopped after 38 minutes, once
LVS had failed:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 340 s
         fail gds/cells: 16 cells differ between the GDS and the database:
         g_tile[10].u_tile (tce_tile) is not at its place in the GDS, ...
   ERROR ir           1 of 2 items passed, 2076 s
         error drop/VSS: power.sources: ['M9', 650.0, 50.0] lies on no wire of VSS

The GDS stream reads LEF paths relative to the DEF's folder, missed the
tile's LEF under ``build/tce_tile``, and placed the tiles as dummy cells,
which put the mirrored south row 83 um low. The stream now makes every LEF
path absolute. The feed points of the configuration still held a column at
x = 650 um from an earlier, wider die. They are now those that the floorplan
stage writes (``2_floorplan.sources.txt``), 78 for VDD and 60 for VSS. The
same run also failed the structure and crossing checks, for want of entries
for the unread inputs, the register bits that read 0 and the clock
crossings, which the configuration now lists. The run before it, of the
slack and electrical checks alone on the first routed layout, found 16
scan enable pins at 323.7 ps against a slew limit of 320 ps, which the
routing stages now repair with a margin.

4. Not checked
==============

The top is timed by the tile's Liberty views, not flat. The SRAM has a
typical view only, so paths through it are estimates. The DRC deck ran on
390 of the 1950 windows of the die.
