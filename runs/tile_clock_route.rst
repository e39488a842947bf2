.. ===========================================================================
.. tile_clock_route.rst : tile clock tree, scan hold and routing
.. ===========================================================================

=====================================
Tile clock tree, scan hold and routes
=====================================

1. Clock tree
=============

The tree is built on the stitched placement with both SS and FF loaded,
estimated on M5 and made of LVT buffers (BUFx4, BUFx8, BUFx12f), with a
skew limit (``clock_max_skew``). Setup is then repaired at SS and hold at
FF in the same session. The first tree used a limit of 25 ps. The tree
builder keeps about 40 ps of the limit for legalizing and routing, and it
reported that the limit was used up:

.. code-block:: text

   [INFO CTS-0911] ... 40 ps are kept back ... which takes up the limit of 25 ps. A limit of about 48 ps leaves room.
   [INFO CTS-0901]  Latency 225.2 - 233.8 ps, skew 8.6 ps, largest slew at a register 37.2 ps

A limit of 50 ps gave a shorter tree and fewer hold violations on the scan
paths, with the same spread of arrivals by the timer. The table compares the
two trees on the chains stitched by location, before any repair (hold at
FF, estimated wires, derates included in the latencies).

==========  ================  ==================  ====================  =======================
Skew limit  Tree's own (ps)   SS latency (ps)     FF latency (ps)       Hold ends failing at FF
==========  ================  ==================  ====================  =======================
25 ps       225 to 234        197 to 245          116 to 145            945, -2,289 ps in total
50 ps       187 to 198        162 to 208          96 to 124             596, -1,387 ps in total
==========  ================  ==================  ====================  =======================

The flow keeps 50 ps. The figures of the routed tree are in section 5.

2. Hold on the scan paths
=========================

Nearly every hold miss after the tree is a scan input. With the chains
stitched by location, 77% of the neighbouring flops sat on different leaves
of the tree, mostly behind different clock gates, because the placer
interleaves the bits of the 24 weight slots. Across branches the derates
leave little of the common path to credit, and a direct QN to SI connection
at FF has about 30 ps of clock to output against up to 29 ps of spread,
10 ps of uncertainty and 6 to 7 ps of hold time:

.. code-block:: text

   product[3][12]$_DFF_P_/CLK    120.4    (u_product_gate branch)
   g_set[1].g_slot[6].word[117]$_DFF_P_/CLK    140.7    (g_set[1].g_slot[6] branch)
   data arrival 150.9, required 152.2, slack -1.3 (VIOLATED)

On those chains the hold margin of the first repair decided the cost, as
the table shows (50 ps tree). At 2 and 5 ps repair stopped at its buffer
limit with ends still short.

=============  ============  ==============
Hold margin    Hold buffers  Cell area (um2)
=============  ============  ==============
5 ps           2,840         2,896.3
2 ps           2,830         2,895.4
0 ps           1,531         2,800.9
=============  ============  ==============

The flow repairs hold to 0 ps after the tree, to 3 ps on the global routes,
and to 3 ps again on extracted routes. The routed clock wires move the
arrivals by a few ps from the global routes' estimate, so a margin there is
not kept. The table compares the ways to reach the same hold on extracted
routes, from the same tree and the chains stitched by location.

==============================  ============  =========================  ==========
Hold repair after the tree      Hold buffers  Hold, extracted, FF (ps)   Area (um2)
==============================  ============  =========================  ==========
3 ps on global routes           2,243         1.7                        2,861.5
6 ps on global routes           3,062         4.2                        2,921.8
3 ps on global and on routed    2,494         4.2                        2,879.8
==============================  ============  =========================  ==========

The clock stage now orders each chain anew by the leaves of the tree (see
the record of the scan chains), which puts 68% of the neighbours on one
leaf. With the same tree and repairs, the hold buffers fell from 2,494 to
1,076 (501 after the tree, 338 on the global routes, 237 on extracted
routes), the cell area by 98 um2, and hold on extracted routes rose from
4.2 to 5.7 ps.

3. Routes
=========

Signals and clocks route on M2 to M5 (M1 only inside cells), with 25% of
each layer held back. The chains ordered by leaf add 10.9 mm of wire. The
global routes ended with no overflow and used 32.1% of the tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 423 tracks on 241 gcell edges, 15 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total           484815        155790           32.13%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (9.1, 14.8) (11.4, 17.1) um: 87% of what detailed routing can fill

The detailed routes ended with no violation, and no antenna violation was
found (ASAP7 has no antenna rules). Plain fillers fill the rows after the
routes.

4. Extraction in the final stage
================================

The first final stages extracted the routes and reported hold of 0.1 to
0.2 ps at FF, while the routed repair had read 4.2 ps. The extraction had
not reached the timer: the layout tool times on extracted wires only once
the SPEF is read back, and until then it had timed the routes with no wire
load. The final stage and the timing views now write the SPEF and read it
again. Views written before that fix had arcs without wires, and were
written again, and the comparison of hold margins above was run again on
extracted wires.

5. Figures
==========

The table gives the stages of the final run (plain timer, SS setup and FF
hold together, WNS clipped at 0) and sign-off's reading of the routed tile.

==================  ========  ========  =========  ========  ==========  ===========
Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Area (um2)  Utilization
==================  ========  ========  =========  ========  ==========  ===========
placement           0.0       0.0       1.0                  2,638.3     60.4%
clock tree          -1.5      -1.5      0.0                  2,738.8     62.7%
global routes       -1.9      -1.9      3.0        0         2,764.5     63.3%
final, extracted    0.0       0.0       5.7                  2,781.7     63.7%
sign-off            +14.6               +5.3                 2,755.4     63.7%
==================  ========  ========  =========  ========  ==========  ===========

Sign-off's cell area leaves out taps, which the stage area counts. The
worst setup path at sign-off ends at the export bus (``g_entry[1].upper``
to ``exp_data[116]``), and the worst between registers has 32.7 ps (the
weight select and multiply, ``in_select`` to ``product``). The layout tool's
forecast of sign-off read -43 ps on the global routes and -8 ps on
extracted routes of the run on chains by location, where sign-off found
+25 ps, so the repairs use the plain timer.

Sign-off read the routed tree as follows.

======  ===================  =========  ===============
Corner  Mean latency (ps)    Skew (ps)  Clock slew (ps)
======  ===================  =========  ===============
SS      178                  13.5
TT      132                             33.0 (limit 60)
FF      107
======  ===================  =========  ===============

6. Open
=======

The scan paths still take about 1,100 hold buffers, and hold at FF passes
sign-off by 5.3 ps only. The mean insertion at SS is below the planned
200 ps, so the top's tree must add the difference.
