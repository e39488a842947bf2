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
| Outline                  | 650.8 x 291.3 um at the first placement, 2.23:1, long axis west to east. |
|                          | It follows the tile's size, and the LEF gives the final outline.         |
+--------------------------+--------------------------------------------------------------------------+
| Cells                    | About 277,000 placed cells before clock tree synthesis and hold repair   |
|                          | (16 tiles of about 14,100, and 37,300 top cells with 14,220 taps), an    |
|                          | estimate, and 20 SRAMs ``fakeram_256x128``                               |
+--------------------------+--------------------------------------------------------------------------+
| Signal layers            | M1 to M7 (tiles M1 to M5)                                                |
+--------------------------+--------------------------------------------------------------------------+
| Power layers             | M8 and M9 carry the macro's power straps only                            |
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
tensor buffer, using the clock latency that the Liberty views give at SS and FF.
The measured latency is to be taken from the routed layout. ``hclk`` drives only
the register file and its synchronizers and stays within the same limits.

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

The supply enters on the macro's M9 straps. The chip connects them at feed
points on a 50 um grid for each rail, 78 for VDD and 65 for VSS on the outline
of the first placement, which the macro's IR-drop analysis uses in place of the
chip's bumps. The static IR drop is held to 3% per rail, 1% in the tiles and 2%
at the top, with each SRAM assumed at 5 mW, and the measured drop is to be taken
from the routed layout. Idle power is at most 15% and partial-load power at most
65% of full load. These ratios are measured at TT on standard cells only, with
the SRAMs excluded, so the figures are estimates.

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
