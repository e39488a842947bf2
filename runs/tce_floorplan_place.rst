.. ===========================================================================
.. tce_floorplan_place.rst : first floorplans and placements of the top
.. ===========================================================================

==========================================
Floorplan and placement of the top
==========================================

1. Floorplan
============

The outline comes from the views: 650.8 x 291.3 um with the tile's
56.214 x 83.43 um abstract. The west end is 101.1 um wide and holds the four
weight SRAMs in two facing pairs with 16 um of loader logic between each
pair. The spine runs from x = 101.1 to 630.8 um, the east end is 20 um wide,
and the tiles stand 10 um apart in rows 10 um from the spine, 2.16 um inside
the north and south edges. The weight SRAMs widen the west end from the
planned 80 um, because four SRAMs side by side fill 67 um before any room
for their pins. The outline is 2.23:1.

The floorplan check passes on the placed top (``make top-check``):

.. code-block:: text

   PASS  tile channels            9.98 to 10.03 um between tiles, at most 12
   PASS  spine channels           10.08 um between each tile row and the 100 um spine, at most 12
   PASS  bank pin edges           the two banks of each column face the logic between them
   PASS  pin edges                west 329, east 515, north 240, south 240
   PASS  utilization west_end     1.5% of 22622 um2 of rows (331 um2 of cells), at most 60%
   PASS  utilization spine        10.5% of 35080 um2 of rows (3690 um2 of cells), at most 60%
   PASS  utilization east_end     19.2% of 5660 um2 of rows (1084 um2 of cells), at most 60%
   PASS  sequencer at mid-length  42 named cells centred -14.8 um from the middle of the spine, within 60

On a copy of the DEF with tile 9 turned to N and bank 3 unmirrored it fails
as it should, with exit code 1:

.. code-block:: text

   FAIL  tile orientation         north row ['N'], south row ['FS', 'N'], planned N and FS
   FAIL  bank pin edges           columns [3] have a bank whose pins face away from the logic
   2 failed

2. Placement regions
====================

The first placement kept the sequencer in a region over the two middle tile
columns. Bank logic of those columns then stood outside its own gap, because
the placer keeps every cell that is not a member out of a region, and the
bank read-modify-write paths missed by 947 ps:

.. code-block:: text

   endpoints worst      path
   9        -947.4     g_bank.u_bank.first_write -> g_bank.u_bank.u_sram.u_macro
   27       -533.6     g_bank.u_bank.u_sram.u_macro -> g_bank.u_bank.hold

The same rule put all 1,243 port buffers into the spine, outside the end
regions. The regions now hold their units for global placement only and are
removed before the port buffers and repairs. The sequencer's region covers
only the strips above and below the backs of the middle banks, where no bank
logic stands. The token and weight bus registers stay out of the west
region, so that they settle along the spine.
3. Spine wires
==============

With slew repair alone the runs along the spine missed by up to 392 ps,
through chains of BUFx3 sized for slew. A timing repair now follows the
design repair. Keeping nets longer than 150 um on M6 and M7 was tried too;
it needs a command of the router's own, so it is left to the tools' repair
hook.

The table gives the worst setup slack of each run at SS. The first three
ran on an early RTL with a stand-in tile view; the last on the tile's
placed views.

===================================  ==========  ==========  =========  ==============
Run                                  WNS (ps)    TNS (ps)    Hold (ps)  Forecast (ps)
===================================  ==========  ==========  =========  ==============
regions kept through legalization    -947.4      -22,108.4   38.8
slew repair only                     -391.8      -5,811.2    3.7
M6 and M7 on long nets, no timing    -254.4      -3,714.9    3.7
timing repair, tile views            40.0        0           16.0       -238.7
===================================  ==========  ==========  =========  ==============

A trial global route of the last run, outside the flow, ended with no
overflow at 8.7% of the routing resources and 1.26 m of wire. Timed on the
global routes, the worst setup slack was -159.6 ps and hold 15.9 ps.

4. What still fails
===================

The forecast of sign-off slack reads the long spine runs up to 239 ps
short, where the placement timer finds them met:

.. code-block:: text

   -238.7  u_loader.wbus_data -> g_tile[7].u_tile/wbus_data   484 um, buffers 799 ps, best wire 160 ps
   -220.2  u_reset_sync.reset_q -> u_result.res_tlast         533 um, buffers 768 ps, best wire 179 ps
   -201.5  u_reset_sync.reset_q -> u_result.result_credit     592 um
   -184.8  u_reset_sync.reset_q -> g_bank[15].u_bank.lane     563 um

The buffers on these runs cost four to five times what the best repeaters
would. The same placement, with the nets over 150 um on M6 and M7 and the
timing repair aimed at sign-off's reading (both set by a repair hook, tried
outside the flow), forecast +11.2 ps, and timed on its global routes +36.7
ps with hold at 15.3 ps.

The reset paths are also an RTL matter: the synchronized core reset leaves
the west end and reaches the bank lane counters and the result stream,
about 550 um away, within one cycle, because those units use it without a
register of their own.

5. Early sign-off
=================

The early run on the placed DEF, with a configuration of its own that names
the tile's views, passed the constraint checks in both modes and failed only
the tile's derate:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 51 s
   PASS  exceptions   3 of 3 items passed, 51 s
   FAIL  sdc          19 of 21 items passed, 52 s
         fail derate/func: g_tile[0].u_tile, ... derated 5%, with a typical view only (at least 10% each way)

The tile has slow and fast views but no typical one, and the run took the
slow view in its place, which sign-off reads as a typical view only.

6. Not checked
==============

The tile's views have no arc on ``scan_out``, since its chains are not
stitched, so the top's 240 tile scan outputs are unconstrained and the
floorplan stage stops at its constraint check with those views. The runs
above used a copy of the tile's views with the clock arc of ``exp_valid``
on each ``scan_out`` pin. The top's own chains are not stitched either.
Hold is shown with ideal clocks only. No run has been routed in detail.
