.. ===========================================================================
.. tile_place_flop_sizing.rst : placed tile, scan flops held at x1
.. ===========================================================================

================================================
Placed tile with the scan flops held at one size
================================================

1. Symptom
==========

The first placement of the tile with scan flops missed the export outputs
by 35 ps at SS. The failing endpoints, grouped by RTL register
(``3_place.groups.rpt``):

.. code-block:: text

   endpoints worst      path
   109      -35.2      read_position -> exp_data
   18       -32.1      g_entry.upper -> exp_data
   17       -29.9      in_set -> product
   19       -28.4      in_slot -> product

The worst path starts at an export entry flop, an SDFHx1 whose QN drives
9.6 fF with a 104 ps slew, so its clock to output alone is 101 ps of the
190 ps that the exp_data budget leaves inside the tile.

2. Cause and fix
================

The scan flops were barred from repair with the rest of the SDF cells, so
neither placement nor repair could size them. The layout's list of cells to
avoid now bars only the SDFL cells and the RVT and SLVT scan flops, and lets
repair choose among SDFHx1 to SDFHx4 once the swap has put them in.
Synthesis still maps to the DFFHQN flops alone. Placement then sized 13 flops
(read position, slot and set registers) to SDFHx4.

The two runs below placed the same netlist; only the cells to avoid differ.

=========================  ==========  ==========  =========  ==============
Run                        WNS (ps)    TNS (ps)    Hold (ps)  Forecast (ps)
=========================  ==========  ==========  =========  ==============
scan flops held at x1      -35.2       -3,227.6    38.3       -116.4
scan flops sized           -13.0       -374.7      38.3       -74.2
=========================  ==========  ==========  =========  ==============

The forecast is the layout tool's reading of the same placement as sign-off would
time it (the report hook).

3. What still fails
===================

After the fix the placed tile meets the goal of -50 ps at SS, with these
RTL paths short:

.. code-block:: text

   endpoints worst      path
   12       -13.0      g_entry.lower -> exp_data
   18       -11.0      g_entry.upper -> exp_data
   3        -9.2       in_slot -> product
   64       -7.1       read_position -> exp_data

- The export mux: each bit of the one-hot read position selects 128 bits of
  exp_data, so the select needs a buffer tree of about 50 ps before the
  AND-OR and the port buffer. A copy of the read position for each 32-bit
  lane would take most of that tree out of the path.
- The weight select and multiply: in_slot and in_set select one of 24 kernel
  words for 16 multipliers, and the select and the 8 x 8 product take about
  800 ps of logic (``3_place.forecast.json``). The forecast of -61 ps on
  ``product[2][14]`` is this path.

Both are RTL paths; the flow does not restructure them.

4. Not checked
==============

Global routing was tried once on the placed database outside the flow, with
no overflow (20% of the M2 to M5 resources used). Hold is shown with ideal
clocks only.
