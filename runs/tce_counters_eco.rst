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
ECO on the same routed database (commit 1b14567, 4 threads). Sign-off figures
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

- The hand-off view check fails at the patched top: the Liberty view's
  minimum clock-to-output arcs at ``ahb_hrdata`` lie up to 20.9 ps (SS) and
  10.6 ps (FF) below the netlist's, against a tolerance of 10 ps, so the view
  is pessimistic for hold on those ports, whose hold slack is about 200 ps.
  The netlist's minimum path to ``ahb_hrdata[11]`` now runs through the new
  read multiplexer (314.7 ps). A view written from the constraints without
  their derates gives the same hold figures (the difference stays at
  20.9 ps), so the derates do not cause it; its cause in the view writer was
  not found. The item stands in ``signoff/pending``.
- Release 1.0 holds no spare cells, so it could not take a metal-only change;
  this ECO places new cells and reroutes.
- CYCLES saturation (2^32 - 1 cycles) is not reached in simulation.
