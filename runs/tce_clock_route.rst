.. ===========================================================================
.. tce_clock_route.rst : top clock trees, hold repair, routing
.. ===========================================================================

=========================================
Clock trees and routing of the top
=========================================

1. Clock trees
==============

The tree of ``clk`` is built from its west edge pin to every flop and tile
clock pin, estimated on M6, of BUFx24 at the root and BUFx4 to BUFx16f
below, with a skew limit of 60 ps. The tree builder takes each tile's own
tree from the ``max_clock_tree_path`` of its view and clocks the tile pins
about 180 ps earlier than the flops. The SRAM clock pins are taken off before
the tree. Each SRAM then gets a BUFx12f of its own at its clock pin, driven
from the input net of the nearest leaf buffer, so that it is clocked with
the registers around it. The 123 nets that feed only tree buffers (the
trunk) go to M6 and M7, and the tree is evened out once more with the SRAMs
on it. ``hclk`` gets a tree of 7 buffers for its 30 flops.

The table gives the rising edge at the sinks of the routed layout, from the
views' extracted parasitics, without derates.

=====================  ======  =================  =================
Sinks                  Count   SS (ps)            FF (ps)
=====================  ======  =================  =================
clk flops              5,804   463.0 to 506.3     280.7 to 319.4
clk SRAM clock pins    20      477.8 to 506.0     293.1 to 318.1
clk tile clock pins    16      298.7 to 314.3     181.9 to 200.7
hclk flops             30      107.7 to 109.4     69.1 to 70.3
=====================  ======  =================  =================

With each tile's own tree added by the timer, the insertion delay of
``clk`` spans 447.2 to 506.3 ps at SS (skew 59.1 ps) and 273.8 to 319.4 ps at
FF (skew 45.6 ps), against the specification's 595 ps and 100 ps. The
earliest sinks are the tiles' own flops, about 30 ps under the planned
window of 480 to 520 ps. ``make top-clock-check`` writes these figures to
``reports/clock_CORNER.rpt`` and fails above either limit.

The SRAMs were first hung straight on the nearest leaf net. Their clock pins
then sat at the end of long leaf wires, up to 109 ps after the flops of the
same leaf at FF, and the weight SRAMs' write data missed hold by up to
128 ps. A buffer of their own brought them within 20 ps of the flops.

2. Hold
=======

The first tree repaired setup and hold in one call under the sign-off aim.
The aim adds crosstalk to the early edges as well, and found 4,546 ends that
miss hold at FF where the plain timer finds about 860. The repair stopped at
its buffer limit of 10,544 with hold still 67.5 ps short. Hold is now repaired
on the plain timer, after the setup repair. A second fault sat in the hold
repair itself: with a margin of 0 or more it also pads every end that meets
hold narrowly. On the global routes it inserted 6,986 buffers for 139 failing
ends, the worst at -20 ps. With ``-hold_missed_only`` (the hold hook) the same
repair took 294.

The table gives the hold buffers of each repair of the final run.

=========================  ===========  ============
Repair                     Margin (ps)  Hold buffers
=========================  ===========  ============
after the tree             0            2,149
on global routes           3            334
on extracted routes        3            642
=========================  ===========  ============

Most of them pad the write data of the SRAMs, the port inputs of the weight
stream behind the loader's gated branch, and scan hops between flops of
different leaves. The delay cells (HB1 to HB4), which the common cell list
bars with the other fractional sizes, are freed for these repairs at the top.

3. Global routes
================

The first global route with a layer adjustment of 0.2 ended with 1,272 gcell
overflows, and after the repair's crosstalk buffers with 7,747 and GRT-0232.
The crowding sits at the east end of the spine, where the result stream's
nets pass between bank 15's SRAM, which reaches the east end, and tile 7:

.. code-block:: text

   [WARNING GRT-1285] 2269 nets must cross the edge of the area from (613.3, 186.4)
   to (628.7, 205.8) um, but at these settings the router counts 2235 tracks across it

A trial with a 30 um east end brought the overflow to 461 at 0.2 and 75 at
0.1, with the same spot still the tightest. The east end stays at the
planned 20 um, and the adjustment is 0, which routes without overflow:

.. code-block:: text

   Total         23014647       2056122            8.93%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (99.2, 184.7) (101.5, 187.0) um: 121% of what detailed routing can fill

Detailed routing closed these spots. The first detailed route left 6
markers: 4 in a 0.016 um sliver between the backs of weight SRAM 3 and bank
0, which the snapping of the tile columns to the sites left, and 2 at the
``clk`` pin, which stood off the M6 tracks. The weight SRAMs are now placed
from bank 0 westward, back to back with it, and the clock pins are snapped to
their layer's tracks. The route then ends with no marker.

4. Routed timing
================

The table gives the figures of each stage of the final run at SS and FF,
with both corners loaded, on the tile's routed views.

================================  =========  =========  =========  =========  =======
Stage                             WNS (ps)   TNS (ps)   Hold (ps)  Forecast   Cells
================================  =========  =========  =========  =========  =======
placement                         0          0          15.5       -110.4     46,738
clock tree and repair             0          0          0.3        -146.6     49,588
global routes, before repair      0          0          -11.7      -213.2     49,588
global routes, repaired           -30.7      -195.4     3.2        -139.4     50,536
extracted routes, repaired        +2.8       0          3.1        -117.1     50,582
================================  =========  =========  =========  =========  =======

The sign-off timer read the first routed layout, on the views of the tile
from its earlier route, at +12.0 ps setup (SS) and +0.6 ps hold (FF), with
the paths through the SRAMs as estimates on their typical view. The setup
paths that remain closest are the banks' read-modify-write (SRAM read data,
adder, SRAM write data) and the bank hold registers.

Signals use 1.156 m of wire, M6 the most (327 mm), and nothing runs on M8 or
M9. ``check_antennas`` finds no violation (the kit has no antenna rules).
The rows are filled with plain fillers, 1.98 million of them, because the
spine's rows are about 10% full.

5. Skew over the flat macro
===========================

The flat check of the clock reads the routed top with the tiles' netlists,
takes the late arrival with a 5% derate and the early arrival with a 5%
derate off, and misses the skew limit at SS:

.. code-block:: text

   clock_insertion_ss  531.6 ps at g_bank[6].u_bank.lane[0]$_DFFE_PP_/CLK of 76976 sinks (limit 595 ps)
   clock_skew_ss       106.8 ps, earliest 424.8 ps at g_bank[9].u_bank.bank_reset$_DFF_P_/CLK (limit 100 ps), missed

Most of the window is spent before the top's tree is counted. Each tile's
own flops span 83 ps between the earliest early and the latest late
arrival, from the view's tree paths (154 to 161 ps short, 180 to 188 ps
long) and the derates. Every sink also has its early arrival 16 to 23 ps
ahead of its late one without derates, from coupling on the clock wires,
so a top flop alone takes about 65 ps. That leaves about 17 ps for the
spread of the top's own sinks and tile pins, which is now 43 ps (flops
463 to 506 ps, tile pins 299 to 314 ps, late arrivals without derates).

The extremes sit on a few branches. The earliest are the bank control
flops (``bank_reset``, ``lane``, ``first_write``) on small leaves of their
own, such as ``clkbuf_leaf_44_clk``, a BUFx16f for six flops of banks 1, 2
and 9 whose input arrives at 430 ps where other leaves see 440 to 465 ps,
and the flops of tiles 3 to 8, whose pins are reached at 289 to 292 ps
(early arrival). The latest are the lane flops of banks 4 and 6 and the
SRAMs of banks 6, 12 and 13, all below ``clkbuf_10_5_0_clk``, a BUFx4 with
seven loads, at 505 to 506 ps, and the flops of tile 12.

The table gives the trials on a copy of the placed top, each taken through
routing and the flat check. Stage timing stayed clean in all of them (hold
+3.1 to +3.2 ps after routing, no setup failure after routing).

=============================================  =========  =========  =========  ========
Clock stage                                    Skew SS    Ins. SS    Skew FF    WNS grt
=============================================  =========  =========  =========  ========
as built (same result as the flow's run)       106.8      531.6      75.2       -30.7
tree repair judged by skew, 4 rounds           110.2      533.8      73.5       -70.4
skew limit 35 ps and the repair above          114.6      528.7      71.0       0
no BUFx4 in the tree                           112.0      588.9      73.6       0
slew aim 25 ps                                 121.1      593.3      73.4       -38.8
branches sized to the median, placement        109.2      535.0      69.5       0
branches sized to the median, global routes    111.7      536.1      78.2       0
early leaves smaller, loaded BUFx4 larger      106.1      532.3      77.0       -12.1
early leaves delayed to the 95th percentile    115.0      541.0      74.4       -46.2
=============================================  =========  =========  =========  ========

None of them meets 100 ps, and the flow's clock stage is left as it was.
Balancing at the clock stage does not carry over to the routed layout:
against the routed arrivals, the placement estimate reads 80 ps late and
the global routes 53 ps late, with 4 to 5 ps of scatter a sink, and both
place the tile pins up to 18 ps earlier, relative to the flops, than the
routes do. The tree's own repair and a tighter limit did not lower the
skew it reports (75 ps against the limit of 60 ps). The skew has to be
balanced on the routed clock nets, or the tile pins and the few early
and late branches above given delays of their own after routing.

6. Not checked
==============

The flow's own stage figures time the tiles by their views, not flat.
The clock figures rest on the views' parasitics, not on the sign-off
extraction.
