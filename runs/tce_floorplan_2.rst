.. ===========================================================================
.. tce_floorplan_2.rst : top floorplan with all SRAMs in the spine
.. ===========================================================================

=========================================
Top floorplan with the SRAMs in the spine
=========================================

1. Cause
========

The first routed top measured 649.512 x 290.79 um (188,873 um², 2.23:1). Its
west end was 101 um long because the four weight SRAMs stood side by side
there, outside the tile columns, and its north and south corners, about a
tenth of the die, held no cells. The outline is now bounded at 175,000 um².

2. Change
=========

The spine under the eight tile columns holds all 20 SRAMs as ten facing pairs,
back to back from west to east: bank pairs 0 and 1, weight pair 0 (SRAMs 0 and
1), bank pairs 2 to 5, weight pair 1 (SRAMs 2 and 3), bank pairs 6 and 7. Each
weight bus feeds the tiles of columns s and s + 4, so the weight pairs stand
between columns 1 and 2 and between 5 and 6, and each bank stays within half a
column pitch of its tile. The weight gaps are 14 um and the bank gaps share the
rest, 20.736 um each. The west strip keeps 33 um for the port logic, the
register file, the feeder and the loader's input and read control. The RTL is
unchanged (frozen at a465cfa).

The floorplan check (``make top-check``) now holds each bank within half a
column pitch of its tile and the weight SRAMs inside the spine, facing in
pairs. On the placed top of this floorplan every item passes:

.. code-block:: text

   PASS  outline                  581.47 x 290.79 um, width/height 2.00, planned 2.0 within 0.3
   PASS  banks under tiles        banks t and t+8 upright in the spine within half a column of tile column t
   PASS  weight SRAMs in spine    in the spine in index order
   PASS  weight SRAM pin edges    pairs 0-1 and 2-3 face the loader logic between them
   PASS  top scan chains          20 chains, 5834 flops, 30 to 306 a chain, at most 320, chain 19 on the fabric clock
   PASS  utilization west_end     2.7% of 9423 um2 of rows (255 um2 of cells), at most 60%
   PASS  utilization spine        11.6% of 28298 um2 of rows (3287 um2 of cells), at most 60%
   PASS  utilization east_end     18.8% of 5654 um2 of rows (1065 um2 of cells), at most 60%
   PASS  sequencer at mid-length  42 named cells centred -14.9 um from the middle of the spine, within 60

On a copy of the DEF with bank 2 moved 100 um east and weight SRAM 0 moved to
the west edge it fails as it should, with exit code 1:

.. code-block:: text

   FAIL  banks under tiles        columns [2] have a bank beyond half a column of its tile, or turned
   FAIL  bank pin edges           columns [2] have a bank whose pins face away from the logic
   FAIL  weight SRAMs in spine    not inside the spine in index order
   FAIL  macros legal             g_bank[11].u_bank.u_sram.u_macro overlaps g_bank[2].u_bank.u_sram.u_macro; ...
   4 failed

3. Results
==========

The table gives the stage summaries of the two floorplans with the same tile
views, before the clock balance stage existed. The forecast is the layout
tool's estimate of sign-off setup slack at SS, which read 117 ps below the
sign-off figure on the first floorplan.

==================================  ====================  ====================
Figure                              First floorplan       This floorplan
==================================  ====================  ====================
Die                                 649.512 x 290.79 um   581.472 x 290.79 um
Placement area (with macros)        107,785.7 um²         107,643.4 um²
Placement forecast                  -110.4 ps             -104.1 ps
Clock tree forecast                 -146.6 ps             -70.7 ps
Global route WNS (stage timer)      -30.7 ps              0.0 ps
Global route forecast               -139.4 ps             -64.0 ps
Global route overflow               0                     0
Routed forecast                     -117.1 ps             -52.2 ps
Flat clock skew at SS               106.8 ps              120.0 ps
==================================  ====================  ====================

The global route ends with no overflow after seven extra passes (31,576 tracks
short at the first pass). The tightest area, at (337.4, 169.9) um next to bank
pair 4, is 121% of what detailed routing fills, and 1.9% of the die is over
100%. Detailed routing ended with no violation.

The shorter spine brings the weight buses and the sequencer's wires closer, and
the forecast improves at every stage. The clock skew over the flat macro got
worse, 120.0 ps against 106.8 ps, because the tree now reaches the western
tiles earlier (tile 0 from 407.4 ps early) while the banks of the middle
columns stay at 527 ps late. Balancing it is the subject of the clock balance
record.

The flat timing of this layout, before the balance, met setup (+23.6 ps at SS)
and missed hold by 3.3 ps at SS and 0.7 ps at FF on one input path,
``res_tready`` to ``u_result.layer_done``. The port budget counts from the flat
macro's mean clock arrival (a tile flop at 423 ps), while the capturing flop
was clocked at 510 ps. After the balance the two come together and the path
meets hold (clock balance record).

4. Not checked
==============

The figures above are the layout tool's stage figures and the own flat checks.
Sign-off on this floorplan is in the final run's record.
