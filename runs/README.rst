.. ===========================================================================
.. README.rst : table of the layout runs
.. ===========================================================================

====
Runs
====

Each run of a level's flow that decided something is listed below, with a
record of its own where the run changed the flow or the design. Timing is at
SS (0.63 V, 100 C) with 5% derates and the SDC's uncertainty, on estimated
placement wires, with ideal clocks before the clock tree.

1. Tile
=======

The table gives the figures of each tile run as the stage summary wrote them.

======================  ==============  ========  ========  =========  ========  =====  ==========  ===========================
Run                     Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
======================  ==============  ========  ========  =========  ========  =====  ==========  ===========================
G = 12 synthesis        synthesis       -61 est.                                        2,221.4     tile_sizing
flops held at x1        placement       -35.2     -3,227.6  38.3                        2,656.6     tile_place_flop_sizing
flops sized             placement       -13.0     -374.7    38.3       0                2,656.0     tile_place_flop_sizing
CI from empty folder    placement       -13.0     -374.7    38.3                        2,656.0     tile_ci_checks
first clock tree        clock tree      -2.5      -27.6     29.0                        2,726.7
chains stitched         placement       0.0       0.0       1.0                         2,638.3     tile_scan_chains
skew 25 ps, hold 5 ps   clock tree      -7.5      -253.7    -0.9                        2,948.5     tile_clock_route
skew 50 ps, hold 0 ps   clock tree      -1.7      -8.2      3.0                         2,835.6     tile_clock_route
global routes           global route    0.0       0.0       3.4        0                2,861.5     tile_clock_route
hold 3 ps on routes     routed          0.0       0.0       1.7                  0      2,861.5     tile_clock_route
hold 6 ps on routes     routed          0.0       0.0       4.2                  0      2,921.8     tile_clock_route
hold on extracted       routed          0.0       0.0       4.2                  0      2,879.8     tile_clock_route
first sign-off          sign-off        +24.9     0         +3.7                 0      2,853.5     tile_signoff_1
chains by leaf          clock tree      -1.5      -1.5      0.0                         2,738.8     tile_scan_chains
chains by leaf          global route    -1.9      -1.9      3.0        0                2,764.5     tile_clock_route
chains by leaf          routed          0.0       0.0       5.7                  0      2,781.7     tile_clock_route
chains by leaf          sign-off        +14.6     0         +5.3                 0      2,755.4     tile_signoff_1
rebuild, run 2          sign-off        +14.6     0         +5.3                 0      2,755.4     signoff_2
release rebuild, run 3  sign-off        +14.6     0         +5.3                 0      2,755.4     signoff_3
threshold swap, 1.2     routed          -12.2     -16.7     5.7                  0      2,781.7     leakage_recovery
threshold swap, 1.2     sign-off        +14.6     0         +5.2                 0      2,755.4     signoff_6
1.2 rebuild, run 7      sign-off        +14.6     0         +5.2                 0      2,755.4     signoff_7
spare cells, 1.3        sign-off        +14.5     0         +5.2                 0      2,793.6     spare_cells
1.3 rebuild, run 8      sign-off        +14.5     0         +5.2                 0      2,793.6     signoff_8
======================  ==============  ========  ========  =========  ========  =====  ==========  ===========================

Area is the cell area with taps, from the stage summary, except in the
sign-off row, where it leaves the taps out. WNS is clipped at 0 in the stage
summaries; the sign-off row gives the worst slack itself. Routed rows time
extracted wires. Hold is at FF from the clock tree on, with both corners
loaded. The overflow of the placed runs is that of a trial global route
outside the flow, and the DRC count is the router's. The first clock tree
run was a first try of the clock stage; its tree had 212 buffers, 160 to
211 ps of insertion and 51 ps of skew, and the forecast of sign-off slack
there was -67 ps. The row with a skew limit of 25 ps and a hold margin of
5 ps was repeated on the stitched placement for this table. The rows from
the clock tree with a 50 ps limit to the first sign-off keep the chains
stitched by location; the last four order them anew by the leaves of the
tree, which is the flow's state. The routed tile uses 63.7% of its core.
The routed row of the threshold swap reads the parasitics ahead of the
constraints, as sign-off does, so its port budgets count from another
reference register and its ports read 25 to 29 ps below sign-off
(Nihal-TCE Specification, Section 18.3).

2. Top
======

The table gives the figures of each top run as the stage summary wrote them.
Area is the placed area with the macros (103,128.5 um2 of tiles and SRAMs).

=====================  ==========  ==========  ========  =========  ========  =====  ==========  ===================
Run                    Stage       WNS (ps)    TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
=====================  ==========  ==========  ========  =========  ========  =====  ==========  ===================
first synthesis        synthesis   3 est.                                            72,850.0
regions as fences      placement   -947.4      -22,108   38.8                        108,393.8   tce_floorplan_place
slew repair only       placement   -391.8      -5,811    3.7                         108,353.4   tce_floorplan_place
timing repair          placement   40.0        0         16.0       0                108,648.5   tce_floorplan_place
chains stitched        placement   0           0         14.2                        108,203.6   tce_scan_spine
layers, aim on repair  placement   0           0         18.0                        108,242.9   tce_scan_spine
layers before design   placement   0           0         14.8                        108,382.5   tce_scan_spine
SRAMs on leaf nets     clock tree  0           0         -67.5                       109,443.0   tce_clock_route
hold on plain timer    clock tree  0           0         4.1                         108,806.9   tce_clock_route
routed tile views      clock tree  0           0         3.6                         108,725.3   tce_clock_route
adjustment 0.2         global      failed                           7,747                        tce_clock_route
crosstalk buffers      global      -130.4      -5,170    4.0        0                110,661.8   tce_scan_spine
missed hold only       global      -39.6       -126.5    3.2        0                108,256.0   tce_clock_route
first route            routed      +0.7        0         3.1        0         6      108,258.3   tce_clock_route
abutted SRAMs          routed      +12.1       0         3.1        0         0      108,364.5   tce_clock_route
final, tile routed     routed      +2.8        0         3.1        0         0      108,289.1   tce_signoff_1
rebuild, run 2         sign-off    +4.6        0         +0.6                 0      108,289.1   signoff_2
SRAMs in the spine     placement   0           0         26.6                        107,643.4   tce_floorplan_2
SRAMs in the spine     global      0           0         3.3        0                108,371.0   tce_floorplan_2
SRAMs in the spine     routed      0           0         3.0        0         0      108,376.5   tce_floorplan_2
clock balance stage    routed      0           0         3.1        0         0      108,393.2   tce_clock_balance
release rebuild        routed      0           0         6.1        0         0      108,401.8   signoff_3
release rebuild        sign-off    +36.1       0         +4.8                 0      108,401.8   signoff_3
counters ECO, 1.1      routed      0           0         6.1        0         0      108,496.3   tce_counters_eco
counters ECO, 1.1      sign-off    +36.1       0         +4.8                 0      108,496.3   signoff_4
views input by input   sign-off    +36.1       0         +4.8                 0      108,496.3   signoff_5
threshold swap, 1.2    routed      0           0         6.1                  0      108,496.3   leakage_recovery
threshold swap, 1.2    sign-off    +13.3       0         +4.8                 0      108,496.3   signoff_6
1.2 rebuild, run 7     sign-off    +13.3       0         +4.8                 0      108,496.3   signoff_7
spare cells, 1.3       sign-off    +13.3       0         +4.8                 0      108,625.0   spare_cells
1.3 rebuild, run 8     sign-off    +13.3       0         +4.8                 0      108,625.0   signoff_8
framing check, 1.4     sign-off    +13.3       0         +4.8                 0      108,625.0   framing_change
reset mends, 1.5       sign-off    +13.3       0         +4.8                 0      108,625.0   reset_mend
=====================  ==========  ==========  ========  =========  ========  =====  ==========  ===================

The synthesis area holds the macros at their Liberty areas. The top's own
cells are 21,471 after synthesis (5,817 registers) and 37,313 after
placement in the first runs, of which about 15,900 are buffers, with 14,220
taps besides. The overflow of the placement runs is that of a trial global
route of the placed database, outside the flow. The runs from ``chains
stitched`` on use the flow's stages. Until ``routed tile views`` the tile was
read by the views of its placed database. Routed figures are those of the
repair on the router's extraction at SS and FF, and the DRC count is the
router's. The final run of the first floorplan holds 36,346 cells of the
top's own (taps and fillers aside) beside 14,200 taps and 1.98 million
fillers. From ``SRAMs in the spine`` on, the die is 581.472 x 290.79 um, and
the routed rows are those of the layout tool's plain timer at SS, clipped at
0, with the routed hold at FF. The clock balance row holds the flow's two
ECO stages, and its fill places 129,950 decap cells and 23,760 fillers.

``views_against_layout.rpt`` is the whole table of the hand-off view check of
the release rebuild (record signoff_3), as ``scripts/handoff/compare_timing.py``
wrote it; run 5 wrote it again unchanged. ``views_against_layout_1.1.rpt`` is
the same table for the 1.1 hand-off folder, written by the same script in run
5 (record signoff_5), and ``views_against_layout_1.2.rpt`` that of the 1.2
folder, written in run 6 (record signoff_6). ``signoff.csv`` holds the
recorded sign-off figures of the release rebuild, of the ECO and of both
levels of release 1.2; run 6 wrote the first two again unchanged, and run 7
(record signoff_7) all four.
``layout_tile.png`` is drawn by ``make pictures`` from the release rebuild's
GDS, ``vt_map_1.1.png`` by ``make vt-pictures`` from the 1.1 top's GDS, and
``layout_tile_1.3.png`` by ``make sp-pictures`` from the GDS of the tile with
spares, which it marks in yellow. ``views_against_layout_1.3.rpt`` is the
view check's table of the 1.3 folder, written in run 8 (record signoff_8),
and run 8 wrote ``signoff.csv`` again with the rows of both 1.3
configurations added.
``views_against_layout_1.4.rpt`` is the view check's table of the 1.4 folder,
written by ``make fr-handoff-check`` in the development run of release 1.4
(record framing_change), whose sign-off run added the row of
``tce_framing`` to ``signoff.csv``. Run 9 (record signoff_9), stopped
unfinished, wrote the rows of 1.0, 1.1 and the 1.2 tile again unchanged. ``doc/layout_top_1.4.png``
is drawn by ``make fr-pictures`` from the 1.4 top's GDS, with the used spares
in yellow and the routed nets' wires, taken from the scratch route's DEF, in
white.
``views_against_layout_1.5.rpt`` is the view check's table of the 1.5 folder,
written by ``make rs-handoff-check`` in the development run of release 1.5
(record reset_mend), whose sign-off run added the row of ``tce_resets`` to
``signoff.csv``, and ``doc/layout_top_1.5.png`` is drawn by ``make
rs-pictures`` from the 1.5 top's GDS in the same way, with the three spares
of the change.
Runs 10 and 11 (records signoff_10 and signoff_11), both ended unfinished,
wrote the rows of releases 1.0 to 1.2 and of the 1.3 tile again unchanged,
and run 10 that of the 1.3 top as well.
