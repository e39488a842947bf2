.. ===========================================================================
.. leakage_recovery.rst : threshold swap on the routed levels (release 1.2)
.. ===========================================================================

=====================================
Leakage recovery (release 1.2)
=====================================

1. Starting point
=================

Release 1.1 was measured before any swap, on the layouts of run 6
(``runs/signoff_6.rst``), with
the power analysis that gives the power ratios (``make leakage-1.1``:
``scripts/power_breakdown.tcl`` on the flat macro with the workload's
activity, 99.4% of the pins annotated). The standard cells leak 776.0 uW at
TT, 61.7% of it in SLVT cells. Power per level and group at TT is below, in
mW, with leakage in uW.

+------------------+---------------+---------+----------+-----------+----------+--------+
| Level            | Group         | Cells   | Internal | Switching | Leakage  | Total  |
+==================+===============+=========+==========+===========+==========+========+
| One tile         | clock network | 226     | 0.215    | 0.391     | 1.46     | 0.607  |
|                  +---------------+---------+----------+-----------+----------+--------+
|                  | registers     | 4,447   | 1.574    | 0.180     | 13.12    | 1.767  |
|                  +---------------+---------+----------+-----------+----------+--------+
|                  | combinational | 9,810   | 1.201    | 1.773     | 21.03    | 2.995  |
+------------------+---------------+---------+----------+-----------+----------+--------+
| 16 tiles         | all           | 231,728 | 47.838   | 37.506    | 569.81   | 85.914 |
+------------------+---------------+---------+----------+-----------+----------+--------+
| Top's own cells  | clock network | 414     | 0.760    | 1.075     | 3.39     | 1.838  |
|                  +---------------+---------+----------+-----------+----------+--------+
|                  | registers     | 5,978   | 1.346    | 0.095     | 17.89    | 1.459  |
|                  +---------------+---------+----------+-----------+----------+--------+
|                  | combinational | 31,533  | 1.548    | 3.008     | 184.88   | 4.741  |
+------------------+---------------+---------+----------+-----------+----------+--------+
| Macro            | all           | 269,653 | 51.492   | 41.684    | 775.97   | 93.952 |
+------------------+---------------+---------+----------+-----------+----------+--------+

A register's clock-pin internal power is counted with the register, since
the analysis gives power per cell. The clock network is the timer's clock
group (198 buffers and 28 gates a tile, 391 and 23 in the top). Decap, tap
and fill cells have no Liberty model and are left out; the top holds 129,650
decap cells. The SRAMs (56.5 mW) are subtracted.

Leakage by class, with cell count and area, is below at TT, and at SS (0.63
V, 100 C) and FF (0.77 V, 0 C) for information.

+-----------------+-------+---------+------------+----------+----------+---------+
| Level           | Class | Cells   | Area (um2) | TT (uW)  | SS (uW)  | FF (uW) |
+=================+=======+=========+============+==========+==========+=========+
| One tile        | SLVT  | 2,045   | 231.65     | 18.57    | 113.86   | 11.87   |
|                 | LVT   | 7,050   | 1,996.24   | 16.58    | 160.56   | 9.02    |
|                 | RVT   | 5,388   | 527.56     | 0.46     | 6.61     | 0.34    |
+-----------------+-------+---------+------------+----------+----------+---------+
| Top's own cells | SLVT  | 13,472  | 1,511.42   | 181.57   | 1,129.94 | 115.34  |
|                 | LVT   | 10,850  | 2,677.50   | 23.15    | 225.95   | 12.54   |
|                 | RVT   | 13,603  | 1,270.60   | 1.44     | 21.18    | 1.01    |
+-----------------+-------+---------+------------+----------+----------+---------+
| Macro           | SLVT  | 46,192  | 5,217.77   | 478.65   | 2,951.68 | 305.23  |
|                 | LVT   | 123,650 | 34,617.26  | 288.44   | 2,794.89 | 156.81  |
|                 | RVT   | 99,811  | 9,711.61   | 8.87     | 126.93   | 6.47    |
+-----------------+-------+---------+------------+----------+----------+---------+

Every register is LVT. The worst setup slack at SS through each SLVT and LVT
cell, as the swap stage times it (``make vt-measure``), is counted below by
bin, in ps. The estimate made from it is in the Nihal-TCE Specification,
Section 18.2.

=====  =====  ========  =====  =====  ======  ======  ======  =======  =======  ======  =======
Level  Class  Role      < 0    0-12   12-20   20-50   50-100  100-200  200-400  >= 400  untimed
=====  =====  ========  =====  =====  ======  ======  ======  =======  =======  ======  =======
Tile   SLVT   data      15     560    92      359     861     157      1        0       0
Tile   LVT    data      1      13     14      247     1,312   703      87       0       0
Tile   LVT    register  3      165    236     173     183     2,909    773      5       0
Tile   LVT    clock     9      17     0       6       90      104      0        0       0
Top    SLVT   data      0      0      5       56      118     3,858    3,662    5,726   0
Top    SLVT   clock     0      0      0       0       2       15       5        25      0
Top    LVT    data      0      0      9       7       9       1,019    2,306    1,336   14
Top    LVT    register  0      0      4       14      8       594      2,491    2,867   0
Top    LVT    clock     0      0      13      10      13      32       29       75      0
=====  =====  ========  =====  =====  ======  ======  ======  =======  =======  ======  =======

A clock cell's slack is that of its enable pin, where it has one. All 124
endpoints of the tile under 12 ps on the stage are output ports, which the
stage reads 25 to 29 ps below sign-off, so the 575 SLVT cells under 12 ps
lie on port paths. Gates with two or more inputs
on one net, which no swap can mend, are counted below at TT.

+-----------------+--------+------------+--------------+------------------------------+
| Level           | Gates  | Area (um2) | Leakage (uW) | Most common                  |
+=================+========+============+==============+==============================+
| One tile        | 1,551  | 204.08     | 0.94         | AO32x1 (1,001), OA332x1      |
|                 |        |            |              | (428)                        |
+-----------------+--------+------------+--------------+------------------------------+
| Top's own cells | 2,327  | 326.68     | 5.30         | OA331x1 (920), AO32x1 (670)  |
+-----------------+--------+------------+--------------+------------------------------+
| Macro           | 27,143 | 3,591.90   | 20.31        |                              |
+-----------------+--------+------------+--------------+------------------------------+

They hold 2.6% of the leakage, a small share. Their cost lies in area and in
the difference of timing models described in the Nihal-TCE Specification,
Section 17, so a later base from a new synthesis could avoid them.

2. Method
=========

The stage follows the plan of the Nihal-TCE Specification, Section 18.4:
rounds of swaps from the most slack down, each mended on the paths it
pushed under the 12 ps guard band, first to RVT and then to LVT, with the
clock network and the registers kept. The stage's own timing is the layout
tool's timer on the routed database and its extracted parasitics at SS,
read in the order sign-off reads them (parasitics ahead of the
constraints). The tile is swapped first (``flow/vt_recovery/vt_swap.tcl``).
The top is then swapped against the swapped tile's SS view. The flat macro
is then timed as the own flat timing check times it
(``flow/vt_recovery/vt_mend.tcl``), and every swap on a path under the
guard band is taken back, in all 16 tiles for a tile cell. The final
databases keep the remaining swaps (``vt_apply.tcl``), and the views, GDS,
hand-off and checks are written from them. No command of the tool's own
power recovery was used.

3. Trials
=========

Each trial below ran the swap and the checks that it touched, on the
development build. The first tile trial came before the estimate and guard
band of the specification were written from the measurements of Section 1.

- Tile, guard band 10 ps: 1,984 swaps. The comparison with sign-off
  (``make vt-guard``) then gave the guard band of 12 ps, and the tile was
  swapped again at 12 ps, keeping 1,957 swaps.
- Top, first try: every cell of the first round went back, because a new
  slew miss sent the whole round back. Only the swapped cells on the net of
  the miss now go back.
- Top, second try: the stage stopped on a path to an SRAM's ``wd_in`` 0.07
  ps under the guard band with no cell of the round on it. Cells of an
  earlier round had left it just above the band, and a later round's pin
  load pushed it under. Cells of earlier rounds on such a path now go back.
- Registers: the frozen check passed on a tile with 20 registers swapped to
  RVT (``clock_tree`` 0 changes, the swaps counted as resized cells), so
  sign-off allows it. The registers were kept all the same, because the RVT
  scan flop's clock pin is 3% lighter and would move the leaf arrivals.
- Flat timing: after both swaps the own flat check read -11.4 ps at SS on
  two paths inside ``g_tile[2]`` and ``g_tile[15]`` (``mul_row`` to
  ``window[2][2][30]``), where the tile alone reads +12.2 ps on the stage and
  +19.1 ps in OpenSTA. The flat session reads the chain of full adders
  on that path about 14 ps a cell slower (``FAx1`` A to CON: 57.6 ps against
  43.2 ps on the tile's own timer and on OpenSTA). The mend step was added:
  it took back 13 tile cells, and the flat check then read +12.1 ps.

4. Result
=========

The table gives release 1.1 (run 5, which runs 6 and 7 reproduced) against
release 1.2 (runs 6 and 6b, which run 7 reproduced from a clean checkout).
Own checks are marked (own), sign-off figures (sign-off).

+-----------------------------------+-----------------------+-----------------------+
| Figure                            | Release 1.1           | Release 1.2           |
+===================================+=======================+=======================+
| Leakage at TT, macro (own)        | 775.97 uW             | 505.74 uW (-34.8%)    |
+-----------------------------------+-----------------------+-----------------------+
| Leakage at TT, one tile, top's    | 35.61, 206.16 uW      | 29.62, 31.86 uW       |
| own cells (own)                   |                       |                       |
+-----------------------------------+-----------------------+-----------------------+
| Leakage at SS, FF, macro (own)    | 5,873.5, 468.5 uW     | 4,171.9, 298.7 uW     |
+-----------------------------------+-----------------------+-----------------------+
| SLVT leakage at TT, macro (own)   | 478.65 uW             | 221.65 uW             |
+-----------------------------------+-----------------------+-----------------------+
| Full-load power at TT (own)       | 93.952 mW             | 92.021 mW             |
+-----------------------------------+-----------------------+-----------------------+
| Idle, partial load ratio (own)    | 9.9%, 59.8%           | 9.7%, 59.7%           |
+-----------------------------------+-----------------------+-----------------------+
| SLVT, LVT, RVT share (own)        | 17.1%, 45.9%, 37.0%   | 8.5%, 38.8%, 52.7%    |
+-----------------------------------+-----------------------+-----------------------+
| SLVT share, tile, top's own (own) | 14.1%, 35.5%          | 9.5%, 2.6%            |
+-----------------------------------+-----------------------+-----------------------+
| Cells swapped, tile               |                       | SL to R 405, SL to L  |
|                                   |                       | 270, L to R 1,269     |
+-----------------------------------+-----------------------+-----------------------+
| Cells swapped, top                |                       | SL to R 11,229, SL to |
|                                   |                       | L 1,264, L to R 4,408 |
+-----------------------------------+-----------------------+-----------------------+
| Setup at SS, tile, top            | +14.6, +36.1 ps       | +14.6, +13.3 ps       |
| (sign-off)                        |                       |                       |
+-----------------------------------+-----------------------+-----------------------+
| Hold at FF, tile, top (sign-off)  | +5.3, +4.8 ps         | +5.2, +4.8 ps         |
+-----------------------------------+-----------------------+-----------------------+
| Flat setup SS, hold FF (own)      | +19.3, +5.7 ps        | +12.1, +5.7 ps        |
+-----------------------------------+-----------------------+-----------------------+
| Clock insertion SS, FF (own)      | 520.3, 328.6 ps       | 520.3, 328.6 ps       |
+-----------------------------------+-----------------------+-----------------------+
| Clock skew SS, FF (own)           | 96.9, 68.8 ps         | 96.9, 68.8 ps         |
+-----------------------------------+-----------------------+-----------------------+
| Sign-off power_mw, tile, top      | 4.9537, 244.876       | 4.8707, 242.993       |
+-----------------------------------+-----------------------+-----------------------+
| Cells resized, tile, top          |                       | 1,944, 16,901; none   |
| (sign-off frozen)                 |                       | added, removed or     |
|                                   |                       | moved, no net         |
|                                   |                       | rerouted              |
+-----------------------------------+-----------------------+-----------------------+
| Scan shift, top and tile (own)    | 0 mismatches          | 0 mismatches          |
+-----------------------------------+-----------------------+-----------------------+

The clock figures are the same to the last digit: no clock-network cell and
no register changed, and no data-path cell loads a clock net. The tile's
hold at FF moved from 5.27 to 5.19 ps, because an RVT cell's input pin is a
little lighter than its SLVT twin's, so a driver that also feeds a hold path
switches a little sooner. The top's setup at SS fell to 13.3 ps at
sign-off, 1.3 ps above the guard band, as its stage read 12.2 ps. The tile
swaps fewer cells than the estimate of Section 18.2 (1,944 against about
3,400): its port paths read 25 to 29 ps below sign-off on the stage and keep
their cells, and its paths share many cells, which the estimate counts
alone. The top's own cells swap about as estimated (16,901 against 18,100).
Registers now hold 45% of the macro's leakage (227.8 uW).

5. Sign-off
===========

The sign-off lines of runs 6 and 6b and their release runs are in
``runs/signoff_6.rst``, those of run 7 (a clean rebuild of commit 63f12a3)
and its release runs in ``runs/signoff_7.rst``. Both 1.2 configurations end in SIGNOFF PASS, with no
cell added, removed or moved and no net rerouted.

6. Not done
===========

- The registers keep LVT, although sign-off's frozen check allows their swap
  (Section 3). A swap to RVT would save most of their 227.8 uW, at the cost
  of moving clock arrivals by the lighter clock pin and of timing each
  register again.
- The stage's timing of the tile's ports reads 25 to 29 ps below sign-off,
  so the cells on those paths keep their class. A stage that chose the
  sign-off reference register for the port budgets would swap more.
- The flat check's timing of full adders differs from sign-off's by about
  14 ps a cell. The cause inside the layout tool's flat session was not
  found; the mend step keeps the flat check above the guard band.
