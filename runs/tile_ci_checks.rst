.. ===========================================================================
.. tile_ci_checks.rst : tile CI checks seen to fail on bad inputs
.. ===========================================================================

==================================
Tile CI checks on bad inputs
==================================

1. Result
=========

``make ci-tile`` ran from an empty build folder in 53 to 56 s on 4 threads:
synthesis, floorplan, placement, the floorplan check, the equivalence of the
placed netlist with the RTL, and the early sign-off run on the placed DEF.
Each check was also run once on an input made bad on purpose, and failed as
the table below shows. The bad inputs were made in a scratch folder and are
not part of the flow.

==============================  =================================  ===========================================
Check                           Bad input                          Outcome
==============================  =================================  ===========================================
Floorplan check                 placed DEF with ``tok_valid``      exit 1, ``FAIL pin sides ... tok_valid on
                                moved to the north edge            north, wanted south``
Floorplan check                 a DEF that does not exist          exit 2, ``ERROR ... No such file``
Synthesis log                   SDC with an input delay on the     ``SDC-002 ... nothing is named
                                absent port ``exp_retreat``        exp_retreat``, stage fails
Layout log                      the same SDC read by the layout    ``STA-0366 port 'exp_retreat' not
                                                                   found``, matched by the log check
Unconstrained endpoints         SDC without the exp_valid output   stage stops: ``There is 1 unconstrained
                                delay                              endpoint. exp_valid``
Supplies                        one cell's VDD pin disconnected    stage stops: ``1 supply pins are not
                                                                   connected``
Scan swap                       twin list without DFFHQNx3         ``plain registers: 4 {in_act[1]...``,
                                                                   which stops the floorplan
==============================  =================================  ===========================================

2. Passing run
==============

On the committed inputs every floorplan check passed:

.. code-block:: text

   PASS  aspect                       width/height 0.674, target 0.667, die 56.21 x 83.43 um
   PASS  floorplan utilization        57.8% of the core with scan flops, target 58%
   PASS  placed utilization           60.5% with taps and repair, at most 68%
   PASS  pin sides                    0 pins on a wrong edge []
   PASS  south pin order              token bus then weight bus then clock, reset, scan enable then export bus
   PASS  clock pin                    clk at 54% of the south edge
   PASS  layers used                  M1, M2, M3, M4, M5; nothing above M5 []
   PASS  SLVT share                   15.8% of 13361 cells, at most 32%
   PASS  chain length                 293 flops in the longest of 15 chains, at most 300 (flow limit 300)

The equivalence check proved the placed netlist, with scan flops and repair
buffers, equal to the RTL in 4 s, with ``scan_en`` held at 0 and the scan
outputs removed from both sides. The early sign-off run passed lock,
placement (taps), constrained, exceptions and sdc in both modes, with the
port budgets of the proposed sign-off configuration.

3. Not checked
==============

The tile has no macros and no placement blockages, so the macro and
blockage parts of the checks were run on an empty set. The early sign-off
run used a draft configuration, since the sign-off configuration of the tile
is not in the repository yet.
