.. ===========================================================================
.. signoff_8.rst : clean rebuild of four releases with the spare cells
.. ===========================================================================

===============================================================
Rebuild and sign-off, run 8 (releases 1.0, 1.1, 1.2 and 1.3)
===============================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
31e334b (tag 1.3) with an empty build folder, on 4 threads, with the
sign-off command 1.6d. It rebuilt release 1.0, then 1.1, then 1.2, then
1.3, and took 177.0 minutes, from 06:25 to 09:22. As in run 7 the 1.2
tile's swap and sign-off ran beside the 1.1 ECO. The 1.3 tile's spares,
its sign-off and both 1.3 levels' views (08:06 to about 08:25) ran beside
the 1.2 top's sign-off (08:05 to 08:42), and the 1.3 top's sign-off (08:42
to 09:21) beside the 1.3 own checks, hand-off and pictures (08:42 to
08:55).

Every sign-off run ended in SIGNOFF PASS and every own check passed. The
sign-off runs wrote ``runs/signoff.csv`` again: the rows of the four
earlier configurations came out unchanged, and the rows of both 1.3
configurations were added, equal to those of the development run. Those new
rows made the working tree differ from the commit before the 1.3 hand-off,
so the manifests of releases 1.0 to 1.2 name commit 31e334b as clean and
that of 1.3 as "with uncommitted changes to tracked files"; commit d8ec858
holds the rows.

Each figure line that the run printed for releases 1.0 to 1.2 is a line of
run 7 (``runs/signoff_7.rst``), but one: the flat check of release 1.1
read setup at SS in func mode as +20.2 ps, against +19.3 ps in run 7,
since the check now times each gate input alone (``runs/spare_cells.rst``,
Section 4). The 1.3 lines equal those of the development run that
``runs/spare_cells.rst`` records.

2. Verdicts
===========

The last lines of the sign-off runs of run 8 are below.

.. code-block:: text

   SIGNOFF PASS tce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tce_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_counters: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tce_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tce_recovery: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS tce_spares: 31 passed; not applicable: antenna, rebuilt, record

3. Release 1.3
==============

The spare stages, the reach checks, the own checks, the power breakdown and
the 1.3 hand-off checks printed the lines below, of about 300 for the
release (the full log is not kept in the repository).

.. code-block:: text

   groups               24 (24 on the pitch of 14.0 um, 0 added for reach)
   spares               216 (1.49% of the logic cells)
   fill removed         1411 (0 decap)
   held nets: 15478, special shapes: 296703
   tie nets spliced: 216
   groups               81 (71 on the pitch of 35.0 um, 10 added for reach)
   spares               729 (1.92% of the logic cells)
   fill removed         1098 (1036 decap)
   held nets: 44341, special shapes: 900556
   tie nets spliced: 729
   reach tce_tile  flop     24 spares, worst  17.93 um at g_set\[1\].g_slot\[0\].word\[44\]$_DFF_P_ (bound 18.0 um)
   reach tce_tile  14483 standard cells, pass
   reach tce       oai21    81 spares, worst  34.10 um at hold37216 (bound 35.0 um)
   reach tce       37925 standard cells, pass
   reach check failed on both maps with one group taken out, as it must
   scan shift: 15 chains, 903 cycles, 151417 comparisons, 0 mismatches
   scan shift: 260 chains, 939 cycles, 2802699 comparisons, 0 mismatches
   flat_setup_func_ss         WNS 12.1 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_func_ff          WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_setup_shift_ss        WNS 410.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_hold_shift_ff         WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints
   clock_insertion_ss         520.3 ps at g_bank[12].u_bank.u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ss              96.9 ps, earliest 423.4 ps at u_counters.nonzero_count[5]$_DFFE_PP_/CLK (limit 100 ps)
   clock_insertion_ff         328.6 ps at u_loader.g_sram[3].u_sram.u_macro/clk of 77024 sinks (limit 595 ps)
   clock_skew_ff              68.8 ps, earliest 259.8 ps at g_tile[4].u_tile/g_set[1].g_slot[5].word[81]$_DFF_P_/CLK (limit 100 ps)
   power_full_load            92.029 mW (workload), token duty 98.6% on tok_valid, 98.5% by the bench (macs_per_cycle / 256)
   power_idle_ratio           9.7% of full load (limit 15%), 8.957 mW, token duty 0.0% on tok_valid, 0.0% by the bench
   power_partial_ratio        59.7% of full load (limit 65%), 54.950 mW, token duty 50.0% on tok_valid, 50.0% by the bench
   vt_slvt_share              8.2% of 278,023 standard cells (limit 32%), SLVT 8.2%, LVT 40.6%, RVT 51.2%, tile 9.2% SLVT, top 2.5%
   reset_known_netlist        0 of 1920 samples unknown in 400 clk and 160 hclk cycles after the resets
   decap_capacitance          617.0 pF in 129737 decap cells
   leakage_macro_tt           510.82 uW leakage of the standard cells at TT, SRAMs excluded
   leakage_macro_ss           4215.12 uW leakage of the standard cells at SS, SRAMs excluded
   leakage_macro_ff           301.63 uW leakage of the standard cells at FF, SRAMs excluded
   build/handoff_1.3/manifest.txt: 28 files, release 1.3, commit 31e334befb45 (with uncommitted changes to tracked files)
   tce_func_ss         2599 checks, ports  -6.52 to  +6.20 ps, insertion 0.22 ps, 1 not judged, 0 failures
   tce_tile_func_ss     626 checks, ports  -5.23 to  +0.37 ps, insertion 0.14 ps, 0 not judged, 0 failures
   chip timing at ss: 0 problems, report build/handoff_1.3_work/chip/chip_timing_ss.rpt
   chip timing at ff: 0 problems, report build/handoff_1.3_work/chip/chip_timing_ff.rpt

The recorded sign-off figures of release 1.3 (``runs/signoff.csv``) include
``power_mw=4.87103``, ``setup_slack_ns=0.014477`` and
``hold_slack_ns=0.005191`` for the tile, and ``power_mw=243``,
``setup_slack_ns=0.013292`` and ``hold_slack_ns=0.004784`` for the top. The
whole view-check table of the 1.3 folder is ``views_against_layout_1.3.rpt``.

4. Release runs
===============

``signoff run signoff/tce_tile_spares.toml --release`` and ``signoff run
signoff/tce_spares.toml --release`` ran on run 8's layouts, in its clone
brought to commit d8ec858 (which adds the 1.3 rows of ``runs/signoff.csv``
and changes no file that builds the design), each with its own output
folder, at 4 and 8 threads side by side (09:24 to 09:33 and 09:24 to
09:45). Both compared the record and ended as below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tce_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS tce_spares: 32 passed; not applicable: antenna, rebuilt

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 2ce7d77 with an empty home folder
ended with ``6 passed, 0 failed`` in 9.4 minutes; its targets include the
lock checks of both 1.3 configurations.
