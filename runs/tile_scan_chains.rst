.. ===========================================================================
.. tile_scan_chains.rst : tile scan chains and their shift simulation
.. ===========================================================================

=====================================
Tile scan chains and shift simulation
=====================================

1. Stitching
============

The placement stage stitches the chains after its first global placement,
by location, on the one clock. Every register with a scan input is cut by
x into 15 strips of equal count, one a chain, and each chain runs from its
``scan_in`` pin down the half of its strip on that side and back up the other
half to its ``scan_out`` pin. The tie cell and buffers that held the scan
outputs low in the RTL are removed. The north pins are placed in pairs
(``scan_in[i]`` beside ``scan_out[i]``, chain 0 at the west end), so that
both ends of a chain face its strip. The stage writes the chains to
``3_place.chains``, which the floorplan check and the scan simulation read.

The chains of the run are listed below. The wire is the Manhattan length
from pin to pin through the flop centres, as the stitching step printed it.

=========  =====  ==========
Chains     Flops  Wire (um)
=========  =====  ==========
0 to 6     297    268 to 351
7 to 14    296    317 to 432
=========  =====  ==========

The 4,447 flops include the 73 that the timing-driven global placement had
already sized to SDFHx4. A first version picked the flops by the scan cell
names of the floorplan's swap and left those 73 out (4,374 flops in the
chains). It now takes every register that has the scan input pin, and the
floorplan check compares the chain file with the placed DEF:

.. code-block:: text

   PASS  chains stitched              4447 flops in 15 chains; 0 scan flops on none [], ...
   PASS  stitched chain length        15 chains, longest 297 flops, at most 300

With one line of the chain file taken out, the same check failed with
``FAIL chains stitched ... 1 scan flops on none ['g_set[1].g_slot[2].word[44]$_DFF_P_']``.

2. Order by the leaves of the tree
==================================

The placer interleaves the bits of the 24 weight slots, each behind its own
clock gate, so only 1,005 of the 4,432 neighbouring pairs in the chains
stitched by location shared a leaf of the clock tree. The others crossed
from one branch to another and needed about 2,500 hold buffers in all (see
the record of the clock tree and routes). The clock stage therefore orders
each chain anew once the tree is built, before any repair. The chain keeps
its flops, ports and way down and up its strip, and takes the flops of each
leaf net together, leaf after leaf, each leaf in the opposite direction of
the one before. The clock stage writes the result to ``4_clock.chains``,
which the scan simulation reads.

The table compares the two orders of the same flops.

==================  ==================  ============  ==========================
Order               Pairs on one leaf   Wire (mm)     Wire of a chain (um)
==================  ==================  ============  ==========================
by location         1,005 of 4,432      5.0           268 to 432
by leaf             3,024 of 4,432      15.9          605 to 1,534
==================  ==================  ============  ==========================

A first version took each leaf's flops in the same direction and made
18.5 mm of chain wire, which left one track of overflow on the global
routes.

3. Shift simulation
===================

``make tile-scan-sim`` writes a testbench for the hand-off netlist and runs
it in the simulator with the kit's cell models, without their specify
blocks. The kit models the RVT cells alone, so a copy of the netlist maps
every cell to its RVT twin, which has the same function. With ``scan_en``
at 1, every chain shifts a flush pattern (0011 repeated) until it is full,
a pseudo-random pattern one chain long, and the flush pattern again. After
each clock every full chain's ``scan_out`` is compared with the bit shifted
in as many cycles before, inverted once for each flop, since every scan flop
drives QN. In the last 32 cycles of loading, every flop's output is also
compared with the bit that its place in the chain file gives it.

The table gives the result on the routed netlist and on two netlists made
bad on purpose in a scratch folder.

====================================  ===========  ==========  ==============================
Netlist                               Comparisons  Mismatches  First mismatch
====================================  ===========  ==========  ==============================
routed hand-off netlist               151,417      0           none, passed in 1.4 s
SI pins of places 100 and 200 of      151,417      5,018       ``scan_out[3]`` in cycle 503
chain 3 swapped (a loop)
place 50 of chain 2 and place 60 of   151,417      42          chain 2, flop 50, in cycle 570
chain 9 exchanged (lengths kept)
====================================  ===========  ==========  ==============================

Both bad netlists ended the simulation with ``scan shift FAILED`` and
stopped make.

The exchange keeps every chain's length, so the outputs alone cannot see it.
A first version compared the flops once, at the end of loading, and passed
that netlist, because both exchanged flops happened to hold the bit that
their places expected (a chance of one in four). The flops are now compared
in 32 cycles.

4. Not checked
==============

The simulation runs without delays, so it shows the chains' connection and
order, not their timing. Shift timing is judged by sign-off in the shift
mode. Capture through the functional logic is not simulated, and no ATPG
has been run.
