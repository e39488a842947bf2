.. ===========================================================================
.. tce_scan_spine.rst : top scan chains and long spine nets
.. ===========================================================================

=======================================
Scan chains and spine nets of the top
=======================================

1. Scan chains
==============

The placement stage stitches the top's own 5,834 flops after global
placement. The 30 flops of the fabric clock (the register file) form chain
19, which the constraints time on ``hclk``. The core clock's 5,804 flops are
cut by x into 19 strips of equal count, and each chain runs north through
the west half of its strip and back south through the east half, so that
both ends face the chain ports at the south-west corner. A synchronizer's two
stages stay next to each other in their chain, first stage first, and never
end a chain. The tie-off of each top scan output in the RTL is removed.

The chain lengths are given below.

===========  ======  =========  ======================================
Chains       Clock   Flops      Note
===========  ======  =========  ======================================
0 to 18      clk     305, 306   alternating, 5,804 in all
19           hclk    30         register file and its synchronizers
===========  ======  =========  ======================================

The plan asks for at most 300 flops a chain. With the fabric clock's flops
kept apart and 20 top chains fixed by the ports, the core clock's 5,804 flops
need at least 306 a chain, so the stage holds the chains to the
specification's 320. The floorplan check traces every chain in the DEF from
``scan_in`` to ``scan_out``, through repeaters, and holds it to 320 flops, one
clock and no synchronizer at its end:

.. code-block:: text

   PASS  top scan chains          20 chains, 5834 flops, 30 to 306 a chain, at most 320, chain 19 on the fabric clock

On a copy of the placed DEF with the output port of chain 5 cut and weight
SRAM 1 moved onto SRAM 0, it fails with exit code 1:

.. code-block:: text

   FAIL  macros legal             u_loader.g_sram[0].u_sram.u_macro overlaps u_loader.g_sram[1].u_sram.u_macro
   FAIL  top scan chains          chain 5: forks or stops after 306 flops

``scan_en`` is buffered by the design repair, which is told to take in the
ports under case analysis. The first routed layout left 16 scan enable pins
of ``u_loader.wbus_data`` at 323.7 ps against the 320 ps limit at SS. The
repair on global routes now keeps a 5% slew margin and takes in ``scan_en``
again, and the worst scan enable slew is 199.5 ps.

2. Spine nets
=============

The layers hook puts every signal net whose pins span more than 150 um on M6
and M7, and the repair hook aims the timing repair at sign-off's reading of
the wires. Called just before the timing repair, the layers hook found only
5 such nets, because the design repair had already cut the spine runs into
short pieces. Called before the design repair, it finds 60 to 80 nets, whose
repeaters are then spaced for M6 and M7. Aiming the design repair as well
added about 3,000 cells and made the forecast worse.

The table gives the placement stage's figures at SS, with the placed views of
the tile.

=================================================  =========  =========  ==============  =======
Run                                                WNS (ps)   Hold (ps)  Forecast (ps)   Cells
=================================================  =========  =========  ==============  =======
chains, no hooks                                   0          14.2       -204.7          51,421
layers and aim before the timing repair            0          18.0       -66.3           51,444
layers and aim before the design repair            0          18.0       -240.3          54,799
layers before the design repair, aim before the    0          14.8       +18.5           52,208
timing repair
=================================================  =========  =========  ==============  =======

With the tile's routed views the same stage forecasts -110.4 ps, because the
tile's inputs ask for more time once its clock tree is in the view. The
forecast of the layout tool's aim is pessimistic on this design: sign-off timed the
first routed layout at +12.0 ps setup where the forecast read -105.2 ps
(section 3 of the clock and routing record).

3. Crosstalk buffers
====================

Without the aim, the layout tool's design repair still buffers nets that run over the
hardened blocks against crosstalk. On the first global routes it inserted
19,574 buffers in 17,283 nets, the incremental route then overflowed and
stopped with GRT-0232. No limit of the sign-off asks for these buffers, and
the sign-off timer has no crosstalk, so the layers hook turns them off for
the whole flow. The placed design then holds 46,738 cells in place of 51,444.

4. Shift simulation of the macro
================================

``make top-scan-sim`` simulates the scan shift of the whole macro, as the
tile's target does for the tile (section 3 of the record of the tile scan
chains). The top's hand-off netlist runs with the 16 tiles' hand-off
netlists, the kit's RVT cell models without their specify blocks and the
plain SRAM model of the own checks. The top's own chains are read from
``3_place.chains`` and the tiles' from the tile's ``4_clock.chains``. The
tile instance ``g_tile[t].u_tile`` takes chain ``i`` of the tile at scan port
20 + 15t + i. With ``scan_en`` at 1, ``clk`` and ``hclk`` run at 100 MHz, and
in each cycle ``clk`` rises a quarter period before ``hclk``. Every
``scan_out`` is compared after each of the two rising edges, so a chain that
moves on the other clock, or on both, is found. The streams and the checks of
each flop in the last 32 cycles of loading are those of the tile.

The simulated chains are given below.

==============  ======  ========  ======  ===========
Chains          Ports   Clock     Count   Flops
==============  ======  ========  ======  ===========
top, 0 to 18    0-18    clk       19      5,804
top, 19         19      hclk      1       30
tiles           20-259  clk       240     71,152
all                               260     76,986
==============  ======  ========  ======  ===========

The routed netlist passed, and three netlists made bad on purpose from it
failed and stopped make. Each run took 930 cycles and 2,793,699 comparisons
(330,147 at the scan outputs and 2,463,552 at the flops), and about 3.5 s and
1.4 GB with 3 threads.

======================================  ==========  ==========================================
Netlist                                 Mismatches  First mismatch
======================================  ==========  ==========================================
routed hand-off netlist                 0           none
place 100 of chain 5 and place 10 of    5,214       ``scan_out[19]`` after ``hclk`` in
chain 19 exchanged (clocks mixed)                   cycle 30
place 50 of chain 2 and place 60 of     36          chain 2, flop 50, in cycle 589
chain 9 exchanged (lengths kept)
scan inputs of tiles 3 and 4            132,038     chain 65, flop 2 (in ``g_tile[3]``), in
exchanged                                           cycle 588
======================================  ==========  ==========================================

The exchange of the second row keeps every length and clock, so only the
checks of the flops find it. In the third, the tiles' chains all start with
the same flush pattern, so their outputs differ only once the pseudo-random
pattern has passed, and the checks of the flops find the fault first.

As for the tile, the simulation has no delays and shows the chains'
connection, order and clock, not their timing. Capture through the
functional logic is not simulated.
