.. ===========================================================================
.. reset_mend.rst : release 1.5, reset mends on the 1.4 spares
.. ===========================================================================

===================================================
Reset mends as a metal-only change (release 1.5)
===================================================

1. Faults and mends
===================

Two faults were seen at the ports of release 1.4.

- A ``wgt_`` beat taken at the 4th ``clk`` edge after ``rst_n`` fell was
  never written. ``wgt_tready`` and ``write_valid`` were both cleared by the
  synchronous reset, which is first high at that edge, so the handshake
  completed while the reset overrode ``write_valid <= accept``. ``act_tready``
  had the same timing and took a beat at that edge while the feeder was
  reset. Every release from 1.0 does this.
- FRAMING read 1 after power-up with both resets at their minimum lengths.
  ``busy_seen`` was never reset, so once ``hresetn`` ended, ``busy_h`` and
  ``busy_seen`` still held their power-up 1s for one edge and ``framing_h``
  loaded the stale synchronized flag (first STATUS read 0x5).

The mends (``eco/resets/rtl.patch``) clear ``act_tready``, ``wgt_tready`` and
the feeder's flag also from ``reset_next``, the reset synchronizer's second
stage, one edge before ``reset``; clear ``busy_seen`` with ``hresetn``; and
let ``framing_h`` load at every edge at which ``busy_seen`` is 1, so that its
last load takes the flag sampled with ``busy_c`` already at 0. The plan is
Sections 9.2, 9.6 and 21 of the specification, reviewed as DR-46 to DR-51
(``doc/design_review.rst``, Section 7). The review's first finding, that a
lead of one ``clk`` edge has no margin over clock skew under the 1,000 ps
crossing bound, led to the 500 ps bound on the crossings from the flag and
from ``reset_q`` in the release's constraint file.

The change is wired on the routed 1.4 top by the change script of release
1.4 (``flow/tce_framing/fr_change.tcl``), which now takes a prefix for new
nets and chooses only spares still on their tie nets: three spares
(``spare_g003_nor2``, ``spare_g003_nand2``, ``spare_g001_ao22``) and six
moved pins (``eco/resets/gates.tsv``, ``moves.tsv``). The 9 touched nets are
routed alone on M2 to M6.

2. Runs
=======

The development run was made on this machine in one build folder that
started empty and took the files of commit 788ffd2 through releases 1.0 to
1.5, without the sign-off runs of 1.0 to 1.4. On the 1.3 top the changed
script gave the 1.4 change as before: 43 touched nets, 22 tie nets cleared,
23 spares, longest chain 309. The 1.5 figures come from
``signoff run signoff/tce_resets.toml --record`` (4 threads) on that layout,
from two partial sign-off runs (``--only slack,electrical,equiv,frozen``,
and ``sdc,constrained,exceptions,slack`` with the release's constraint
file), and from ``make rs-own``'s targets run one by one. A partial run of
the 1.4 configuration (``--only slack``) in the same build gave the 1.4
timing facts for the comparison of Section 4.

The change stage's report:

.. code-block:: text

   spare choice: 226.4 um of wire after 1 passes
   rs_clear_n: spare_g003_nor2 taken off spare_g003_nor2_tie_net, whose wiring is removed
   rs_clear: spare_g003_nand2 taken off spare_g003_nand2_tie_net, whose wiring is removed
   rs_busy_seen_next: spare_g001_ao22 keeps 2 inputs on spare_g001_ao22_tie_net
   remap23118/B moved from net2517 to rs_clear_n
   remap34521/A moved from _22365_ to rs_clear
   spare_g008_aoi21/B moved from _22365_ to rs_clear
   spare_g001_nor2/A moved from fr_busy_h to net16220
   spare_g001_nor2/B moved from fr_busy_h to net16220
   spare_g001_flop/D moved from fr_busy_h to rs_busy_seen_next
   scan: the longest chain holds 309 flops
   touched nets: 9
   tie nets cleared: 2
   spares used: 3

3. Before and after
===================

The table compares release 1.4 (its development run, and the same figures
in this build) with the 1.5 layout.

+-------------------------------------+------------------------------+------------------------------------+
| Figure                              | Release 1.4                  | Release 1.5                        |
+=====================================+==============================+====================================+
| Cells added, removed, moved,        | 0, 0, 0, 0 against 1.3       | 0, 0, 0, 0 (sign-off goals)        |
| resized                             |                              |                                    |
+-------------------------------------+------------------------------+------------------------------------+
| Frozen                              | ports, pins, pin order,      | the same and M7, V6 (sign-off      |
|                                     | outline, base layers, M8 to  | ``frozen``)                        |
|                                     | M9, V7, V8                   |                                    |
+-------------------------------------+------------------------------+------------------------------------+
| Masks changed                       | M1 to M7, V1 to V6           | M1 (V1 landings), M2 to M6, V1 to  |
|                                     |                              | V5                                 |
+-------------------------------------+------------------------------+------------------------------------+
| Nets rerouted (sign-off)            | 65                           | 11: 9 routed (3 new), 2 tie nets   |
|                                     |                              | cleared                            |
+-------------------------------------+------------------------------+------------------------------------+
| Spares used                         | 23                           | 26                                 |
+-------------------------------------+------------------------------+------------------------------------+
| Setup at SS, top (sign-off)         | +13.292 ps                   | +13.292 ps                         |
+-------------------------------------+------------------------------+------------------------------------+
| Setup at SS, flat (own)             | +11.6 ps                     | +11.6 ps                           |
+-------------------------------------+------------------------------+------------------------------------+
| Hold at FF, top (sign-off)          | +4.784 ps                    | +4.784 ps                          |
+-------------------------------------+------------------------------+------------------------------------+
| Hold, flat (own), SS / FF           | +17.5 / +5.7 ps              | +17.5 / +5.7 ps                    |
+-------------------------------------+------------------------------+------------------------------------+
| Clock insertion and skew at SS      | 520.3 / 96.4 ps              | 520.3 / 96.3 ps                    |
| (own, all 77,025 sinks)             |                              |                                    |
+-------------------------------------+------------------------------+------------------------------------+
| Clock insertion and skew at FF      | 328.6 / 68.8 ps              | 328.6 / 68.8 ps                    |
+-------------------------------------+------------------------------+------------------------------------+
| Scan: chains, longest, shift        | 260, 309, 0 mismatches       | 260, 309, 0 of 2,802,849           |
| simulation (own)                    |                              | comparisons                        |
+-------------------------------------+------------------------------+------------------------------------+
| Full-load power at TT (own)         | 92.0385 mW                   | 92.0386 mW (+0.10 uW; bound        |
|                                     |                              | 92.0508 mW)                        |
+-------------------------------------+------------------------------+------------------------------------+
| Idle and partial load ratios (own)  | 9.7%, 59.7%                  | 9.7%, 59.7%                        |
+-------------------------------------+------------------------------+------------------------------------+
| SLVT share (own)                    | 8.2%                         | 8.2%                               |
+-------------------------------------+------------------------------+------------------------------------+
| Views against layout, chip timing   | pass, 0 problems             | pass, 0 failures in every case; 0  |
| (own)                               |                              | problems at SS and FF              |
+-------------------------------------+------------------------------+------------------------------------+

The paths of the changed registers, from sign-off's timing facts, are below.

+-------------------------------------------------+---------------+-------------+
| Endpoint (worst start)                          | Setup at SS   | Hold at FF  |
+=================================================+===============+=============+
| ``wgt_tready`` D (``reset_q``; hold from the    | +439.1 ps     | +82.2 ps    |
| synchronizer's second stage)                    |               |             |
+-------------------------------------------------+---------------+-------------+
| ``act_tready`` D (``second_mask[3]``, as in     | +101.5 ps     | +46.9 ps    |
| 1.4; hold from ``act_tvalid``)                  |               |             |
+-------------------------------------------------+---------------+-------------+
| ``fr_framing`` D (``act_tvalid``, as in 1.4)    | +91.7 ps      | +39.7 ps    |
+-------------------------------------------------+---------------+-------------+
| ``fr_busy_seen`` D (``hresetn``)                | +960.0 ps     | +47.2 ps    |
+-------------------------------------------------+---------------+-------------+
| ``fr_sync1`` D (crossing, 500 ps bound)         | +314 ps       | no check    |
+-------------------------------------------------+---------------+-------------+
| ``u_core_reset_sync.stage[0]`` D (crossing,     | +371 ps       | no check    |
| 500 ps bound)                                   |               |             |
+-------------------------------------------------+---------------+-------------+

4. Released paths that lose slack
=================================

``scripts/slack_change.py`` on the timing facts of both layouts: at SS, 136
endpoints of release 1.4 lose more than 1 ps of setup, and the least slack
left among them is +105.8 ps. By cause:

- ``hresetn`` behind its buffer (``net16220``) gains three pins in group
  ``spare_g001`` and is routed again. 106 endpoints lose slack from it:
  104 of the register file lose about 30 ps each and keep over 600 ps,
  ``fr_framing_h`` D loses 226 ps (741.6 ps left), and ``fr_busy_seen`` D
  1,238 ps, since its worst path now starts at ``hresetn`` rather than
  ``busy_h`` (960 ps left).
- ``reset_q`` into the loader and feeder through the rerouted clear nets:
  ``wgt_tready`` D loses 105.4 ps (439.1 ps left), ``unreceived[2]`` 35.9
  ps, ``u_sequencer.finished`` 34.5 ps (219.2 ps left).
- The synchronizer's second stage (``_05694_``) gains the NOR2 33 um away:
  ``reset_q`` D loses 36.3 ps (819.7 ps left), and a scan link behind it
  40.9 ps.
- Coupling beside the new wires: scan links of the loader and a few data
  paths, up to 5 ps.

At FF, hold falls by more than 1 ps at 2 endpoints: ``wgt_tready`` D from
the second stage by 14.8 ps (82.2 ps left) and ``fr_busy_seen`` D by 3.9 ps
(47.2 ps left). The worst slacks of
the top are unchanged.

5. Function
===========

The testbench patch (``eco/resets/tb.patch``) adds the runs
``reset_streams``, ``reset_framing`` and ``reset_power_up``, tightens the
core reset check of every run to the 3rd edge, and keeps an image of the
kernel words as the port rules place them (test plan, Section 8). The
sign-off bench takes twelve runs, so ``+test`` takes tests separated by
commas: ``core_reset,reset_streams`` and
``reset_power_up,reset_framing,fabric_reset``. On the release 1.4 RTL every
new run fails (``reset_streams`` 1,747 errors, among them 45 cuts with a
word taken at the 4th edge and 10 of 40 with an ``act_`` beat there;
``reset_framing`` in 13 of 26 trials of both resets and in all 30 phases of
the core reset alone); on release 1.5 all pass, in the simulator and in
Verilator. The five faults of ``eco/resets/faults`` each fail their named
run. From random start states, ``make rs-power-up-before`` shows release 1.4
reading 0x5 in the first STATUS read for seeds 116, 155 and 388, and ``make
rs-power-up`` passes all 15 seeds on 1.5. Of 78 mutants (``make
rs-mutants``: 21 of the new lines and 57 of release 1.4's, re-based), 76
are caught and 2 argued equivalent (``eco/resets/mutants/equivalent.rst``).
``eco/framing/mutants/equivalent.rst`` now states that ``hresetn`` can end
before a sample from before the core reset is loaded, which is the 1.4
fault itself.

6. Sign-off
===========

``signoff run signoff/tce_resets.toml --record`` on the 1.5 layout wrote
the configuration's row into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS tce_resets: 31 passed; not applicable: antenna, rebuilt, record
   figures: power_mw=243.009141 ir_drop_pct=1.42 setup_slack_ns=0.013292 hold_slack_ns=0.004784
            nets_rerouted=11 cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0
            exceptions=16

Sign-off's ``power_mw`` rose by 0.10 uW over release 1.4's 243.009044 mW,
against the goal's share of 12.27 uW, and its coverage read 99.47% of lines
and 99.32% of branches.

The release run (``--release``, own output folder) then compared the
record:

.. code-block:: text

   PASS  record       28 of 28 items passed
   SIGNOFF PASS tce_resets: 32 passed; not applicable: antenna, rebuilt

7. Not checked or open
======================

- The one-edge lead of the flag's clear, and the 500 ps bound that keeps
  it, rest on static timing; the simulation has no delay between the two
  clocks, and the fault that clears the flag with ``busy_c`` is caught only
  where a ``clk`` edge meets the last ``hclk`` edge of ``hresetn``.
- Only 3 of the first 400 random start states hold the failing power-up
  state, so the seeded runs cover it with those three.
- Where the rules allow either FRAMING value (a layer ending near the core
  reset, a START that the core takes at the 1st to 3rd edge after the fall,
  both resets with ``rst_n`` falling late), the bench accepts both.
- The reach bound of Section 19.3 is missed around the used groups for
  more kinds than in release 1.4 (``make rs-reach``: NOR2 82.4 um, NAND2
  62.3 um, inverter 50.6 um, AND-OR 82.2 um, flop 82.5 um).
- DR-47 stands in releases 1.0 to 1.4, whose configurations keep the
  1,000 ps bound.
- No clean rebuild of all six releases in one ``make signoff`` has been run
  with release 1.5.
