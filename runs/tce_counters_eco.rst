.. ===========================================================================
.. tce_counters_eco.rst : the layer counters ECO on the routed top
.. ===========================================================================

=================================
Layer counters ECO (release 1.1)
=================================

1. Run
======

Release 1.1 adds NONZERO and CYCLES (Nihal-TCE Specification, Section 9.5)
as a functional ECO on the routed top of release 1.0. The released files
under ``rtl/``, ``tb/``, ``constraints/`` and ``flow/tce*`` are unchanged;
``make eco-src`` applies ``eco/counters/rtl.patch`` and ``tb.patch`` to a
copy, and ``flow/tce_counters/`` holds the ECO. The stages are as below.

#. The patched RTL is synthesized with the released script and settings.
#. ``eco_patch.py`` compares the released and the patched netlists endpoint
   by endpoint. Random patterns in eight bands of ones' density find most
   changed endpoints, and a combinational equivalence run proves every other
   endpoint equal, each counterexample joining the changed ones (6 rounds).
   194 endpoints changed (the register file's decode, SHAPE, REFUSED and
   request flops, the 32 read data outputs) and 144 registers are new. Their
   fan-in cones in the patched netlist, 547 gates, form the patch.
#. ``eco.tcl`` opens the released routed database, takes out fill and
   decap, adds the patch's gates and the new registers as scan flops under
   their register names, connects the changed endpoints and removes the
   dead old cones (65 cells). The new registers start beside the released
   registers of their unit, the gates at the mean of their neighbours, and
   the legalizer moves the new cells alone, with every released cell locked
   until the repairs are done.
#. The register file's 96 new flops join the fabric clock's leaf of the
   nearest released flop. The counters' 48 flops hang on two new leaf
   buffers (BUFx8) on the input nets of the nearest released leaf buffers.
   The scan enable reaches the new flops through 11 buffers of their own.
   The fabric flops are appended to chain 19 (30 to 126 flops), and the core
   flops two or three to the end of each core chain (longest 309, limit 320),
   with the synchronizer's stages in order and not last.
#. The nets whose pins changed lose their wires (88 released nets), the
   changes are routed incrementally, and the released repair hook buffers
   and pads the new logic with the released cells held at their size. Fill
   and decap return wherever no new cell stands (153,226 back, 488 taken
   out for good), and the gaps are filled again.
#. The final database is written in a session of its own, and the views,
   GDS, hand-off folder and checks follow as for release 1.0.

2. Trials
=========

Each attempt below ran the ECO and the sign-off checks that it touched.

- A structural comparison of the two netlists marked 5,597 endpoints as
  changed, because synthesis rebuilt unchanged logic differently once the
  RTL changed. The functional comparison replaced it.
- Random patterns alone missed the decode of ``access_hit``, which changes
  only for a transfer to 0x010 to 0x01C. The equivalence rounds found it
  and five more registers.
- The first layout missed setup by 440 ps: synthesis built the 32-bit
  saturating increment as one ripple chain behind the 32-input saturation
  test. The patch now steps the cycle count byte by byte, each byte when all
  below it are full, which is the same function within one cycle.
- Gates placed at the mean of all pins of their nets were pulled to the
  middle of the die by ``tok_valid``, which reaches all 16 tiles. Released
  pins now count as drivers only, and new registers start at their unit.
- Flops with escaped brackets in their names were taken for core clock
  flops, and five counter flops were clocked by the fabric clock.
- Leaves behind a clock gate made the new flops gated: equivalence failed on
  23 registers. Only leaves that reach the clock port without a gate serve.
- The repair's legalizer moved three released cells by up to 0.2 um
  (frozen placement failed). The released cells now stay locked through it.
- The new flops' names carried unescaped brackets, and sign-off left 331 of
  their nets without parasitics. They are escaped as in every released name.
- One buffer for all new scan enable pins of a net gave 370 ps of slew
  (limit 320). Buffers now drive 16 flops each.
- Counter flops on released leaves up to 150 um away gave a clock slew of
  72.7 ps at TT (limit 60) and a skew of 97.1 ps; copies of the small
  released leaf buffers gave 81 ps. Two BUFx8 leaves of their own passed.

3. Before and after
===================

The table compares the release 1.0 rebuild (run 3, commit 103c115) with the
ECO on the same routed database (commit 1b14567, 4 threads; run 5 at commit
f76774d gave the same figures, ``runs/signoff_5.rst``). Sign-off figures
are the sign-off command's, own figures those of ``scripts/checks.mk`` on the
flat macro.

==================================  ======================  ======================
Figure                              1.0 (run 3)             1.1 (ECO)
==================================  ======================  ======================
Cells added, removed, moved         --                      709, 65, 0 (sign-off)
Nets rerouted                       --                      957 (ceiling 1,400)
Setup, func, SS (sign-off)          +36.1 ps                +36.1 ps
Setup, func, FF (sign-off)          +224.2 ps               +224.5 ps
Hold, func, SS (sign-off)           +15.5 ps                +15.5 ps
Hold, func and shift, FF            +4.8 ps                 +4.8 ps
Flat setup, func, SS (own)          +23.6 ps                +19.3 ps
Flat hold, func, SS / FF (own)      +16.7 / +5.7 ps         +16.1 / +5.7 ps
Clock insertion, SS / FF (own)      520.3 / 328.6 ps        520.3 / 328.6 ps
Clock skew, SS / FF (own)           93.0 / 68.8 ps          96.9 / 68.8 ps
Clock slew, TT (sign-off)           50.3 ps                 58.0 ps
Full load power, TT (own)           93.8 mW                 94.0 mW
Idle power, of full load (own)      9.8%                    9.9%
Partial load power (own)            59.7%                   59.8%
SLVT share, macro (own)             17.2% of 269,009        17.1% of 269,653
Decap (own)                         621.5 pF                619.8 pF
SLVT share, top's own cells         36.1%                   35.5%
Longest chain, top core clock       306                     309
Chain 19, fabric clock              30                      126
==================================  ======================  ======================

The worst setup and hold paths are the released ones (the bank 6
read-modify-write path and the result skid buffer's scan path), so the ECO
left them as they were. The earliest clock sink is now a counter flop on a
new leaf (423.4 ps against 427.3 ps), which widens the skew at SS by 3.9 ps,
within the limit of 100 ps with 3.1 ps to spare.

4. Not met or not run
=====================

- Release 1.1's views are written with the inputs of each gate timed one by
  one (Section 5). Release 1.0's were written with the layout tool's
  default, so the two releases' views differ in that respect.
- Release 1.0 holds no spare cells, so it could not take a metal-only change;
  this ECO places new cells and reroutes.
- CYCLES saturation (2^32 - 1 cycles) is not reached by the engine's
  testbench. ``make eco-counter-sim`` runs the counter alone past it and
  catches a wrapping and a 24-bit copy (test plan, Section 6.5), but does not
  drive the engine for that long.

5. Views against the layout
===========================

The first hand-off of the patched top failed the check of its Liberty views
against the routed netlist on the hold side of ``ahb_hrdata``. The view's
earliest arc to ``ahb_hrdata[11]`` at SS was 287.9 ps (at the port's load and
the clock pin's transition), where the netlist's earliest path, timed with
the hand-off SDC, arrives 20.9 ps later. The difference did not change with
the derates taken out.

Both paths run from ``u_regfile.shape_columns[3]`` through an inverter, the
new read multiplexer's ``AO332x1`` (``eco_27535``) and the port buffer. The
two timers differ at the ``AO332x1`` alone.

==========================  ==================  ==================
Arc ``A2`` fall to ``Y``     View writer (ps)    Netlist timer (ps)
==========================  ==================  ==================
``eco_27535``, min           39.81               60.17
``output20236`` (buffer)     49.81               50.42
==========================  ==================  ==================

Synthesis tied one net to ``A2`` and ``A3`` and another to ``B2`` and
``B3`` of that gate. The layout tool, which writes the views, times inputs
that carry one net as switching together by default, and gives the gate an
earliest arc about 20 ps shorter than any single-input arc of its table. The
netlist's timer, like any Liberty-based timer, takes the tables one input at
a time. Such gates are common in both releases (2,184 in the 1.0 top's
netlist, 2,327 in 1.1's, 159 of them new), but only in 1.1 does one lie on the
earliest path to a port.

The 1.1 views are now written after a hook that times these inputs one by one
(``flow/tce_counters/views.tcl``), so that the view is timed as the netlist
is. The view's earliest fall arc at ``ahb_hrdata[11]`` rose by 22.1 ps, and
the check passed with judged port differences of -5.89 to +5.30 ps at SS and
-6.05 to +5.36 ps at FF (run 5; ``ahb_hrdata[11]`` hold 224.00 ps in the
view against 223.91 ps in the netlist), and the chip-level timing run gave no
problem. The views of release 1.0 stay as released.
