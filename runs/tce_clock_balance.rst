.. ===========================================================================
.. tce_clock_balance.rst : clock skew of the flat macro, closed on the routes
.. ===========================================================================

========================================
Clock balance on the routed top
========================================

1. Cause
========

The flat clock check takes the latest late arrival (5% derate on) less the
earliest early arrival (5% derate off) over every flop of both levels and the
SRAMs, at SS. On the new floorplan it read 120.0 ps against the limit of 100
ps. One group of sinks on one driver already spans most of the window: a
tile's flops reach from 151 to 195 ps behind its clock pin at SS, and the top's
path to the pin adds about 40 ps between its early and late arrival, so each
tile alone spans about 85 ps. The rest is how far apart the groups are.

Early and late arrivals of one flop differ by more than the derates. In a
path report of a tile flop at SS the leaf buffer drives 18.3 fF late and 13.0
fF early, because the timer takes the larger of each clock pin's capacitance
range for late arrivals and the smaller for early ones. Double-spaced clock
wires do not change that (trial 7 below).

2. Trials
=========

The trials ran on the routed top of the new floorplan, each judged by the flat
clock check on the routed layout (``make check-clock-tree``). Three differ in
kind from the nine clock-stage trials of the first floorplan (record
tce_clock_route, Section 5): a balance on the routed database, non-default
rules on the clock nets, and a tighter tree inside the tile. The shorter
trunk of the new outline came with the floorplan.

== ======================================================  ==========  ==========  =========================
#  Change                                                  Skew SS     Skew FF     Outcome
== ======================================================  ==========  ==========  =========================
0  as routed, new floorplan                                120.0       76.5        starting point
1  the layout tool's tree repair on the routed tree,       120.0                   its own skew 73.4 to
   judged by skew                                                                  58.2 ps, round undone
                                                                                   for slew and hold
2  delay cells ahead of early leaves, first cut            not built               late rose to 544 ps, new
                                                                                   cells left unlegalized
3  threshold flavor of each leaf driver, and delay cells   102.6       68.9        oscillated between
   where the flavor falls short                                                    flavors
4  size and flavor within one step, aimed at a fixed       108.4       76.2        pushed groups past the
   window                                                                          latest arrival
5  size and flavor within one step, never widening the     101.9       72.4        tile counted 5 ps late
   window, delay cells first                                                       (its driving cell)
6  as 5, tile counted from its clock port's loads, size    93.0        68.8        met
   within two steps
7  tile: every clock net on the double-spaced rule         tile 47.6               no gain, tile insertion
                                                                                   up about 40 ps
8  tile: tree skew limit 15 ps (50 ps)                     tile 48.2               no gain, insertion up
                                                                                   35 ps
9  tile: the same balance among the tile's leaves          tile 44.8               1.7 ps gained, 6 ps of
                                                                                   setup lost, left out
== ======================================================  ==========  ==========  =========================

The tile rows give the spread of the tile's own flops, earliest early to
latest late arrival from its clock port at SS, against 46.5 ps as built.

3. The balance stage
====================

Trial 6 is the flow's stage 5_3_balance (``flow/tce/eco.tcl`` with
``flow/tce/clock_balance.tcl``). It reads the arrivals at SS alone on the
extracted routes, groups the sinks by the cell that drives their clock pin,
and counts each tile by the earliest early and latest late arrival of its
flops from the pins that its clock port drives (``clock_spread.tcl`` on the
routed tile, 151.11 and 195.31 ps). It first puts a delay cell ahead of each
group that has room for one, then, round by round, gives each driver the size
(two steps either way) and threshold flavor that keeps its group farthest
from both ends of the window. A choice that would push a group past either
end scores lower, so no round widens the window. Then it legalizes the
resized cells alone, routes the changed nets and extracts again, and makes a
second pass.

.. code-block:: text

   balance start: 269 groups, early 407.4 ps, late 527.4 ps, skew 120.0 ps
   balance: 15 delay cells, early 415.4 ps, late 527.4 ps, skew 112.0 ps
   balance round 1: 264 drivers changed, early 425.8 ps, late 519.3 ps, skew 93.5 ps
   balance pass 1: 433 drivers changed, 214 resized, skew 93.7 ps routed (120.0 ps before)
   balance pass 2: 48 drivers changed, 40 resized, skew 93.7 ps routed (120.0 ps before)

The stage's own figure and the flat check agree: 93.7 ps against 93.0 ps after
the repairs of the next stage. Trial 5 read 96.8 ps in the stage and 101.9 ps
flat, because the tile's figures still held the delay of the driving cell that
the tile's constraints put on its clock port.

With the groups together, the flat macro's mean arrival and the top's own
come together too, and the port hold misses of the flat timing are gone:

.. code-block:: text

   clock_insertion_ss         520.3 ps at g_bank[12].u_bank.u_sram.u_macro/clk of 76976 sinks (limit 595 ps)
   clock_skew_ss              93.0 ps, earliest 427.3 ps at g_tile[7].u_tile/lane_position[1][2]$_DFFE_PP_/CLK (limit 100 ps)
   clock_insertion_ff         328.6 ps at u_loader.g_sram[3].u_sram.u_macro/clk of 76976 sinks (limit 595 ps)
   clock_skew_ff              68.8 ps, earliest 259.8 ps at g_tile[4].u_tile/g_set[1].g_slot[5].word[81]$_DFF_P_/CLK (limit 100 ps)
   flat_setup_func_ss         WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ss          WNS 13.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 3.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ff         WNS 3.1 ps, TNS 0.0 ps, 0 failing endpoints

The following stage, 5_4_eco, repaired hold on the extracted routes at both
corners (77 buffers), and the routed setup slack of the layout tool stayed
at +36 ps.

4. Flat hold reference
======================

Port budgets count from the mean clock arrival at the macro's registers,
which the integration notes give to the chip. The flat run takes that mean
over every flop of both levels, as the chip sees the macro. The top's own
sign-off takes it over the top's registers, where a tile counts by its clock
pin. The flat reference is the one integration sees, so the layout was fixed
and not the check: the balance brings the tiles' flops and the top's flops to
the same mean, and the two references then lie within a few ps.

5. Not checked
==============

The figures above are the own checks on the layouts of these trials. The
final figures are those of the final run's record.
