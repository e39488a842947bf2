.. ===========================================================================
.. spare_cells.rst : spare cells in the routed levels (release 1.3)
.. ===========================================================================

=============================
Spare cells (release 1.3)
=============================

Release 1.3 places spare groups in free sites of the routed tile and top of
release 1.2 (Nihal-TCE Specification, Section 19). The stage is in
``flow/spares/``. Its figures below come from the development run on the
layouts of run 7 (flow of commit 916608d, views and checks in the build
folder of run 7), unless a row names another run. Run 8, a clean rebuild of
commit 31e334b (``runs/signoff_8.rst``), printed the same figures for
release 1.3 and wrote the same sign-off rows.

1. Plan
=======

The plan of each level, as ``flow/spares/spare_plan.py`` reported it
(``build/*_spares/reports/plan.rpt``), is below.

+-------------------------+-----------------------+--------------------------------+
| Figure                  | Tile                  | Top                            |
+=========================+=======================+================================+
| Logic cells             | 14,483                | 37,925                         |
+-------------------------+-----------------------+--------------------------------+
| Groups                  | 24 on the 14 um pitch | 71 on the 35 um pitch, 10      |
|                         |                       | added for reach                |
+-------------------------+-----------------------+--------------------------------+
| Spares, tie cells       | 216 (1.49%), 216      | 729 (1.92%), 729               |
+-------------------------+-----------------------+--------------------------------+
| Fill taken out          | 1,411 fill cells      | 1,098 cells, 1,036 of them     |
|                         |                       | decap                          |
+-------------------------+-----------------------+--------------------------------+
| Fill placed again       | 192 fill cells        | 2,249 cells, 1,123 of them     |
|                         |                       | decap                          |
+-------------------------+-----------------------+--------------------------------+
| Clock cells kept clear, | 226, 158              | 414, 238                       |
| leaf buffers            |                       |                                |
+-------------------------+-----------------------+--------------------------------+
| Dense 5 um bins         | 1                     | 36                             |
+-------------------------+-----------------------+--------------------------------+
| Worst reach (plan)      | 17.93 um, flop        | 34.10 um, oai21                |
+-------------------------+-----------------------+--------------------------------+

The tie routing held 15,478 released nets as 296,703 special shapes in the
tile and 44,341 nets as 900,556 shapes in the top, and routed 216 and 729
tie nets with no violation and no wiring fault.

2. Trials
=========

The trials ran on copies of the 1.2 tile in a scratch folder, before the
plan of Section 19 was reviewed. The release layouts were made after the
review, by the flow of commit 2c53292.

- Routing the tie nets in a normal session, with one tie cell a group (50 tie
  nets then), moved 15 released nets to make way. A first try also limited
  the top routing layer to M3, which sent 4,251 nets with wire above it to
  be routed anew.
- Released wires as obstructions in a scratch session: 2,639 violations
  between held nets and their own obstructions drowned the count, and 10
  real ones remained at three spares whose pins lay under released M2 wires.
- Released wires as special wiring of their nets: the router refused three
  pins with no access point (DRT-0073). The plan then kept spares out of
  sites under released M1 and M2 signal wires and V1 and V2 vias; with two
  such wires allowed the error stayed, with none the flop's own M2 shape
  broke end-of-line spacing to a released wire end just beside it (3
  violations), and an 80 nm margin cleared it.
- An SRAM keep-out of 10 um closed the 20.7 um channels between the facing
  pin edges of a bank pair, where the bank logic lies, and no flop found a
  site. 4 um is used.
- Power, three ties of the spares. The sign-off figure of the tile was
  measured against release 1.2's 4.870689 mW.

+---------------------------------+-----------+-------------+-------------+-----------+
| Tie-off                         | Tie wire  | power_mw    | Leakage     | Switching |
+=================================+===========+=============+=============+===========+
| One tie cell a group, 26 groups | 207 um    | +0.552 uW   | +0.284 uW   | +0.261 uW |
+---------------------------------+-----------+-------------+-------------+-----------+
| One tie cell a spare, 24 groups | 66 um     | +0.337 uW   | +0.262 uW   | +0.072 uW |
+---------------------------------+-----------+-------------+-------------+-----------+
| The same, tie nets at twice the | 85 um     | +0.348 uW   | +0.262 uW   | +0.083 uW |
| spacing                         |           |             |             |           |
+---------------------------------+-----------+-------------+-------------+-----------+

  The switching power rises on released nets, through the coupling of the
  new tie wires to them, since the spares themselves do not switch. The
  second tie-off is the release's. Twice the spacing made the tie wires
  longer and gained nothing.

3. Result
=========

The table gives release 1.2 (run 7) against release 1.3 (development run),
per level. Own checks are marked (own), sign-off figures (sign-off).

+-------------------------------------+----------------------------+----------------------------+
| Figure                              | Release 1.2                | Release 1.3                |
+=====================================+============================+============================+
| Spares, tile and top (each kind:    | none                       | 216 (24 a kind), 729 (81 a |
| inv, buf, nand2, nor2, aoi21,       |                            | kind); 216 and 729 tie     |
| oai21, xor2, ao22, flop)            |                            | cells                      |
+-------------------------------------+----------------------------+----------------------------+
| Cells added, removed, moved,        | (none)                     | tile 432, 0, 0, 0; top     |
| resized (sign-off)                  |                            | 1,458, 0, 0, 0             |
+-------------------------------------+----------------------------+----------------------------+
| Nets rerouted (sign-off)            | (none)                     | tile 216, top 729, the new |
|                                     |                            | tie nets alone; every      |
|                                     |                            | layer item 0 changes       |
|                                     |                            | outside ``spare_*``        |
+-------------------------------------+----------------------------+----------------------------+
| Tie wire                            | none                       | tile 65.9 um (M2 56.1, M3  |
|                                     |                            | 9.7), top 221.4 um (M2     |
|                                     |                            | 188.1, M3 33.3)            |
+-------------------------------------+----------------------------+----------------------------+
| Reach, worst kind (own)             | (none)                     | tile 17.93 um (flop), top  |
|                                     |                            | 34.10 um (oai21); bounds   |
|                                     |                            | 18 and 35 um               |
+-------------------------------------+----------------------------+----------------------------+
| Decap of the top (own)              | 619.8 pF                   | 617.0 pF in 129,737 cells: |
|                                     |                            | 5.07 pF taken out, 2.26 pF |
|                                     |                            | placed again; the tile has |
|                                     |                            | no decap                   |
+-------------------------------------+----------------------------+----------------------------+
| Leakage at TT, macro (own)          | 505.74 uW                  | 510.82 uW (tile 29.88, top |
|                                     |                            | 32.74)                     |
+-------------------------------------+----------------------------+----------------------------+
| Leakage at TT by class, macro (own) | SLVT 221.65, LVT 270.79,   | SLVT 221.65, LVT 275.88,   |
|                                     | RVT 13.30 uW               | RVT 13.30 uW               |
+-------------------------------------+----------------------------+----------------------------+
| Leakage at SS, FF, macro (own)      | 4,171.9, 298.7 uW          | 4,215.1, 301.6 uW          |
+-------------------------------------+----------------------------+----------------------------+
| Full-load power at TT (own)         | 92.0214 mW                 | 92.0287 mW                 |
+-------------------------------------+----------------------------+----------------------------+
| Idle, partial load (own)            | 9.7%, 59.7%                | 9.7%, 59.7%                |
+-------------------------------------+----------------------------+----------------------------+
| Sign-off power_mw                   | tile 4.870689, top         | tile 4.871026, top         |
|                                     | 242.993210                 | 242.999536                 |
+-------------------------------------+----------------------------+----------------------------+
| Setup at SS (sign-off)              | tile +14.621, top +13.284  | tile +14.477, top +13.292  |
|                                     | ps                         | ps                         |
+-------------------------------------+----------------------------+----------------------------+
| Hold at FF (sign-off)               | tile +5.192, top +4.784 ps | tile +5.191, top +4.784 ps |
+-------------------------------------+----------------------------+----------------------------+
| Flat timing, func (own)             | setup SS +12.1, hold SS    | the same                   |
|                                     | +17.5, hold FF +5.7 ps     |                            |
+-------------------------------------+----------------------------+----------------------------+
| Flat timing, shift (own)            | setup SS +409.3, hold FF   | setup SS +410.0, hold FF   |
|                                     | +5.7 ps                    | +5.7 ps                    |
+-------------------------------------+----------------------------+----------------------------+
| Clock insertion, skew (own)         | 520.3, 96.9 ps SS; 328.6,  | the same                   |
|                                     | 68.8 ps FF                 |                            |
+-------------------------------------+----------------------------+----------------------------+
| Static IR drop (sign-off)           | tile 0.33%, top 1.42%      | the same                   |
+-------------------------------------+----------------------------+----------------------------+
| Scan shift (own)                    | 0 mismatches               | 0 of 151,417 (tile), 0 of  |
|                                     |                            | 2,802,699 (top)            |
+-------------------------------------+----------------------------+----------------------------+
| Views against layout, chip timing   | pass, 0 problems           | pass, ports as 1.2 to 0.01 |
| (own)                               |                            | ps; 0 problems at SS and   |
|                                     |                            | FF                         |
+-------------------------------------+----------------------------+----------------------------+

The tile's setup at SS falls by 0.14 ps, on its export data outputs, and the
top's rises by 0.01 ps; both stay above the 12 ps guard band. The SS
leakage rises 43.2 uW, below the 77.9 uW that 465 groups leak at SS in the
worst input state.

The own reach check (``make sp-reach``) read each map against its routed
DEF. Its bad case (``make sp-reach-bad``) takes group ``spare_g005`` out of
the tile's map and ``spare_g040`` out of the top's, and failed as it must:

::

    reach tce_tile  flop     23 spares, worst  23.81 um at input1036 (bound 18.0 um), 4 cells beyond, missed
    reach tce       nor2     80 spares, worst  45.47 um at rebuffer23171 (bound 35.0 um), 51 cells beyond, missed

4. Flat timing check
====================

The flat check read full-adder arcs inside some tile copies about 12 ps
slower than the tile's own timer and OpenSTA (Section 3 of
``runs/leakage_recovery.rst``). The cause lies in the layout tool: in the
flat session it times a few gates of some tile copies as if inputs on
different nets switched together, where the tile alone and the other 15
copies time them one input at a time. ``report_dcalc`` from A to CON of
``FAx1`` ``_16039_`` in ``g_tile[2]`` at SS shows it on the 1.2 netlists:

::

    both sessions:  A v -> CON ^   Ceff=1.473   input_net_transition = 62.124   Table value = 41.016
    flat only:      Inputs that switch together: delay 11.605, slew 13.393

With the 1.05 derate this is 43.07 ps on the tile against 55.25 ps flat. A
scan of every arc of the 16 copies against the tile alone found eight such
arcs on six gates in ``g_tile[0]``, ``[2]``, ``[4]``, ``[9]`` and ``[15]``.
Parasitics, slews, library binding, derates and SPEF units were ruled out,
and the marking stays with no SPEF read. The tool offers only a global
switch, so the check now turns joint timing of inputs off through its hook
and times each input alone, as sign-off's timer does; it fails where the hook
is missing, and was seen to fail with an empty hook folder. The example path
(``mul_row`` to ``window`` in ``g_tile[2]``) reads +80.09 ps after the fix
against +58.91 ps before, as OpenSTA reads it. The release 1.2 mend step
keeps its released inputs, so its 13 cells stay taken back.

The flat figures, WNS in ps with no failing endpoint, before and after the
fix:

+---------------------+------------+------------+------------+------------+
| Figure              | 1.2 before | 1.2 after  | 1.3 before | 1.3 after  |
+=====================+============+============+============+============+
| setup, func, SS     | 12.1       | 12.1       | 12.1       | 12.1       |
+---------------------+------------+------------+------------+------------+
| hold, func, SS      | 17.5       | 17.5       | 17.5       | 17.5       |
+---------------------+------------+------------+------------+------------+
| setup, func, FF     | 210.9      | 210.9      | 210.9      | 210.9      |
+---------------------+------------+------------+------------+------------+
| hold, func, FF      | 5.7        | 5.7        | 5.7        | 5.7        |
+---------------------+------------+------------+------------+------------+
| setup, shift, SS    | 409.3      | 409.3      | 410.0      | 410.0      |
+---------------------+------------+------------+------------+------------+
| hold, shift, SS     | 17.5       | 17.5       | 17.5       | 17.5       |
+---------------------+------------+------------+------------+------------+
| setup, shift, FF    | 645.5      | 645.5      | 645.5      | 645.5      |
+---------------------+------------+------------+------------+------------+
| hold, shift, FF     | 5.7        | 5.7        | 5.7        | 5.7        |
+---------------------+------------+------------+------------+------------+

The worst flat paths lie elsewhere, so the figures do not move; only paths
inside the marked copies do. Had the check timed inputs alone when release
1.2 was made, its mend step would have found nothing under the guard band.

5. Not done
===========

- Full-load power at TT stands 7.31 uW above release 1.2's, against 5.08 uW
  of spare leakage as the own check measures it and 7.10 uW in the worst
  input state; the excess is switching power of released nets through the
  tie wires' coupling. It stands in ``signoff/pending``. The sign-off
  power figures meet their goals.
- No trial metal-only change was made on a spare, so the later-use method of
  Section 19.7 and the thin paths of Section 19.1 are untried.
- The spare flops' distance to their clock leaf is not checked by an own
  check; the plan seeks a leaf within 8 um.
- The arc scan of the flat check ran at SS in func mode alone.
