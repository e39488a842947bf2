.. ===========================================================================
.. tile_signoff_1.rst : first whole sign-off runs of the routed tile
.. ===========================================================================

===============================
First sign-off runs of the tile
===============================

1. Result
=========

The whole sign-off run read the routed tile (``6_final.def``, the GDS
streamed from it and the synthesized netlist ``1_synth.v``), with the scan
chains ordered by the leaves of the clock tree, and ended in 11 min 42 s on
4 cores:

.. code-block:: text

   SIGNOFF FAIL tce_tile (not signed off): 25 passed; failed: gatesim; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

Every check of the layout passed: placement, grid, routing, power, IR drop,
DRC and LVS, slack and clocks in both modes at SS, TT and FF, electrical
limits, equivalence with the synthesized netlist and with the RTL. The
main figures of the run are given below.

=======================  ===========  ==========================================
Figure                   Value        Note
=======================  ===========  ==========================================
setup_slack_ns           0.0146       func, SS, ``g_entry[1].upper`` to
                                      ``exp_data[116]``; 0.0327 between registers
hold_slack_ns            0.0053       func and shift, FF, a scan input
clock_latency_ns         0.178        mean at SS (TT 0.132, FF 0.107)
clock_skew_ns            0.013
clock_slew_ps            33.0         TT, limit 60
port_skew_ns             0.0078       SS, limit 0.05
cell_area_um2            2,755.4      without taps and fill
utilisation_pct          63.7         cells and taps over the core
wire_length_um           90,574
power_mw                 4.95         TT, the testbench's workload
ir_drop_pct              0.33         limit 1.0
bench_macs_per_cycle     252.29
=======================  ===========  ==========================================

The DRC ran the deck on 36 of the 54 windows of 10 um and found no marker
beyond the 12,918 in the 8 rules that stock blocks break too. The router's
checker found no violation, LVS found no open, short or unlabelled port
among 317 ports, and the kit has no antenna rules.

An earlier run on the chains stitched by location (10 min 16 s) ended the
same way, with 24.9 ps of setup slack, 3.7 ps of hold slack and 2,853.5 um2
of cells. It also failed ``record``, because ``runs/signoff.csv`` had no
row for the tile, so the later runs were made with ``--record``.

2. What failed
==============

The gate simulation of the top's testbench, with this tile as its
synthesized and as its routed netlist, stopped in all four tests from the
second random start state, on an assertion of the weight loader at the top:

.. code-block:: text

   FAIL  gatesim      0 of 8 items passed, 606 s
     fail synth/test=workload: fails from seed2: %Error: tce_weight_loader.sv:240: Assertion failed in
          tce_tb.dut.u_loader.write_read_overlap: weight write and group read in one cycle
     fail final/test=workload: fails from seed2: ...  (the same for shapes, patterns and pressure)

The assertion fires at the first clock edge (1,000 ps), before the core
reset has reached the loader: its ``disable iff (reset !== 1'b0)`` lets a
random start state with ``reset`` at 0 through. The runs from all ones and
from the first random state pass, and so does the testbench on the RTL. The
failure lies in the RTL of the top (``rtl/tce_weight_loader.sv``, property
``write_read_overlap``), not in the tile's netlist.

3. Not checked
==============

Shift-mode gate simulation is not part of the sign-off run. The chains are
simulated by ``make tile-scan-sim`` (see the record of the scan chains).
Flat timing of the tile inside the top has not been run.
