.. ==========================================================================
.. release_notes.rst : releases 1.0 to 1.5 of the Nihal-TCE macro
.. ==========================================================================

=======================
Nihal-TCE Release Notes
=======================

Release 1.0 delivers the Nihal-TCE macro ``tce`` as one ASAP7 hard macro at
1.0 GHz: 16 placements of the hardened tile ``tce_tile`` and the top with 20
SRAMs ``fakeram_256x128``, built from the RTL frozen at commit a465cfa. Every
file below is rebuilt by make from commit 103c115, whose whole sign-off
run is recorded in ``runs/signoff_3.rst``.

1. Delivered
============

``make handoff`` writes the hand-off folder ``build/handoff`` with the files
below and a manifest that names the commit they were built from.

+----------------------------+-------------------------------------------------------------+
| File                       | Content                                                     |
+============================+=============================================================+
| ``tce.gds``, ``tce.lef``   | Layout of the macro, merged with the tile layouts, and its  |
|                            | abstract. The SRAMs stay empty cells in the GDS.            |
+----------------------------+-------------------------------------------------------------+
| ``tce_ss.lib``,            | Timing views at SS and FF, with each clock's insertion      |
| ``tce_ff.lib``             | delay as clock tree paths                                   |
+----------------------------+-------------------------------------------------------------+
| ``tce.v``, ``tce_ss.spef``,| Netlist and parasitics of the routed top                    |
| ``tce_ff.spef``            |                                                             |
+----------------------------+-------------------------------------------------------------+
| ``tce_tile.*``             | The same views of the tile, with TT as well                 |
+----------------------------+-------------------------------------------------------------+
| ``*_func_*.sdc``,          | Stand-alone constraints for each level, mode and corner,    |
| ``*_shift_*.sdc``          | with the port budgets as numbers                            |
+----------------------------+-------------------------------------------------------------+

The integration notes tell how to load the views and what the chip-level
timing run read and found.

2. Figures
==========

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 103c115, with 4 threads and the sign-off command
1.6d.

The table below gives each target with its figure. Sign-off figures are the
sign-off command's, and own figures come from the project's scripts on the
same layouts.

==============================  ====================  =========================================
Target                          Limit                 Measured
==============================  ====================  =========================================
Sign-off, tile and top          SIGNOFF PASS          PASS, 27 and 30 checks; release runs PASS
Core clock, SS, 5% OCV          1.0 ns, slack >= 0    tile +14.6 ps, top +36.1 ps (sign-off)
Hold at FF                      slack >= 0            tile +5.3 ps, top +4.8 ps (sign-off)
Flat timing, func and shift     slack >= 0            setup +23.6 ps, hold +5.7 ps (own)
Clock insertion, SS and FF      <= 595 ps             520.3 ps, 328.6 ps (own)
Clock skew, SS and FF           <= 100 ps             93.0 ps, 68.8 ps (own)
Idle and partial load power     <= 15%, <= 65%        9.8%, 59.7% of 93.8 mW at TT (own)
SLVT share                      <= 32% of cells       17.2% of 269,009 cells (own)
Scan chains                     <= 320 flops          tile 297, top 306; shift 0 mismatches
Dense throughput                >= 250 MACs/cycle     252.29 (testbench)
Sparse efficiency               >= 95%                99.84% (testbench)
Outline                         <= 175,000 um2        581.472 x 290.79 um, 2.00:1
Channels                        <= 12 um              10.0 um (own)
IR drop per rail                3% (tile 1, top 2)    tile 0.33%, top 1.43% (sign-off)
Mutants                         85% all, 70% control  top 96.7%, 100%; tile 100%, 90%
Views against layout            10 ps, 2 ps           ports -9.98 to +5.36 ps, insertion 0.21 ps
==============================  ====================  =========================================

3. Open items
=============

Nothing stands on the pending list, and no target is missed. The points below
are limits of what was checked, listed so that integration can weigh them.

- The SRAM ``fakeram_256x128`` has a typical timing view only and no layout.
  Its timing takes twice the derate, and paths, power and IR drop that rest on
  it are estimates. The own power ratios leave the SRAMs out.
- Three mutants survive and are argued equivalent in the test plan, not
  proved: the top's weight-slot decode (16) and the tile's export FIFO write
  pointer and weight strobe reset (91, 94).
- The skew of 93.0 ps at SS leaves 7 ps to the limit. Each tile's own flops
  span 44 ps of it, which the tile's tree sets and the top cannot change.
- The view check passed with the top's func ports within 6.24 ps of the
  netlist, against the limit of 10 ps. In shift, which it judges one way, the
  tile's view is up to 23.7 ps more pessimistic than the netlist, because the
  netlist run leaves the flops behind clock gates unclocked there.
- In shift, OpenSTA drops the clock arc of a clock gate whose test enable is
  held at 1 by case analysis, so a chip-level shift run in OpenSTA leaves the
  flops behind the macro's clock gates unclocked.
- The chip-level timing run covers func mode with set clock branches and no
  chip wires or on-chip variation of the chip's own.
- The DRC deck of the sign-off command ran on 354 of the top's 1,770 windows
  and on 36 of the tile's 54, drawn by its seed.

4. Release 1.1
==============

Release 1.1 adds two read-only registers, NONZERO (0x010) and CYCLES (0x014),
with the nonzero activations and the core clock cycles of the last completed
layer (Nihal-TCE Specification, Section 9.5). It was made as an ECO on the
routed top of release 1.0: the tile, the ports, the pins, the outline and the
clock tree's cells and places are those of 1.0, and the released files under
``rtl/``, ``tb/``, ``constraints/`` and the released flows rebuild 1.0
unchanged. The RTL and testbench changes are patches in ``eco/counters/``,
and ``runs/tce_counters_eco.rst`` records the ECO with a before-and-after
table. ``make eco-handoff`` writes ``build/handoff_1.1`` with the same files
as the 1.0 folder, the top's built from the ECO's layout, and a manifest that
names release 1.1.

4.1 Figures
-----------

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit f76774d (run 5, ``runs/signoff_5.rst``), which rebuilt
release 1.0 with its recorded figures and then the ECO. The table below gives
the ECO's figures from its sign-off configuration
(``signoff/tce_counters.toml``, the locked limits of ``tce`` with a frozen
table and goals of its own) and from the own checks on the patched macro.

==============================  ====================  =========================================
Target                          Limit                 Measured
==============================  ====================  =========================================
Cells added                     <= 1,200 (twice 600)  709, with 65 dead cells removed (sign-off)
Cells moved                     0 apart from fill     0 (sign-off)
Nets rerouted                   <= 1,400              957 (sign-off)
Frozen                          ports, pins, order,   held (sign-off)
                                outline, placement,
                                clock tree
Core clock, SS, 5% OCV          slack >= 0            +36.1 ps (sign-off)
Hold at FF                      slack >= 0            +4.8 ps (sign-off)
Flat timing, func and shift     slack >= 0            setup +19.3 ps, hold +5.7 ps (own)
Clock insertion, SS and FF      <= 595 ps             520.3 ps, 328.6 ps (own)
Clock skew, SS and FF           <= 100 ps             96.9 ps, 68.8 ps (own)
Idle and partial load power     <= 15%, <= 65%        9.9%, 59.8% of 94.0 mW at TT (own)
SLVT share                      <= 32% of cells       17.1% of 269,653 cells, top 35.5% (own)
Scan chains                     <= 320 flops          top 309 and 126; shift 0 mismatches
Mutants                         85% all, 70% control  96.7%, 100% (the released survivor)
Views against layout            10 ps, 2 ps           ports -9.98 to +5.36 ps, insertion 0.22 ps
Cycle counter to saturation     no error, faults      23 checks, 0 errors; 2 of 2 faults caught
                                caught
Chip-level timing               no problem            0 problems at SS and FF
==============================  ====================  =========================================

``signoff run signoff/tce_counters.toml --release`` ends in SIGNOFF PASS
with 32 checks, the record compared.

4.2 Open items and limits
-------------------------

- The 1.1 views time the inputs of a gate that carry one net one by one, as
  the netlist is timed from the cells' tables. 1.0's were written with the
  layout tool's default, which times them as switching together (integration
  notes, Section 10).
- The clock skew at SS rose from 93.0 to 96.9 ps, 3.1 ps within the limit,
  because the counters' flops on their two new leaf buffers are now the
  earliest sinks.
- Release 1.0 holds no spare cells, so it could not take a metal-only change.
- CYCLES saturation at 2^32 - 1 cycles is checked on the counter alone
  (``make eco-counter-sim``), not through the engine's ports.
- The open items of release 1.0 above stand for 1.1 as well.

5. Release 1.2
==============

Release 1.2 lowers the macro's leakage by swapping data-path cells of the
routed tile (release 1.0) and top (release 1.1) to a higher threshold class
where their paths have slack (Nihal-TCE Specification, Section 18). Function,
RTL, testbench, pins, outline, placement, clock tree and routing are those
of release 1.1, and the files of releases 1.0 and 1.1 still rebuild them
unchanged. ``flow/vt_recovery/`` holds the stage, and
``runs/leakage_recovery.rst`` records it with its trials and a
before-and-after table. ``make vt-handoff`` writes ``build/handoff_1.2``
with the same files as the 1.1 folder, both levels' built from the swapped
layouts, and a manifest that names release 1.2.

5.1 Figures
-----------

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 63f12a3 (run 7, ``runs/signoff_7.rst``), which rebuilt
releases 1.0 and 1.1 with their recorded figures and then release 1.2, with
SIGNOFF PASS at all five configurations. An earlier rebuild of commit
4903414 (run 6, ``runs/signoff_6.rst``) had merged the 1.2 top's GDS before
the swapped tile's LEF was written; commit c4f62a5 fixed that rule, and run
7 gave the figures of run 6 and of its rerun after the fix (run 6b) again.
The table below gives the targets of release 1.2, from its sign-off
configurations (``signoff/tce_tile_recovery.toml`` and
``signoff/tce_recovery.toml``, the locked limits of each level with a frozen
table and goals of their own) and from the own checks.

==============================  ====================  =========================================
Target                          Limit                 Measured
==============================  ====================  =========================================
Leakage at TT, macro            30% below 1.1's       505.7 against 776.0 uW, 34.8% below (own)
Full-load power at TT           not above 94.0 mW     92.0 mW (own)
Idle, partial load power        <= 15%, <= 65%        9.7%, 59.7% (own)
SLVT share, macro and top       below 1.1's, <= 32%   8.5% (17.1%), top 2.6% (35.5%) (own)
Setup at SS                     >= 12 ps              tile +14.6, top +13.3 ps (sign-off), flat
                                                      +12.1 ps (own)
Hold at FF                      >= 0                  tile +5.2, top +4.8 ps (sign-off), flat
                                                      +5.7 ps (own)
Clock insertion, skew           unchanged, <= 595,    520.3, 96.9 ps SS; 328.6, 68.8 ps FF,
                                <= 100 ps             as 1.1 (own)
Cells added, removed, moved     0                     0, 0, 0 (sign-off)
Nets rerouted                   0                     0 (sign-off)
Sign-off power_mw               not above 1.1's       tile 4.8707 (4.9537), top 242.99 (244.88)
Cells resized                   no limit              tile 1,944, top 16,901 (sign-off)
Scan shift                      no mismatch           0 of 2,802,699 top, 0 of 151,417 tile
Views against layout            10 ps, 2 ps           ports -6.53 to +6.20 ps, insertion 0.22 ps
Chip-level timing               no problem            0 problems at SS and FF
==============================  ====================  =========================================

5.2 Open items and limits
-------------------------

- The registers keep their LVT cells, which leak 45% of the 1.2 total,
  because a swap would move the clock arrivals.
- The swap stage times the tile's ports 25 to 29 ps below sign-off, so the
  cells on those paths keep their class.
- Release 1.0 holds no spare cells, and neither 1.1 nor 1.2 adds any. Release
  1.3 closes this item.
- The open items of releases 1.0 and 1.1 above stand for 1.2 as well.

6. Release 1.3
==============

Release 1.3 places spare cells in free sites of the routed tile and top of
release 1.2, tied off and routed, so that a later fix can be made in metal
alone (Nihal-TCE Specification, Section 19). Each level holds groups of
nine LVT spares (inverter, buffer, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and
a scan flop), each with a tie cell of its own: 24 groups in each tile and 81
in the top, 4,185 spares in the macro. No released cell moves or changes
and no released wire changes; fill and decap are taken out only where a
spare stands. Function, RTL, testbench, pins, outline, clock tree and scan
chains are those of release 1.2, and the files of releases 1.0 to 1.2 still
rebuild them unchanged. ``flow/spares/`` holds the stage, and
``runs/spare_cells.rst`` records it with its trials and a before-and-after
table. ``make sp-handoff`` writes ``build/handoff_1.3`` with the files of
the 1.2 folder, both levels' built from the layouts with spares, the two
spare maps, and a manifest that names release 1.3.

6.1 Figures
-----------

The table below gives the targets of release 1.3, from its sign-off
configurations (``signoff/tce_tile_spares.toml`` and
``signoff/tce_spares.toml``) and from the own checks. They were measured in
the development run that ``runs/spare_cells.rst`` records and again, equal,
in ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
31e334b (run 8, ``runs/signoff_8.rst``), which rebuilt releases 1.0 to 1.2
with their recorded figures and then release 1.3, with SIGNOFF PASS at all
seven configurations.

==============================  =======================  =========================================
Target                          Limit                    Measured
==============================  =======================  =========================================
Spares per level, every kind    plan's count             tile 216, top 729, nine kinds each
Reach of each kind              18 um tile, 35 um top    worst 17.93 um tile, 34.10 um top (own)
Cells moved, resized            0                        0, 0 (sign-off)
Released nets rerouted          0                        0; the figure counts the 216 and 729 new
                                                         tie nets (sign-off)
Cells removed                   fill and decap under     1,411 fill (tile), 1,098 with 1,036 decap
                                the spares               (top), listed in the plan
Clock tree, scan chains         unchanged                520.3 / 96.9 ps SS, 328.6 / 68.8 ps FF;
                                                         0 scan mismatches (own)
Setup at SS                     >= 10 ps                 tile +14.5, top +13.3 ps (sign-off); flat
                                                         +12.1 ps (own)
Hold at FF                      >= 0                     tile +5.2, top +4.8 ps (sign-off); flat
                                                         +5.7 ps (own)
Leakage at TT, macro            <= 543.2 uW              510.8 uW, spares 5.1 uW (own)
Full-load power at TT           1.2's + spares' leakage  92.0287 against 92.0214 mW, 7.3 uW over
                                                         1.2 (missed, see 6.2)
Idle, partial load power        <= 15%, <= 65%           9.7%, 59.7% (own)
Sign-off power_mw               1.2's + spares' leakage  tile 4.871026 (limit 4.871056), top
                                                         242.999536 (limit 243.000307)
Decap                           listed                   top 617.0 pF (1.2: 619.8 pF), 2.8 pF net
                                                         taken out
==============================  =======================  =========================================

6.2 Open items and limits
-------------------------

- Full-load power at TT rises by 7.3 uW, against 5.1 uW of spare leakage as
  measured (7.1 uW in the worst input state). The rest is switching power of
  released nets, through their coupling to the new tie wires. Three
  tie-offs were tried (``runs/spare_cells.rst``, Section 2), and the item
  stands in the pending list.
- The thinnest paths of the named control logic (14.6 to 39.4 ps) are not
  served at the reach bound (Nihal-TCE Specification, Section 19.3).
- The registers keep LVT and hold 45% of the leakage, and the tile's port
  paths keep their class, as in release 1.2.
- The open items of the earlier releases above stand for 1.3 as well.

7. Release 1.4
==============

Release 1.4 adds the framing check: the engine reads ``act_tlast`` and sets
STATUS bit 2, FRAMING, when a taken activation beat's ``act_tlast``
disagrees with the layer's beat count (Nihal-TCE Specification, Section
9.6). The layer runs on unchanged. The change is made in metal alone on 23
spares of the routed 1.3 top: every cell of release 1.3 keeps its place,
size, class and fill, and the tile keeps its 1.3 views (Section 20). The RTL
and testbench changes are patches in ``eco/framing/``, applied after the
1.1 patches to a copy, and the stage is in ``flow/tce_framing/``;
``runs/framing_change.rst`` records it. The limit of release 1.3 "no trial
metal-only change" is closed.

7.1 Figures
-----------

The table gives the targets of release 1.4, from its sign-off configuration
(``signoff/tce_framing.toml``) and the own checks, in the development run
that ``runs/framing_change.rst`` records. Its sign-off run with ``--record``
and its release run both ended in SIGNOFF PASS (31 and 32 checks); sign-off's
``power_mw`` read 243.009044 mW against the goal of 243.056686 mW, and the
static IR drop 1.42%, as in release 1.3.

==============================  =======================  =========================================
Target                          Limit                    Measured
==============================  =======================  =========================================
Equivalence                     pass                     ``equiv`` against the resynthesized
                                                         patched RTL passes (sign-off)
Frozen from 1.3                 held                     ports, pins, pin order, outline, base
                                                         layers, M8, V7, M9, V8 (sign-off)
Cells added, removed, moved,    0 each                   0, 0, 0, 0 (sign-off goals)
resized
Nets rerouted                   plan: 65                 65: 43 routed, 22 tie nets cleared
Setup at SS                     >= 10 ps                 top +13.3 ps (sign-off), flat +11.6 ps
                                                         (own)
Hold at FF and SS               >= 0                     top +4.8 and +15.5 ps (sign-off), flat
                                                         +5.7 and +17.5 ps (own)
Clock insertion, skew           <= 595 ps, <= 100 ps     520.3 / 96.4 ps SS, 328.6 / 68.8 ps FF
                                                         (own)
Scan                            <= 320 flops             longest chain 309; 0 shift mismatches
Full-load power at TT           1.3's + 57.15 uW share   92.0385 mW (+9.8 uW) (own)
Idle, partial load power        <= 15%, <= 65%           9.7%, 59.7% (own)
Views against layout, chip      pass                     pass; ``act_tlast`` arcs present
timing
Function                        pass                     12 runs pass; 10 faults fail their runs;
                                                         62 of 64 mutants caught, 2 argued
==============================  =======================  =========================================

7.2 Open items and limits
-------------------------

- The router lays each touched net again as a whole, so 413 released
  endpoints lose more than 1 ps of setup at SS (28.9 ps at most, on the
  read data), all explained by cause in the record, and M7 and V6 lose
  five vias.
- Both resets at once are tested at one phase only, and a layer that ends
  while ``hresetn`` is asserted is not shown (Section 9.6).
- The reach bound of Section 19.3 no longer holds around the used groups.
- The open items of the earlier releases stand for 1.4 as well.


8. Release 1.5
==============

Release 1.5 mends two faults at the resets (Nihal-TCE Specification,
Sections 9.2, 9.6 and 21). ``act_tready`` and ``wgt_tready`` now go low at
the 3rd ``clk`` edge after ``rst_n`` falls, one edge before the feeder and
loader are reset, so a ``wgt_`` beat is no longer taken at the 4th edge and
lost; every release before took it there. FRAMING reads 0 after power-up
with both resets at their minimum lengths, and 0 after a core reset that
aborts a layer once BUSY reads 0; in release 1.4 it could read a flag from
before the resets. The change is made in metal alone on three spares of the
routed 1.4 top, with six input pins moved, and the tile keeps its 1.3
views. The RTL and testbench changes are patches in ``eco/resets/``, applied
after those of 1.1 and 1.4, and the stage reuses the change script of
release 1.4 with the lists in ``eco/resets/``; ``runs/reset_mend.rst``
records it.

8.1 Figures
-----------

The table gives the targets of release 1.5, from its sign-off configuration
(``signoff/tce_resets.toml``) and the own checks, in the development run
that ``runs/reset_mend.rst`` records. Its sign-off run with ``--record``
and its release run both ended in SIGNOFF PASS (31 and 32 checks);
sign-off's ``power_mw`` read 243.009141 mW against the goal of 243.021314
mW, and the static IR drop 1.42%, as in release 1.4.

==============================  =======================  =========================================
Target                          Limit                    Measured
==============================  =======================  =========================================
Sign-off                        SIGNOFF PASS             PASS, 31 checks; ``--release``
                                                         PASS, 32 checks, record compared
Equivalence                     pass                     ``equiv`` against the resynthesized
                                                         patched RTL passes (sign-off)
Frozen from 1.4                 held                     ports, pins, pin order, outline, base
                                                         layers, M7 to M9, V6 to V8 (sign-off)
Cells added, removed, moved,    0 each                   0, 0, 0, 0 (sign-off goals)
resized
Nets rerouted                   plan: 11                 11: 9 routed, 2 tie nets cleared
Setup at SS                     >= 10 ps                 top +13.3 ps (sign-off), flat +11.6 ps
                                                         (own)
Hold at FF and SS               >= 0                     top +4.8 ps at FF (sign-off), flat +5.7
                                                         and +17.5 ps (own)
Reset crossings                 500 ps                   314 and 371 ps to spare at SS (sign-off)
Clock insertion, skew           <= 595 ps, <= 100 ps     520.3 / 96.3 ps SS, 328.6 / 68.8 ps FF
                                                         (own)
Scan                            <= 320 flops             longest chain 309; 0 shift mismatches
Full-load power at TT           1.4's + 12.27 uW share   92.0386 mW (+0.10 uW) (own)
Idle, partial load power        <= 15%, <= 65%           9.7%, 59.7% (own)
Views against layout, chip      pass                     pass; 0 problems at SS and FF
timing
Function                        pass                     12 runs pass and 3 new runs fail on 1.4;
                                                         5 faults fail their runs; 76 of 78
                                                         mutants caught, 2 argued
==============================  =======================  =========================================

8.2 Open items and limits
-------------------------

- The margin that the 500 ps bound keeps for the flag's clear rests on
  static timing; the simulation shows the order of the two clears only
  where a ``clk`` edge meets an ``hclk`` edge.
- Where the specification allows either FRAMING value near a reset, the
  testbench accepts both.
- The reach bound of Section 19.3 is missed around the used groups for more
  kinds than in release 1.4.
- Releases 1.0 to 1.4 keep their behaviour at the resets; their scripts and
  patches stay in the tree and are rebuilt by ``make signoff``.
- The open items of the earlier releases stand for 1.5 as well.
