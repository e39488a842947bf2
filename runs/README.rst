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
======================  ==============  ========  ========  =========  ========  =====  ==========  ===========================

Area is the cell area with taps, from the stage summary. The overflow is that
of a trial global route of the placed database, outside the flow. No tile run
has been routed, so no DRC count exists yet. The clock tree run is a first try of the
clock stage; its tree has 212 buffers, 160 to 211 ps of insertion and 51 ps
of skew, and the forecast of sign-off slack there is -67 ps.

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
=====================  ==========  ==========  ========  =========  ========  =====  ==========  ===================

The synthesis area holds the macros at their Liberty areas. The top's own
cells are 21,471 after synthesis (5,817 registers) and 37,313 after
placement, of which about 15,900 are buffers, with 14,220 taps besides. The
overflow is that of a trial global route of the placed database, outside the
flow. No top run has been routed, so no DRC count exists yet.
