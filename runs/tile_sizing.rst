.. ===========================================================================
.. tile_sizing.rst : tile cell count and the channels per group
.. ===========================================================================

=========================================
Tile size against the channels per group
=========================================

1. Result
=========

The tile was synthesized at SS with the register policy that keeps every
register, LVT first, SLVT and RVT allowed. The count stayed far below the
planned 20,000 cells at every legal group size, because the ASAP7 mapping
uses full adders and wide AND-OR cells, and the flops are over a third of
the cells. The table below gives the counts of the sizing runs; the first
three used the tile RTL as it stood before the package moved to 12 channels
and differ from the last only in the package.

====================  =======  =========  ==========  ==========================
Channels per group    Cells    Registers  Area (um2)  Run
====================  =======  =========  ==========  ==========================
8                     11,038   3,364      1,837.9     package copy, effort high
10                    11,377   3,876      2,005.0     package copy, effort high
12                    12,211   4,388      2,200.3     package copy, effort high
12                    12,343   4,388      2,221.4     committed package
====================  =======  =========  ==========  ==========================

The flop count follows 256 x G + 1,316, as planned. At 12 channels, the
largest legal value and the one nearest 20,000 cells, the package sets 15
scan chains, which gives 293 flops in the longest chain against the limit of
300. The flow takes both numbers from the package, so no flow setting changes
with the choice.

2. Figures of the committed package
===================================

Synthesis at G = 12 gave these figures (``synth_results.rpt``,
``synth_cells.rpt``):

.. code-block:: text

   cells 12343
   registers 4388
   area 2221.380
   FLOW-040 ... the clock of 1000 ps is missed by 61 ps, by an estimate of the layout

The flops map to DFFHQNx1 (4,382), DFFHQNx2 (2) and DFFHQNx3 (4), each with a
scan twin, and the 28 instantiated clock gates stay. SLVT cells are 11.6% of
the netlist (1,431 of 12,343). With each flop counted as its scan twin the
cells take 2,541.3 um2, which sets the outline in the floorplan run.

3. Not checked
==============

The sizing runs at 8 and 10 channels were synthesis only. Placement and
timing were run at 12 channels alone.
