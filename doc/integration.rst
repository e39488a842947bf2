.. ==========================================================================
.. integration.rst : chip integration notes for the Nihal-TCE macro
.. ==========================================================================

===========================
Nihal-TCE Integration Notes
===========================

Nihal-TCE is delivered as one ASAP7 hard macro, ``tce``, which contains 16
placements of the hardened tile ``tce_tile`` and 20 SRAMs. The accelerator
carries 24 of these macros on one core clock. These notes give what the chip
needs to place, connect and time the macro. Ports, registers and stream rules
are specified in the Nihal-TCE Interface Specification, and the design itself in
the Nihal-TCE Specification.

1. Macro
========

The macro's physical data are summarized below.

+--------------------------+--------------------------------------------------------------------------+
| Item                     | Value                                                                    |
+==========================+==========================================================================+
| Outline                  | 581.472 x 290.79 um (169,086 um²), 2.00:1, long axis west to east        |
+--------------------------+--------------------------------------------------------------------------+
| Cells                    | 269,009 placed standard cells (16 tiles of 14,483 and 37,281 of the      |
|                          | top), 27,005 taps, 129,931 decaps, and 20 SRAMs ``fakeram_256x128`` in   |
|                          | the spine between the tile rows                                          |
+--------------------------+--------------------------------------------------------------------------+
| Signal layers            | M1 to M7 (tiles M1 to M5)                                                |
+--------------------------+--------------------------------------------------------------------------+
| Power layers             | M8 and M9 carry the macro's power straps only                            |
+--------------------------+--------------------------------------------------------------------------+
| Blockages                | The LEF blocks M1 to M8 over the whole outline, and M9 holds the supply  |
|                          | pins, so no layer is left free above the macro and the chip routes       |
|                          | around it                                                                |
+--------------------------+--------------------------------------------------------------------------+
| West edge                | ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``act_``, ``wgt_``, ``ahb_``, |
|                          | ``scan_en`` and the top's 20 scan chains, 329 pins on M6                 |
+--------------------------+--------------------------------------------------------------------------+
| East edge                | ``res_``, 515 pins on M6 over the whole edge                             |
+--------------------------+--------------------------------------------------------------------------+
| North and south edges    | Scan chains of the tiles, 240 pins on each edge on M7, over or under     |
|                          | their tiles                                                              |
+--------------------------+--------------------------------------------------------------------------+
| Supply                   | ``VDD`` and ``VSS`` on the M9 straps                                     |
+--------------------------+--------------------------------------------------------------------------+

2. Clocks
=========

The macro has the two clocks below.

+----------+----------+----------+--------------------------------------------------------------------+
| Clock    | func     | shift    | Relation                                                           |
+==========+==========+==========+====================================================================+
| ``clk``  | 1.0 GHz  | 100 MHz  | The accelerator's core clock, shared with the other engines and    |
|          |          |          | the tensor buffer.                                                 |
+----------+----------+----------+--------------------------------------------------------------------+
| ``hclk`` | 400 MHz  | 100 MHz  | The fabric clock of the AHB-Lite registers, asynchronous to        |
|          |          |          | ``clk``. All crossings are synchronized inside the macro.          |
+----------+----------+----------+--------------------------------------------------------------------+

The insertion delay from the ``clk`` pin to every flop and SRAM is aimed at 480
to 520 ps at SS and is at most 595 ps, with skew within 100 ps, 5% OCV included.
The chip balances the macro's insertion delay against the other engines and the
tensor buffer, using the clock latency that the Liberty views give at SS and FF
as clock tree paths. ``hclk`` drives only the register file and its
synchronizers and stays within the same limits. The measured figures of the
signed-off layout are listed below, over every flop of both levels and the
SRAMs, late arrivals with the 5% derate and early ones with it taken off.

+--------+----------------------+----------------------+----------------------+
| Corner | Latest late arrival  | Earliest early       | Skew                 |
|        | (insertion)          | arrival              |                      |
+========+======================+======================+======================+
| SS     | 520.3 ps             | 427.3 ps             | 93.0 ps              |
+--------+----------------------+----------------------+----------------------+
| FF     | 328.6 ps             | 259.8 ps             | 68.8 ps              |
+--------+----------------------+----------------------+----------------------+

3. Port timing
==============

Port budgets count from the mean clock arrival at the macro's registers, not
from the pin, because the chip balances the macro's insertion delay against its
neighbours. An input budget is the delay outside the macro from the mean clock
arrival to the pin, and an output budget is the time that the outside needs from
the pin to the next mean clock arrival. Each stream's budget applies to both
directions of its handshake, as listed below.

+--------------------------+--------------------------------+----------------+----------------+
| Ports                    | Clock                          | Input budget   | Output budget  |
+==========================+================================+================+================+
| ``act_``                 | ``clk``                        | 450 ps         | 450 ps         |
+--------------------------+--------------------------------+----------------+----------------+
| ``wgt_``                 | ``clk``                        | 400 ps         | 400 ps         |
+--------------------------+--------------------------------+----------------+----------------+
| ``res_``                 | ``clk``                        | 550 ps         | 550 ps         |
+--------------------------+--------------------------------+----------------+----------------+
| ``ahb_``, ``hresetn``    | ``hclk``                       | 1.25 ns        | 1.25 ns        |
+--------------------------+--------------------------------+----------------+----------------+
| Scan chains 0 to 18 and  | ``clk``                        | 300 ps (30%)   | 300 ps (30%)   |
| 20 to 259 in func        |                                |                |                |
+--------------------------+--------------------------------+----------------+----------------+
| Scan chain 19 in func    | ``hclk``                       | 750 ps (30%)   | 750 ps (30%)   |
+--------------------------+--------------------------------+----------------+----------------+
| All ports in shift       | ``clk`` or ``hclk`` at 100 MHz | 3 ns (30%)     | 3 ns (30%)     |
+--------------------------+--------------------------------+----------------+----------------+

Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs to carry 10
fF. The registers on port paths lie within 5% of the period (50 ps) of the mean
clock arrival. ``act_tready``, ``wgt_tready`` and the ``res_`` outputs come from
flops. ``rst_n`` is asynchronous and has no budget, and ``scan_en`` is held at 0
in func mode.

4. Resets and start-up
======================

Both resets are active low, and both clocks must run while their reset is
asserted, because the macro uses them synchronously.

- ``rst_n`` is asynchronous and is synchronized inside the macro. It must stay
  low for at least 8 ``clk`` cycles.
- ``hresetn`` is asserted asynchronously and must be released on an ``hclk``
  edge, as the AHB-Lite fabric does. It must stay low for at least 3 ``hclk``
  cycles.
- The resets may be applied alone or together and released in either order. BUSY
  reads 1 while the core is in reset and for a few cycles after it, and a START
  or SHAPE write then is refused with REFUSED set. Software therefore polls BUSY
  to 0 after ``rst_n`` before it writes SHAPE and starts a layer.
- At power-up both resets are applied, ``rst_n`` falling no later than
  ``hresetn``. From release 1.5 FRAMING then reads 0 from the first read
  after ``hresetn`` (Nihal-TCE Specification, Section 9.6).
- SHAPE is not reset. It must be written before the first START.
- The kernel words survive both resets. After power-up they must be loaded on
  ``wgt_`` before the first layer.
- A core reset aborts a running layer, and that layer's result stream ends
  without ``res_tlast``.

5. Scan
=======

The macro has 260 scan chains and one ``scan_en``. The limit is 320 flops a
chain. The tiles' chains hold at most 297 flops and the top's at most 306. Shift
runs at 100 MHz on both clocks with ``scan_en`` high, and every clock gate is
open in shift. The chains reach the edges below.

+-----------------------------+------------------------------------------------+------------------------+
| Indices                     | Chains                                         | Edge                   |
+=============================+================================================+========================+
| 0 to 19                     | The top's own chains, 0 to 18 on ``clk`` and   | West                   |
|                             | 19 on ``hclk``                                 |                        |
+-----------------------------+------------------------------------------------+------------------------+
| 20 + 15t + i, t = 0 to 7    | Chain i of tile t in the north row             | North, above tile t    |
+-----------------------------+------------------------------------------------+------------------------+
| 20 + 15t + i, t = 8 to 15   | Chain i of tile t in the south row             | South, below tile t    |
+-----------------------------+------------------------------------------------+------------------------+

Each tile's 15 chains start and end at pins on its outer edge, so they reach the
macro's north or south edge across a 2.16 um margin and never cross the spine.
Chains do not cross clocks. The scan flops have only an inverting output, so a
chain of odd length returns the complement of the pattern shifted in, and the
chip's patterns must allow for the inversion of each chain.

6. Power
========

The supply enters on the macro's M9 straps, 1.6 um wide at a 10 um pitch. The
chip connects them at feed points on a 50 um grid for each rail, 72 for VDD and
55 for VSS on the 581.472 um outline, which the macro's IR-drop analysis uses in
place of the chip's bumps. The static IR drop is held to 3% per rail, 1% in the
tiles and 2% at the top, with each SRAM assumed at 5 mW, and the sign-off run
reads 1.43% on VDD and 1.30% on VSS at the top, and 0.33% in the tile. The
free rows of the spine hold 129,931 decap cells, 621.5 pF by the measured
capacitance of each cell.

The standard cells' power at TT, from the activity of three testbench runs on
the routed netlists, is listed below. The SRAMs are left out, so the ratios are
estimates.

+-------------------------------+----------------+--------------------+
| Load                          | Power          | Share of full load |
+===============================+================+====================+
| Full (run ``workload``)       | 93.8 mW        | 100%               |
+-------------------------------+----------------+--------------------+
| Partial, 50% token duty       | 56.0 mW        | 59.7%              |
| (run ``partial``)             |                | (at most 65%)      |
+-------------------------------+----------------+--------------------+
| Idle (run ``idle``)           | 9.2 mW         | 9.8%               |
|                               |                | (at most 15%)      |
+-------------------------------+----------------+--------------------+

7. Views
========

The views below are built by make from a clean checkout and handed over
together.

+----------------+--------------------------------------------------------------------------------+
| View           | Content                                                                        |
+================+================================================================================+
| GDS            | Layout of the macro, merged with the tile and SRAM layouts.                    |
+----------------+--------------------------------------------------------------------------------+
| LEF            | Abstract with the outline, pins by edge and layer, obstructions and power      |
|                | pins.                                                                          |
+----------------+--------------------------------------------------------------------------------+
| Liberty, SS    | Timing at 0.63 V and 100 C against ``clk`` and ``hclk``, with the clock        |
|                | latency.                                                                       |
+----------------+--------------------------------------------------------------------------------+
| Liberty, FF    | Timing at 0.77 V and 0 C, for hold.                                            |
+----------------+--------------------------------------------------------------------------------+
| Netlist        | Verilog netlist of ``tce``, with ``tce_tile`` as a module of its own.          |
+----------------+--------------------------------------------------------------------------------+
| SPEF           | Parasitics of the routed top and tile.                                         |
+----------------+--------------------------------------------------------------------------------+
| SDC            | The macro's constraints for func and shift, with the port budgets of Section   |
|                | 3.                                                                             |
+----------------+--------------------------------------------------------------------------------+

The SRAM model has a typical timing view only and is derated by 10%, so timing
figures that rest on it are estimates.

8. Hand-off folder
==================

``make handoff`` writes the hand-off folder, ``build/handoff``, from a clean
checkout. It builds the routed views of the tile and of the top first, copies
them and writes the stand-alone constraints and a manifest beside them. The
folder holds the files below.

+------------------------------------+------------------------------------------------------------------+
| File                               | Content                                                          |
+====================================+==================================================================+
| ``tce.gds``, ``tce_tile.gds``      | Layouts. The top's contains the tile's, and the SRAM is an       |
|                                    | empty cell.                                                      |
+------------------------------------+------------------------------------------------------------------+
| ``tce.lef``, ``tce_tile.lef``      | Abstracts with outline, pins, obstructions and supply pins.      |
+------------------------------------+------------------------------------------------------------------+
| ``tce.v``, ``tce_tile.v``          | Routed netlists. ``tce`` instantiates ``tce_tile`` 16 times and  |
|                                    | ``fakeram_256x128`` 20 times.                                    |
+------------------------------------+------------------------------------------------------------------+
| ``tce_ss.lib``, ``tce_ff.lib``     | Timing views of the macro, written from the func constraints.    |
+------------------------------------+------------------------------------------------------------------+
| ``tce_tile_ss.lib``,               | Timing views of the tile, written from the func constraints.     |
| ``tce_tile_tt.lib``,               |                                                                  |
| ``tce_tile_ff.lib``                |                                                                  |
+------------------------------------+------------------------------------------------------------------+
| ``tce_CORNER.spef``,               | Parasitics of the routed top and tile at each corner of their    |
| ``tce_tile_CORNER.spef``           | timing views.                                                    |
+------------------------------------+------------------------------------------------------------------+
| ``tce_MODE_CORNER.sdc``,           | Stand-alone constraints for func and shift at each corner        |
| ``tce_tile_MODE_CORNER.sdc``       | (Section 8.2).                                                   |
+------------------------------------+------------------------------------------------------------------+
| ``manifest.txt``                   | Level, view, corner, mode, size and SHA-256 of every file, and   |
|                                    | the commit that the folder was built from.                       |
+------------------------------------+------------------------------------------------------------------+

The manifest states whether the working tree held uncommitted changes when
the folder was built. A hand-off for release is built from a clean checkout.

8.1 Timing views
----------------

Each timing view is written in a session of its own with one corner loaded,
so SS serves setup and FF serves hold, each in its own timing run. The views
carry a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc on every
clock pin (``clk`` and ``hclk`` of the macro, ``clk`` of the tile), which
give the earliest and latest arrival at the registers without on-chip
variation. The input setup and hold arcs include the macro's 5% on-chip
variation, while the clock-to-output arcs and the clock tree paths do not.
The chip's cell derates are therefore applied to the macro's instances, which
changes their delay arcs and leaves their checks as written. The insertion
of the views of the run in Section 9 is listed below in ps, at a clock pin
transition of 0 ps.

+----------+------------+--------+-------------+-------------+
| View     | Clock      | Corner | Earliest    | Latest      |
+==========+============+========+=============+=============+
| ``tce``  | ``clk``    | SS     | 438.45      | 481.62      |
+----------+------------+--------+-------------+-------------+
| ``tce``  | ``hclk``   | SS     | 54.30       | 58.45       |
+----------+------------+--------+-------------+-------------+
| ``tce``  | ``clk``    | FF     | 267.72      | 306.08      |
+----------+------------+--------+-------------+-------------+
| ``tce``  | ``hclk``   | FF     | 35.32       | 38.72       |
+----------+------------+--------+-------------+-------------+

With propagated clocks a timer takes the arcs as written, with the macro's
own tree inside them. With ideal clocks OpenSTA moves the macro's clock pin
earlier by the clock tree path, so the ideal latency that is set is the
latency of the macro's registers.

The views cannot hold the bound of ``rst_n``, a maximum delay that ignores
clock latency. Its setup arc gives about 428 ps more slack at SS than the
routed netlist, so the bound is kept by the hand-off SDC. ``scan_en`` is held
by case analysis in both modes and has no arc.

The views are written from the func constraints. The port paths of shift
mode run through the same cells and wires, and the arcs do not depend on the
period, so the same views are used for shift at 100 MHz. In shift, OpenSTA
drops the clock arc of a clock gate whose test enable is held at 1 by case
analysis, so a shift run leaves the flops behind clock gates without a clock
in the netlist, though not in the views. The view check therefore judges
shift one way, and found no view more optimistic than the routed netlist by
more than 10 ps there.

``make handoff-check`` times, for each level, mode and corner, the routed
netlist with its SPEF and each view as the one instance of a wrapper, both
with the hand-off SDC, and fails where a port slack differs by more than 10
ps or the nominal insertion by more than 2 ps. These limits are derived in
the Nihal-TCE Specification. On the views of the run in Section 9 the port
slacks of func mode agreed within 6.24 ps and the insertion within 0.21 ps,
and in shift no view was more optimistic than the netlist.

8.2 Constraints
---------------

``scripts/handoff/handoff_sdc.tcl`` times the routed netlist with its SPEF at
each corner, in a session of its own, under the project's SDC of each mode,
and writes the same constraints without any ``source`` or procedure of the
project. The port budgets count from the clock arrival at the register
nearest the mean arrival, so each port delay becomes a number at that
corner: the budget plus that register's late arrival for a maximum input
delay and plus its early arrival for a minimum, and the budget less the same
arrivals for output delays. The header of each file lists those arrivals,
and the file ends with ``set_propagated_clock``. The arrivals of the func
constraints of the run in Section 9 are listed below in ps.

+--------------+----------+--------+---------+---------+---------+
| File         | Clock    | Corner | Early   | Late    | Mean    |
+==============+==========+========+=========+=========+=========+
| ``tce``      | ``clk``  | SS     | 437.28  | 507.46  | 472.37  |
+--------------+----------+--------+---------+---------+---------+
| ``tce``      | ``hclk`` | SS     | 61.76   | 73.56   | 67.61   |
+--------------+----------+--------+---------+---------+---------+
| ``tce``      | ``clk``  | FF     | 275.55  | 317.02  | 296.28  |
+--------------+----------+--------+---------+---------+---------+
| ``tce``      | ``hclk`` | FF     | 39.52   | 46.38   | 42.92   |
+--------------+----------+--------+---------+---------+---------+
| ``tce_tile`` | ``clk``  | SS     | 161.74  | 196.77  | 179.26  |
+--------------+----------+--------+---------+---------+---------+
| ``tce_tile`` | ``clk``  | TT     | 120.60  | 144.82  | 132.71  |
+--------------+----------+--------+---------+---------+---------+
| ``tce_tile`` | ``clk``  | FF     | 97.44   | 115.75  | 106.59  |
+--------------+----------+--------+---------+---------+---------+

The arrivals include the delay of the ``BUFx2_ASAP7_75t_L`` that the
constraints assume at the clock ports. The files name ports only, besides
the SRAM's library cell, whose delays take twice the derate. Each file loads
in OpenSTA on the hand-off netlist without a warning. ``make handoff-check``
loads every file this way and fails on any warning, and it shows that every
port slack under the hand-off SDC equals the slack under the project's SDC
within 0.01 ps.

8.3 Loading the views
---------------------

The macro is read by its timing view, one corner in each run. In OpenSTA
that is, at SS:

.. code-block:: tcl

   read_liberty <each ASAP7 library of the SS corner>
   read_liberty build/handoff/tce_ss.lib
   read_verilog chip.v
   link_design chip
   set_timing_derate -cell_delay -early 0.95 [get_lib_cells */tce]
   set_timing_derate -cell_delay -late  1.05 [get_lib_cells */tce]

The macro's own netlist is timed from the same folder, with the tile's view
and the kit's SRAM view:

.. code-block:: tcl

   read_liberty <each ASAP7 library of the SS corner>
   read_liberty <the kit's fakeram_256x128.lib>
   read_liberty build/handoff/tce_tile_ss.lib
   read_verilog build/handoff/tce.v
   link_design tce
   read_spef build/handoff/tce_ss.spef
   read_sdc build/handoff/tce_func_ss.sdc

9. Chip-level timing run
========================

``make chip-timing`` times three instances of the macro (``CHIP_ENGINES``)
beside kit flops that stand for the units around them, at SS and at FF, each
in an OpenSTA session of its own. It reads the hand-off folder alone, besides
the kit's libraries: the timing view of the corner, the LEF, the func SDC of
the corner and the macro's netlist. The chip flops are listed below.

+-----------------------+-------------------------------+------------------------------------+
| Chip flops            | Macro pins                    | Stand for                          |
+=======================+===============================+====================================+
| Activation source     | ``act_``                      | The tensor buffer feeding          |
|                       |                               | activations                        |
+-----------------------+-------------------------------+------------------------------------+
| Weight source         | ``wgt_``                      | The kernel word source             |
+-----------------------+-------------------------------+------------------------------------+
| Result sink           | ``res_``                      | The tensor buffer taking results   |
+-----------------------+-------------------------------+------------------------------------+
| Fabric                | ``ahb_``, ``hresetn``         | The AHB-Lite fabric, on ``hclk``   |
+-----------------------+-------------------------------+------------------------------------+
| Reset source          | ``rst_n``                     | The chip's reset                   |
+-----------------------+-------------------------------+------------------------------------+
| Test controller       | ``scan_in``, ``scan_out``     | The chip's scan ports              |
+-----------------------+-------------------------------+------------------------------------+

The run builds its netlist from the LEF, so every LEF pin is wired and must
link to a pin of the view, and every pin of the view must be a LEF pin with
the same direction. ``clk`` and ``hclk`` each feed one branch for the chip
flops and one for each macro, each branch a buffer whose delay is set. The
chip flops are reached at 600 ps (``CHIP_LATENCY``) with 30 ps of transition,
and each macro's clock pin earlier by the midpoint of the published insertion
of Section 8.1, so that the macro's registers stand with the chip flops. Each outside path takes its
budget exactly: a source flop's clock-to-output is the input budget of the
hand-off SDC, the SDC's driving cell follows it, and a sink flop's setup and
hold checks are the output budget, with the SDC's 10 fF on the net.
``scan_en`` is held at 0. The cell derates of the SDC go on the macros only.

The run fails on a pin that does not link, a pin that is not constrained and
a negative slack. A pin is constrained when it has a setup slack, and a hold
slack unless the SDC removes its hold check. The clock pins must carry their
clock. Inputs that the macro's netlist leaves unused and outputs that it
ties to a constant have no arc and are listed as such. ``make
chip-timing-bad`` shows the run failing on a renamed LEF pin, on a view with
the arcs of one pin taken out and on an output budget raised past the
period.

9.1 Results
-----------

The run on the hand-off built from the routed views of commit 103c115 gave
the worst slacks below in ps, over the
three instances. All 3,972 macro pins linked and no check was reported
open.

+-------------------+-----+----------+----------+---------+----------+---------+
| Chip flops        | Dir | Clock    | Setup SS | Hold SS | Setup FF | Hold FF |
+===================+=====+==========+==========+=========+==========+=========+
| Activation source | in  | ``clk``  | 113.49   | 87.89   | 300.30   | 43.34   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Activation source | out | ``clk``  | 277.26   | 136.42  | 384.48   | 71.56   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Weight source     | in  | ``clk``  | 269.21   | 116.44  | 419.36   | 44.43   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Weight source     | out | ``clk``  | 378.99   | 90.76   | 469.52   | 41.11   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Result sink       | in  | ``clk``  | 110.54   | 85.27   | 239.60   | 48.44   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Result sink       | out | ``clk``  | 154.92   | 68.89   | 273.59   | 34.44   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Fabric            | in  | ``hclk`` | 836.22   | 69.54   | 1009.35  | 23.59   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Fabric            | out | ``hclk`` | 827.31   | 121.99  | 1003.95  | 55.62   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Reset source      | in  | ``clk``  | 841.71   | none    | 902.36   | none    |
+-------------------+-----+----------+----------+---------+----------+---------+
| Test controller   | in  | ``clk``  | 269.54   | 75.13   | 394.09   | 43.36   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Test controller   | out | ``clk``  | 252.08   | 118.76  | 377.74   | 50.81   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Test controller   | in  | ``hclk`` | 1531.88  | 84.67   | 1601.96  | 36.25   |
+-------------------+-----+----------+----------+---------+----------+---------+
| Test controller   | out | ``hclk`` | 1428.46  | 187.49  | 1555.85  | 85.73   |
+-------------------+-----+----------+----------+---------+----------+---------+

The ``rst_n`` slack rests on the view's arc, which is optimistic by about
428 ps at SS (Section 8.1). The report, with every pin of every instance, is
written to ``build/handoff_work/chip/chip_timing_CORNER.rpt``.

9.2 Limits of the run
---------------------

The run shows that the views link, that every pin is constrained and that
the budgets of the Nihal-TCE Interface Specification close against the
published views when the chip balances the published insertion. It does not
time the chip's own wires, parasitics or placement, and its clock branches
are set delays with no skew or on-chip variation of their own. It covers
func mode only, and it uses the LEF for pin names and directions, not for
geometry.

10. Release 1.1
===============

Release 1.1 adds the read-only registers NONZERO (0x010) and CYCLES (0x014)
to the register map (Nihal-TCE Specification, Section 9.5, and the register
map of the Nihal-TCE Interface Specification). The change was made as an ECO
on the routed top of release 1.0, so the items below are unchanged.

- Ports, pin shapes, pin order, outline, layers and supply pins. The LEF of
  1.1 is identical to that of 1.0.
- The tile and its views, which 1.1 takes from release 1.0 as they stand.
- Clocks, modes, resets, the port budgets and the constraints of Section 8.2.
  The counts cross from ``clk`` to ``hclk`` under the existing bounded
  crossing, so the constraints gain no exception.
- The top's 20 scan chains keep their ports. The top's core-clock chains hold
  up to 309 flops and chain 19 holds 126 (limit 320).

The items below change.

- The top's timing views, netlist, parasitics and GDS are new and must be
  taken together from ``build/handoff_1.1``, whose manifest names release
  1.1 and its commit. ``make eco-handoff`` builds that folder. The 1.1 views
  time the inputs of a gate that carry one net one by one, as a
  Liberty-based timer times the netlist (Nihal-TCE Specification, Section
  17). Their earliest arcs at ``ahb_hrdata`` are therefore up to 22 ps later
  than in a view written with the layout tool's default.
- Software may read NONZERO and CYCLES after the poll of BUSY that ends a
  layer. Offsets 0x018 and above still read 0.
- The top's own placed cells rise by 644 (709 added, 65 removed), 144 of
  them flops.

Release 1.0 holds no spare cells, so it could not take a metal-only change;
the 1.1 ECO placed new cells in free rows, taking out fill and decap there,
and rerouted 957 nets. The chip-level timing run of Section 9 passes again on
the 1.1 hand-off folder at SS and FF with no problem. The check of the views
against the layout (Section 8.1) passes on the 1.1 folder. Its judged port
differences lie within the ranges below (run 5).

+---------------+-------+--------+-------------------+-----------+
| Level         | Mode  | Corner | Ports (ps)        | Insertion |
+===============+=======+========+===================+===========+
| ``tce``       | func  | SS     | -5.89 to +5.30    | 0.22 ps   |
+---------------+-------+--------+-------------------+-----------+
| ``tce``       | func  | FF     | -6.05 to +5.36    | 0.20 ps   |
+---------------+-------+--------+-------------------+-----------+
| ``tce``       | shift | SS, FF | -6.05 to +5.36    | not judged|
+---------------+-------+--------+-------------------+-----------+

A first 1.1 view, written with the layout tool's default, lay up to 20.9 ps
(SS) and 10.5 ps (FF) below the netlist on the hold side of ``ahb_hrdata``,
because the minimum path to those ports runs through a gate with one net on
two inputs.

11. Release 1.2
===============

Release 1.2 lowers the macro's leakage by changing the threshold class of
data-path cells in the routed tile and top (Nihal-TCE Specification,
Section 18). A cell's SLVT, LVT and RVT versions share footprint and pins,
so the items below are unchanged from release 1.1.

- Ports, pin shapes, pin order, outline, layers and supply pins. The LEF of
  both levels is that of release 1.1.
- Placement, routing, the clock tree's cells and the registers. The clock
  insertion and skew are those of 1.1 to 0.1 ps (520.3 and 96.9 ps at SS,
  328.6 and 68.8 ps at FF).
- Function, modes, clocks, resets, scan chains and the constraints of
  Section 8.2.
- Release 1.0 held no spare cells and 1.1 added none, and 1.2 adds none.
  A later metal-only change has no spare gate to use.

The items below change.

- The GDS of both levels differs in the threshold implant layers alone.
- The timing views of both levels are new, at SS and FF (and TT for the
  tile), and must be taken together from ``build/handoff_1.2``, whose
  manifest names release 1.2 and its commit. ``make vt-handoff`` builds it.
  The top's views time the inputs of a gate that carry one net one by one,
  as those of release 1.1 do, and the manifest says so.
- Paths slow down where they had slack. Setup at SS keeps at least 12 ps in
  each level's own timing, and the ports' arcs move by a few ps.
- The leakage of the standard cells falls as below, from the workload's
  activity (run 6). SRAMs and decap cells are not included.

+--------+------------------+------------------+
| Corner | Release 1.1      | Release 1.2      |
+========+==================+==================+
| TT     | 776.0 uW         | 505.7 uW         |
+--------+------------------+------------------+
| SS     | 5,873.5 uW       | 4,171.9 uW       |
+--------+------------------+------------------+
| FF     | 468.5 uW         | 298.7 uW         |
+--------+------------------+------------------+

The full-load power of the standard cells at TT falls from 94.0 to 92.0 mW,
and the idle and partial ratios are 9.7% and 59.7%. The chip-level timing
run of Section 9 passes on the 1.2 folder at SS and FF with no problem, and
the check of the views against the layout passes, within the ranges below.

+---------------+-------+--------+-------------------+-----------+
| Level         | Mode  | Corner | Ports (ps)        | Insertion |
+===============+=======+========+===================+===========+
| ``tce``       | func  | SS     | -6.52 to +6.20    | 0.22 ps   |
+---------------+-------+--------+-------------------+-----------+
| ``tce``       | func  | FF     | -6.53 to +5.79    | 0.20 ps   |
+---------------+-------+--------+-------------------+-----------+
| ``tce_tile``  | func  | SS     | -5.23 to +0.38    | 0.15 ps   |
+---------------+-------+--------+-------------------+-----------+
| ``tce_tile``  | func  | FF     | -2.52 to +0.42    | 0.17 ps   |
+---------------+-------+--------+-------------------+-----------+

12. Release 1.3
===============

Release 1.3 adds spare cells to the routed tile and top of release 1.2 for
later metal-only changes (Nihal-TCE Specification, Section 19). The items
below are unchanged from release 1.2.

- Ports, pin shapes, pin order, outline, layers and supply pins. The LEF of
  both levels keeps every pin and the outline of release 1.2.
- Every released cell, its place and class, every released wire, the clock
  tree and the scan chains. The clock insertion and skew are those of 1.2
  (520.3 and 96.9 ps at SS, 328.6 and 68.8 ps at FF).
- Function, modes, clocks, resets and the constraints of Section 8.2. The
  spares are outside the scan chains and the scan ports.

The items below change.

- The GDS of both levels holds the spares, their tie cells and tie wires on
  M2 and M3, and the fill and decap placed again beside them. Every added
  instance and net is named ``spare_*``.
- The timing views of both levels are new and must be taken together from
  ``build/handoff_1.3``, whose manifest names release 1.3 and its commit.
  ``make sp-handoff`` builds it. The folder also holds the spare maps
  ``spare_map_tce.tsv`` and ``spare_map_tce_tile.tsv``.
- The standard cells leak 5.1 uW more at TT (510.8 uW), and full-load power
  at TT rises by 7.3 uW to 92.03 mW. The top's decap falls by 2.8 pF to
  617.0 pF.

A spare map gives, a row each, the instance, its cell, its kind, its group,
the centre of the cell in microns and its tie net. A tile's map holds the 24
groups of every tile, in the tile's own coordinates. Each tile holds 216
spares and the top 729, one of each kind within 18 um of every standard cell
of a tile and within 35 um of every standard cell of the top.

A metal-only change takes a spare off its tie net, connects it to the nets
of the fix and routes the touched nets with every other wire held. It may use
M2 to M5 and V1 to V4 inside a tile, and M2 to M7 and V1 to V6 in the top.
M1 and the layers below it stay as they are. A change that uses a spare flop
connects its clock to the nearest leaf net, which must then be timed again,
and joins it to the scan chain of its clock. The spare map is then written
again, with the used spares marked.

The chip-level timing run of Section 9 passes on the 1.3 folder at SS and FF
with no problem, and the check of the views against the layout passes, with
the ranges of release 1.2 to 0.01 ps.

13. Release 1.4
===============

Release 1.4 adds the framing check on ``act_tlast`` (Nihal-TCE
Specification, Section 9.6) as a metal-only change on the spares of the 1.3
top (Section 20). The items below are unchanged from release 1.3.

- Ports, pin shapes, pin order, outline, LEF and supply pins of both levels.
- Every cell of both levels, its place, size and class, and the fill: the
  base layers of release 1.3 stand.
- The tile and all its views, which the 1.4 hand-off takes from release 1.3.
- Modes, clocks, resets and the constraints of Section 8.2. No timing
  exception is added.

The items below change.

- ``act_tlast`` is read. The chip must drive it 1 on the last activation
  beat of each layer, beat ceil(H x W x C / 8) - 1, and 0 on every other
  beat; it is read only on beats that are taken. An engine of releases 1.0
  to 1.3 ignored the input, so a chip that tied it low worked there and
  now sets FRAMING on every layer, with results unchanged.
- STATUS bit 2 is FRAMING, read-only (Interface Specification, Section 2.1).
  It holds the last layer's framing once BUSY has fallen.
- The top's timing views have setup and hold arcs from ``act_tlast`` to
  ``clk`` (setup slack 216 ps at SS, hold 89 ps at FF in the check of the
  views against the layout).
- The masks of M1 (landings of new V1 vias), M2 to M6 and V1 to V5 change,
  and M7 and V6 lose five vias each. M8, M9, V7 and V8 and the base layers
  are as in release 1.3.
- Chain 3 of the core clock grows by one flop and chain 19 of the fabric
  clock by four; the longest chain still holds 309 flops. The scan ports
  are unchanged.
- 23 of the top's 729 spares are used; the spare map of the top marks them,
  with the nets on their pins. The tile's 216 spares a tile are all left.
- Full-load power at TT rises by 9.8 uW to 92.039 mW; leakage is unchanged.

The hand-off folder is ``build/handoff_1.4`` (``make fr-handoff``), with the
tile's 1.3 views, the top's 1.4 views, both spare maps and a manifest that
names release 1.4 and its commit. The check of the views against the layout
passes, and the chip-level timing run of Section 9 reports no problem at SS
and FF.


14. Release 1.5
===============

Release 1.5 mends the stream ports and FRAMING at the resets (Nihal-TCE
Specification, Sections 9.2, 9.6 and 21) as a metal-only change on the
spares of the 1.4 top. The items below are unchanged from release 1.4.

- Ports, pin shapes, pin order, outline, LEF and supply pins of both levels.
- Every cell of both levels, its place, size and class, and the fill, and
  the masks of M7 to M9 and V6 to V8.
- The tile and all its views, which the 1.5 hand-off takes from release 1.3.
- Modes, clocks, scan chains, the minimum reset lengths and the constraints
  of Section 8.2.

The items below change.

- ``act_tready`` and ``wgt_tready`` go low at the 3rd ``clk`` edge after
  ``rst_n`` falls, one edge earlier than before, so no beat is taken at an
  edge at which the logic behind the port is reset. A ``wgt_`` source that
  is not reset with the core keeps its beat until the port rises again, and
  that beat is written as word 0. Their rise after the reset is unchanged.
- FRAMING reads 0 after power-up when both resets are applied together with
  ``rst_n`` falling no later than ``hresetn``, and after a core reset that
  aborts a layer once BUSY reads 0 (Interface Specification, Section 8).
- The masks of M1 (landings of new V1 vias), M2 to M6 and V1 to V5 change.
- 3 more of the top's spares are used, 26 of 729 in all; the spare map of
  the top marks them.
- Sign-off holds two reset crossings to 500 ps in a constraint file of the
  release; the hand-off constraints are those of Section 8.2.

The hand-off folder is ``build/handoff_1.5`` (``make rs-handoff``), with the
tile's 1.3 views, the top's 1.5 views, both spare maps and a manifest that
names release 1.5 and its commit.
