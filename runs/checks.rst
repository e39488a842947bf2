.. ===========================================================================
.. checks.rst : the project's own checks, first runs and bad inputs
.. ===========================================================================

=======================================
Own checks beside the sign-off command
=======================================

1. Checks
=========

The sign-off command leaves flat timing across the hierarchy, the clock
targets, the power ratios, the Vt mix, the tile utilization and channels and
the four-state reset run to the project. ``make checks`` runs all six and
fails if any one misses or cannot run. Each check prints one line a figure,
its key first, in the form that ``signoff/pending`` takes.

========================  =========================  ==========================================
Target                    Keys                       Measure
========================  =========================  ==========================================
``check-flat-timing``     ``flat_setup_func_ss``,    WNS, TNS and failing endpoints of the top
                          ``flat_hold_func_ss``      netlist with the 16 tile netlists, each
                          and the same for ``ff``    tile instance with the tile SPEF by path,
                          and ``shift``              in ``func`` and ``shift`` at SS and FF
``check-clock-tree``      ``clock_insertion_ss``,    latest late arrival of ``clk`` at every
                          ``clock_skew_ss``,         flop and SRAM clock pin of the flat macro,
                          ``clock_insertion_ff``,    and that less the earliest early arrival,
                          ``clock_skew_ff``          5% derates included
``check-power``           ``power_workload``,        standard cell power at TT of the runs
                          ``power_idle``,            ``workload``, ``idle`` and ``partial`` on
                          ``power_partial``,         the netlists, the ratios to full load, and
                          ``power_full_load``,       each run's token duty
                          ``power_idle_ratio``,
                          ``power_partial_ratio``
``check-vt-mix``          ``vt_slvt_share``          SLVT share of the standard cells of the top
                                                     and 16 tiles, without taps, fill and decap
``check-tile-floorplan``  ``tile_utilization``,      tile cells with taps over its core area,
                          ``tile_channels``,         gaps between neighbouring tiles, each
                          ``spine_channels``         row's channel beside the 100 um spine
``check-reset``           ``reset_known_rtl``,       samples of the six control outputs after
                          ``reset_known_netlist``    both resets at their minimum lengths,
                                                     four-state, from an all-X start
========================  =========================  ==========================================

``CHECKS_FROM=final`` (the default) reads the routed levels, and a file
that is missing fails its check. ``CHECKS_FROM=placed`` writes each level's
netlist and a SPEF estimated from its placed database into
``build/checks/placed``. Every input is a make variable
(``CHECKS_TOP_NETLIST``, ``CHECKS_TILE_SPEF_SS``, ``CHECKS_TOP_DEF`` and so
on), so a run can mix levels. The checks never build a level.

Power is measured as follows. The run passes once on the netlists in the
simulator, which prints its window (``RUN_start_ns`` and ``RUN_end_ns``).
The same run is repeated with the activity of every net recorded from the
window's start and the run stopped at its end. The net activity is given to
the cell pins through the netlists, and the power is read at TT with the
slow corner's SPEF, since one set of extraction rules serves every corner. The
SRAMs' power is subtracted from the total. The token duty is read on
``tok_valid`` at a tile input and compared with the bench's own figure
(``RUN_token_duty_pct``, or ``macs_per_cycle`` / 256 for the workload).

2. Figures on the placed databases
==================================

The table gives the figures of ``make checks CHECKS_FROM=placed`` on the
placed top and tile. These are placed figures: the wires are estimated, the
top has no clock tree, and flat timing uses ideal clocks.

=========================  ======================================  ======
Key                        Figure                                  Limit
=========================  ======================================  ======
flat_setup_func_ss         +24.1 ps, 0 failing endpoints           0
flat_hold_func_ff          -10.2 ps, TNS -24.8 ps, 5 endpoints     0
flat_setup_shift_ss        +556.2 ps                               0
flat_hold_shift_ff         -10.2 ps, 5 endpoints                   0
clock_insertion_ss         38,815.7 ps (no top tree)               595 ps
clock_skew_ss              33,447.2 ps (no top tree)               100 ps
power_full_load            85.785 mW, token duty 98.6%             
power_idle_ratio           5.0% of full load, duty 0.0%            15%
power_partial_ratio        57.3% of full load, duty 50.0%          65%
vt_slvt_share              16.0% of 243,165 cells                  32%
tile_utilization           60.4%                                   56.5 to 68%
tile_channels              10.00 to 10.04 um                       12 um
spine_channels             10.08 um                                12 um
reset_known_rtl            0 of 1,920 samples unknown              0
reset_known_netlist        0 of 1,920 samples unknown              0
=========================  ======================================  ======

The hold misses at FF are the SRAM's 50 ps hold at the bank inputs
(``u_sequencer.sram_ce`` to ``g_bank[11].u_bank.u_sram.u_macro/ce_in``,
-11.4 ps), which the top's hold repair after its clock tree is to take.

A second run took the routed tile with the top at its clock tree stage
(``CHECKS_FROM=final`` with the top's netlist and SPEF written from
``4_clock.odb``). It gives the first clock figures with both trees:

.. code-block:: text

   clock_insertion_ss         648.9 ps at g_bank[4].u_bank.first_write$_DFF_P_/CLK of 76976 sinks (limit 595 ps), missed
   clock_skew_ss              150.3 ps, earliest 498.5 ps at g_tile[10].u_tile/lane_position[1][1]$_DFFE_PP_/CLK (limit 100 ps), missed
   clock_insertion_ff         394.3 ps at g_bank[4].u_bank.first_write$_DFF_P_/CLK of 76976 sinks (limit 595 ps)
   clock_skew_ff              92.6 ps, earliest 301.7 ps at g_tile[5].u_tile/lane_position[1][1]$_DFFE_PP_/CLK (limit 100 ps)
   flat_setup_func_ss         WNS -2.2 ps, TNS -2.2 ps, 1 failing endpoints, missed
   flat_hold_func_ff          WNS -9.4 ps, TNS -17.2 ps, 5 failing endpoints, missed
   power_idle_ratio           9.8% of full load (limit 15%), 9.185 mW, token duty 0.0% on tok_valid, 0.0% by the bench
   power_partial_ratio        59.6% of full load (limit 65%), 55.600 mW, token duty 50.0% on tok_valid, 50.0% by the bench

The clock trees roughly double the idle power, so the placed power ratios
read low. The routed tile's own utilization is 66.0%.

3. Bad inputs
=============

Each check was run once on an input made bad on purpose, in
``build/checks/bad``, and failed as the table below shows.

=====================  ============================================  =============================================
Check                  Bad input                                     Outcome
=====================  ============================================  =============================================
Flat timing            functional SDC with a 600 ps ``clk``          ``flat_setup_func_ss WNS -402.2 ps``, 36,138
                                                                     failing endpoints, exit 1
Flat timing            the top's SPEF given as the tile's            ``STA-1644``, the session stops, exit 1
Flat timing            a tile SPEF that does not exist               ``... is missing``, make stops
Clock tree             placed top with no clock tree                 ``clock_insertion_ss 38815.7 ps``, exit 1
Power                  idle folder holding the partial run's power   ``power_idle_ratio 59.6%``, missed, exit 1
Power                  activity read under the scope tce_tb/other    ``STA-0169``, exit 1
Vt mix                 tile netlist with every LVT cell made SLVT    ``vt_slvt_share 52.9%``, missed, exit 1
Vt mix                 the tile netlist given as the top             0 tile instances, exit 2
Tile floorplan         top DEF with tile 1 moved 5 um east           ``tile_channels 5.00 to 15.00 um``, exit 1
Tile floorplan         a tile DEF that does not exist                exit 2
Reset                  result stream without the reset of            395 of 1,920 samples unknown, exit 1
                       ``entry_valid``
=====================  ============================================  =============================================

4. Run times
============

The run times below are on 3 threads.

=========================  ===================  ============================
Target                     Placed               Routed tile, top at 4_clock
=========================  ===================  ============================
check-flat-timing          13 s (4 sessions)    32 s
check-clock-tree           12 s (2 sessions)    16 s
check-power                2 min 30 s           3 min 46 s
check-vt-mix               0.3 s
check-tile-floorplan       0.6 s
check-reset                1 s
checks                     2 min 43 s
=========================  ===================  ============================

5. Not checked
==============

The top is not routed, so no figure above is final. Flat timing with the
top's extracted SPEF and propagated clocks, the insertion delay and skew of
the final trees, power with the routed top, the Vt mix after the top's
repair and the channels of the final top DEF wait for the top's routed
netlist, SPEF and DEF. The checks read them under the names that the
top's view step writes (``build/tce/views/tce.v``, ``tce_ss.spef``,
``tce_ff.spef`` and ``build/tce/6_final.def``), each a make variable.

The SRAM model of the checks' simulations (``tests/fakeram_256x128.sv``)
holds its output while the SRAM is not enabled, where the kit's model
drives X. The reset run is on the RTL and the synthesized netlists, not yet
on the routed ones.
