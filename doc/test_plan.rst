.. ==========================================================================
.. test_plan.rst : testbench runs, their checks and mutant results
.. ==========================================================================

========================
Nihal-TCE Testbench Plan
========================

The self-checking testbench ``tce_tb`` holds the engine once, as ``dut``, and
works only through its ports. It is built once and run once for each ``+test``
plusarg of the design description, at a ``clk`` period of 1.0 ns. Every layer
that it runs comes from a test case written by the reference model's case
generator, which holds the shape, the ``act_`` beats, the kernel words, the
expected ``res_`` beats in result order, the nonzero count and the planned
cycles of Section 8 of the Nihal-TCE Specification. Every result beat is
compared with the model bit for bit, except those of a layer cut short by
``rst_n``, which are counted and discarded. Runs are named by their ``+test``
plusarg and test cases by their names.

1. Testbench
============

1.1 Agents
----------

The agents below drive the ports. Inputs change 0.2 of a period after the clock
edge. ``hclk`` runs at 2.5 ns and is offset by 0.3 ns, so its edges never meet
those of ``clk``.

+-----------------+----------+--------------------------------------------------------------------------+
| Agent           | Clock    | Behaviour                                                                |
+=================+==========+==========================================================================+
| ``act_`` master | ``clk``  | Offers the queued beats of started layers. A beat once offered stays     |
|                 |          | until it is taken. Offers come in every cycle, at most one beat per 16   |
|                 |          | cycles (half the dense rate), or at random with a set percentage.        |
+-----------------+----------+--------------------------------------------------------------------------+
| ``wgt_`` master | ``clk``  | Offers kernel words, in every cycle or at random.                        |
+-----------------+----------+--------------------------------------------------------------------------+
| ``res_`` slave  | ``clk``  | Holds ``res_tready`` high, drives it at random, or holds it low for      |
|                 |          | planned stretches at given beats. Compares each accepted beat with the   |
|                 |          | next expected one.                                                       |
+-----------------+----------+--------------------------------------------------------------------------+
| AHB-Lite master | ``hclk`` | Issues queued transfers back to back, word and non-word, and transfers   |
|                 |          | to another slave of the bus with up to three wait states.                |
+-----------------+----------+--------------------------------------------------------------------------+
| Resets          | both     | ``rst_n`` falls between ``clk`` edges and rises on an edge after the     |
|                 |          | requested number of edges. ``hresetn`` falls between ``hclk`` edges and  |
|                 |          | rises on an edge. Both are asserted from time zero.                      |
+-----------------+----------+--------------------------------------------------------------------------+

1.2 Checks in every run
-----------------------

The checks below are active in every run, the STATUS checks wherever a run
starts a layer with START and waits for BUSY to fall. Those on the stream
handshakes start at the ``clk`` edge at which the power-up reset defines each
output, and the RTL's own assertions are enabled once that reset has reached
every register.

+---------------------+----------------------------------------------------------------+--------------------------+
| Check               | Fails when                                                     | Reference                |
+=====================+================================================================+==========================+
| Result data         | An accepted beat differs from the expected beat in any bit of  | Reference model,         |
|                     | ``res_tdata`` or in ``res_tlast``, or a beat comes with none   | Interface Specification  |
|                     | expected. A layer ends with results or ``act_`` beats left.    | Section 6                |
+---------------------+----------------------------------------------------------------+--------------------------+
| Stream rules        | A ``res_`` beat changes or is withdrawn before it is accepted, | Interface Specification  |
|                     | or has unknown bits. A handshake output is unknown after       | Sections 4 to 7          |
|                     | reset. An ``act_`` beat is taken beyond the started layers'    |                          |
|                     | beat count, or ``act_tready`` is high with none left. A        |                          |
|                     | ``wgt_`` beat is taken, or ``wgt_tready`` is high, while a     |                          |
|                     | layer runs.                                                    |                          |
+---------------------+----------------------------------------------------------------+--------------------------+
| Core reset          | ``act_tready`` or ``wgt_tready`` is not low from the 4th       | Interface Specification  |
|                     | ``clk`` edge of ``rst_n``, or ``res_tvalid`` from the 5th, to  | Section 8                |
|                     | the 3rd edge after its rise.                                   |                          |
+---------------------+----------------------------------------------------------------+--------------------------+
| AHB-Lite responses  | A word transfer is not an OKAY without wait states. A non-word | Interface Specification  |
|                     | transfer does not get the two-cycle ERROR response.            | Section 2.2              |
|                     | ``ahb_hreadyout`` is low with no transfer in its data phase,   |                          |
|                     | during ``hresetn`` or in the first cycle after it. The engine  |                          |
|                     | drives ``ahb_hreadyout`` low or ``ahb_hresp`` high in another  |                          |
|                     | slave's data phase. Read data has unknown bits.                |                          |
+---------------------+----------------------------------------------------------------+--------------------------+
| STATUS              | BUSY does not read 1 in the two reads right after START, reads | Interface Specification  |
|                     | 0 while result beats are still to come, or is still 1 more     | Section 3                |
|                     | than 28 ``clk`` cycles after the ``res_tlast`` beat.           |                          |
+---------------------+----------------------------------------------------------------+--------------------------+
| Progress            | No stream moves for 2,000 ``clk`` cycles while beats, words or |                          |
|                     | results are pending.                                           |                          |
+---------------------+----------------------------------------------------------------+--------------------------+
| Design assertions   | A push into a full export FIFO, an advance with no entry, a    | RTL assertions           |
|                     | load of a hold register that still holds lanes, a lane pushed  |                          |
|                     | into a full skid buffer, or more skid credits than entries.    |                          |
+---------------------+----------------------------------------------------------------+--------------------------+
| End of run          | Anything is left in a queue 100 cycles after the test, or the  |                          |
|                     | run has not ended after 200 us.                                |                          |
+---------------------+----------------------------------------------------------------+--------------------------+

1.3 Pass and fail
-----------------

Each failed check prints a ``BENCH FAIL`` line with the time and the ``clk``
cycle, up to 20 in a run, and the run ends with ``BENCH FAIL`` and the error
count. A run passes only when it ends with ``BENCH PASS``. A case whose shape
file cannot be read, or that was generated for another G than INFO reads, fails
the run, and so do the testbench's own consistency checks, whose messages start
with ``bench:``. The sign-off run also fails a run on an
``$error``, a failed assertion, a crash or a hang.

2. Runs
=======

The twelve runs are listed below. Unless stated otherwise ``act_`` beats are
offered in every cycle, ``res_tready`` is high and the kernel words are loaded
before the layer starts.

+------------------+-----------------------------------------------------------+-------------------------------------------+
| Run              | Layers and stimulus                                       | Checked, beyond Section 1.2               |
+==================+===========================================================+===========================================+
| ``workload``     | ``dense``: H = W = 15, C = 64, every activation nonzero.  | ``FIGURE macs_per_cycle`` of at least 250 |
|                  |                                                           | (Specification Section 8). Gives the      |
|                  |                                                           | activity window for power.                |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``sparse``       | ``sparse``: H = W = 15, C = 64, each activation nonzero   | ``FIGURE sparse_efficiency_pct`` of at    |
|                  | with probability 1/4. Then ``shape_15x15x1``: C = 1,      | least 95 (Specification Section 8). The   |
|                  | every activation nonzero.                                 | exact row schedule of                     |
|                  |                                                           | ``shape_15x15x1`` (Section 3).            |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``partial``      | ``partial``: H = W = 15, C = 16, every activation         | Results only. The token duty and the      |
|                  | nonzero, ``act_`` beats at half the dense rate.           | activity window are printed, not bounded. |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``idle``         | ``shape_2x2x8``, then 6,000 ``clk`` cycles with no input. | No beat on any stream and STATUS 0 while  |
|                  |                                                           | idle. Gives the idle window for power.    |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``pressure``     | ``pressure_wide`` (5 x 15 x 20), ``pressure_tall`` (15 x  | Results and the stream rules under        |
|                  | 3 x 3), ``shape_2x2x20``, ``single_7x7x24`` and           | back-pressure, and the design assertions  |
|                  | ``shape_1x1x64`` with ``act_`` offered on 80% of cycles,  | on the export FIFO, hold registers and    |
|                  | then ``shape_15x1x13``. ``res_tready`` random (30% to     | skid buffer.                              |
|                  | 70%), with low stretches of up to 30 to 60 cycles at each |                                           |
|                  | row change and through the last row.                      |                                           |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``shapes``       | Edge shapes 1 x 1 x 1, 1 x 15 x 3, 15 x 1 x 13, 1 x 1 x   | Results, with every frame position and    |
|                  | 64, 2 x 2 x 8, 2 x 2 x 20, 3 x 6 x 64 and 15 x 15 x 1.    | ``res_tlast``.                            |
|                  | Then 2 x 2 x 8 and 1 x 1 x 1 with random offers, and 12   |                                           |
|                  | random layers (``random_00`` to ``random_11``, H and W 1  |                                           |
|                  | to 7, C 1 to 64) with random input gaps and               |                                           |
|                  | back-pressure.                                            |                                           |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``patterns``     | ``zero_4x5x16`` (all zero), ``single_7x7x24`` (one        | Results, and no ``act_`` beat of the next |
|                  | nonzero per pixel and group), ``alternate_5x6x12``        | layer taken before its START.             |
|                  | (nonzero pixels between all-zero ones, one all-zero row). |                                           |
|                  | Then five layers back to back, with each layer's beats    |                                           |
|                  | offered while the one before finishes.                    |                                           |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``weights``      | ``before_6x6x16`` on kernel set 1 while the 256 words of  | No word taken while the layer runs, the   |
|                  | set 2 are offered, ``reload_6x6x16`` on set 2, then a     | whole of set 2 taken after it, and the    |
|                  | load of ``shape_3x6x64`` with words offered on 30% of     | results of each set.                      |
|                  | cycles and that layer with ``act_`` offered on 50%.       |                                           |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``registers``    | Register accesses around one layer (``shape_3x6x64``) and | Reset values, INFO equal to G and read    |
|                  | a final ``shape_2x2x20``.                                 | only, SHAPE field widths, unmapped        |
|                  |                                                           | offsets read 0, START refused for H, W or |
|                  |                                                           | C of 0 and for C of 65 and 127, BUSY read |
|                  |                                                           | only and REFUSED cleared by a write of 1, |
|                  |                                                           | non-word accesses with ERROR and no       |
|                  |                                                           | effect, START and SHAPE refused while     |
|                  |                                                           | busy, CTRL without START starting         |
|                  |                                                           | nothing (Interface Specification Sections |
|                  |                                                           | 2 and 3).                                 |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``core_reset``   | ``rst_n`` of 8 edges in the result stream under           | SHAPE and the weight SRAMs kept, a START  |
|                  | back-pressure, in the ``act_`` stream and in a weight     | either run whole or discarded with        |
|                  | load. STATUS, SHAPE and START while ``rst_n`` is held low | REFUSED as stated, a ``wgt_`` beat taken  |
|                  | for 80 edges. START at every cycle from the fall of a     | by the 7th edge after the rise, BUSY      |
|                  | ``rst_n`` of 8 and of 16 edges to 15 cycles after its     | falling within its bound, and a clean     |
|                  | rise. ``rst_n`` at random points of six random layers,    | layer after each reset (Interface         |
|                  | each layer then run again.                                | Specification Section 8).                 |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``fabric_reset`` | ``hresetn`` of 3 edges in a layer and at random points of | The layer completing, SHAPE kept, STATUS  |
|                  | six random layers. A SHAPE write and a START in the first | after the reset, transfers in the first   |
|                  | cycle after ``hresetn``. Both resets together at their    | cycle after it, and a START cut by        |
|                  | minimum lengths in a layer and when idle. ``hresetn`` in  | ``hresetn`` running no layer (Interface   |
|                  | each of 40 ``hclk`` cycles after a START.                 | Specification Section 8).                 |
+------------------+-----------------------------------------------------------+-------------------------------------------+
| ``handshake``    | ``rst_n`` in each ``clk`` cycle of the start handshake of | STATUS 0 after each reset, and a clean    |
|                  | a 1 x 1 x 1 layer, from START to BUSY falling.            | layer after each.                         |
+------------------+-----------------------------------------------------------+-------------------------------------------+

The twelve runs take 5.9 s together in Verilator in the sign-off run of Section
5, under the 40 s that the sign-off allows.

3. Bank-rate schedule
=====================

3.1 Rows at the bank rate
-------------------------

In the ``sparse`` run the layer ``shape_15x15x1`` (H = W = 15, one channel,
every activation nonzero) follows the sparse layer. It sends one token per
pixel, so the feeder always waits for export credits and every export takes
exactly its bank cycles. These are four in every row but the last, in which one
block per export leaves through the hold register as four result beats, and
eight in the last row, in which both blocks leave as eight beats. The result
stream therefore runs at one beat per cycle except at a row change.

A row token needs both credits, so it is issued on the credit that returns in
the phase U write cycle t0 of block column W - 2. By the credit timing of
Section 5.2 of the specification it is on the token bus in t0 + 2, its exports
are pushed at the end of t0 + 4, and ``exp_valid``, a flop, is high in t0 + 5.
Phase U of block column W - 1 reads from t0 + 3 and repeats its read until
``exp_valid`` is high, because a row change is due (Specification Section 7.3),
so it writes in t0 + 6 instead of t0 + 4. In the last row the credit returns in phase L's write cycle and the
flush token takes its place, with the same count. Every row thus takes two
cycles more than planned, and the result stream idles for two cycles before
block column W - 1 of every row.

3.2 Formula
-----------

With Rb = 4(W + 1) result beats per block row and c = 2 row-change cycles, the
testbench requires exactly the cycle counts below, measured between result
beats accepted with ``res_tready`` high.

+---------------------------------------------+----------------------+-------------------------+
| Interval                                    | Cycles               | H = W = 15              |
+=============================================+======================+=========================+
| First beat of row y to first beat of row    | Rb + c               | 66                      |
| y + 1, for y = 0 to H - 2                   |                      |                         |
+---------------------------------------------+----------------------+-------------------------+
| First to last beat of the last row,         | 2 Rb + c             | 130                     |
| inclusive                                   |                      |                         |
+---------------------------------------------+----------------------+-------------------------+
| First to last beat of the layer, inclusive  | P + cH, with P =     | 1,054 (P = 1,024)       |
|                                             | 4(H + 1)(W + 1) the  |                         |
|                                             | model's planned      |                         |
|                                             | cycles               |                         |
+---------------------------------------------+----------------------+-------------------------+

The check applies only to a one-channel layer with every activation nonzero, W
of at least 2, and ``act_`` and ``res_tready`` offered in every cycle, and any
other use fails the run.

4. Mutant check
===============

4.1 Result
----------

The sign-off draws 30 mutants over all modules and 20 more in control logic,
each one bit of an operator, condition, constant or register, inverted or stuck,
and requires the runs to catch 26 of the 30 and 14 of the 20. Before the row
schedule check two mutants of the first draw survived. The results of the two
sign-off runs are compared below.

+------------------------------+----------------------------------+----------------------------------+
| Item                         | Before the schedule check        | With the schedule check          |
+==============================+==================================+==================================+
| All (30 drawn)               | 28 caught (93.3%), 4 others      | 29 caught (96.7%), 4 others      |
|                              | proved equivalent, 2 set aside   | proved equivalent, 2 set aside   |
+------------------------------+----------------------------------+----------------------------------+
| Control (20 drawn)           | 20 caught, 2 others proved       | 20 caught, 2 others proved       |
|                              | equivalent                       | equivalent                       |
+------------------------------+----------------------------------+----------------------------------+
| Mutant 3, sequencer          | Survived                         | Caught by ``sparse``             |
+------------------------------+----------------------------------+----------------------------------+
| Mutant 16, tile 13           | Survived                         | Survived, equivalent (Section    |
|                              |                                  | 4.3)                             |
+------------------------------+----------------------------------+----------------------------------+

4.2 Mutant 3 in the sequencer
-----------------------------

The mutant inverts bit 0 of ``layer_columns`` in the sequencer's ``column_pair``
(``column + 1 == layer_columns``), which allows phase U to repeat its read at
block column W - 1. The repeated read moves to block column W for even W and to
W - 2 for odd W, and disappears for W = 1. At block column W - 1 the sequencer
then waits with the SRAM idle and reads only once ``exp_valid`` is high, so each
row change costs three cycles instead of two. Results stay bit-exact, and the
throughput stays within its bounds (``sparse`` measured 6,199 cycles, 98.4%
against 95%). In row 0 of the first group the read repeats anyway because it is
a first touch, so that row is unchanged.

The row schedule of Section 3 catches it. With the mutation applied to a copy
of the RTL, the ``sparse`` run fails with these lines, among 15 errors::

    BENCH FAIL layer shape_15x15x1 row 1: 67 cycles from its first result beat, expected 64 planned + 2
    BENCH FAIL layer shape_15x15x1 row 14: 131 cycles from its first result beat, expected 128 planned + 2
    BENCH FAIL layer shape_15x15x1: result beats span 1068 cycles, expected 1024 planned + 30

Rows 1 to 13 fail in the same way as row 1.

4.3 Mutant 16 in tile 13
------------------------

The mutant holds bit 2 of ``weight_write_slot`` at 1 in the load enable of set
1, slot 7 of tile 13 alone. That enable then also rises when slot 3 of set 1 is
written, so slot 7 takes slot 3's kernel word as well. Slot 3 still loads as
before and every other slot and tile is unchanged. No input sequence makes the
stray word reach an output, for the reasons below, so the mutant is equivalent
and the testbench has no test for it.

- The slots of tile 13 are written only through the registered strobe
  ``wbus_we[13]``. The loader raises it only while ``read_active``, in read
  cycles with ``read_address[1:0]`` = 3, with ``wbus_slot`` = ``read_slot``.
  ``read_slot`` starts at 0 in each load and steps after every fourth read, so
  in each load tile 13 writes slot c in read cycle 4c + 3. Slot 3 is written in
  read cycle 15 and slot 7 in read cycle 31 of the same load, and the stray
  write happens only in read cycle 15 of a load of set 1.
- A word reaches the product register only when ``in_valid`` is set and
  ``in_zero`` clear, through ``in_select``. Slot 7 of set 1 is selected only by
  a nonzero token with ``tok_set`` = 1 and ``tok_slot`` = 7, and the feeder
  gives a nonzero token the channel within its pixel, below Gg. Only a group on
  set 1 with Gg of at least 8 reads slot 7, and its own load writes slot 7 in
  read cycle 31, after the stray write of read cycle 15.
- The feeder issues a group's first token only when ``set_loaded`` shows its set
  loaded. The flag is cleared by ``reset``, by ``layer_start`` and by the
  ``group_start`` that starts the set's next load, and it is set by the last
  word of that load. A group thus runs on a set whose last load was its own and
  complete.
- The next load of set 1 starts at the ``group_start`` of the following group,
  when every token of the group before has passed the multipliers, and its slot
  3 strobe to tile 13 comes 15 read cycles after its first. Loads never
  overlap, because a load starts only at ``layer_start`` (groups 0 and 1) or at
  the ``group_start`` of group g (group g + 1), and group g starts only when its
  own load is complete.
- A load cut short by ``rst_n`` may leave the stray word in slot 7, but the
  reset clears both flags, and the set is loaded again in full before its next
  use. ``hresetn`` reaches no part of the weight path.
- The weight slots reach no output other than through the product register,
  and the tile's ``scan_out`` is tied to 0 in the RTL. While ``scan_en`` is high
  every slot's clock gate is open in both designs, so scan shift can only make
  the two copies of slot 7 equal again.

Every product therefore takes the same word from slot 7 of set 1 with and
without the mutant, for any shape, offer pattern or reset timing. A copy of the
RTL with the mutation and a monitor on that slot was run through all twelve
runs (Section 5). All twelve passed, and the monitor counted 92 stray
writes and 1,078 products taken from the slot, none while it held a
stray word. As a control, the same copy with slot 3 of set 1 also loading on
slot 7 writes, where the stray write follows the real one, fails ``shapes`` and
``weights`` on channel 13.

5. Runs made
============

The figures above come from the runs below, on the RTL and testbench of this
plan. The mutated copies were built outside the repository with the same
Verilator options as the sign-off bench.

+--------------------------------------------------+------------------------------------------------------+
| Run                                              | Result                                               |
+==================================================+======================================================+
| Sign-off checks lock, design, bench, coverage    | All pass. Mutants 28 of 30 and 20 of 20, survivors 3 |
| and mutants, before the schedule check           | and 16.                                              |
+--------------------------------------------------+------------------------------------------------------+
| Same, with the schedule check                    | All pass. Mutants 29 of 30 and 20 of 20, survivor    |
|                                                  | 16. Coverage 99.4% of lines and 99.2% of branches    |
|                                                  | (at least 90%). The twelve runs take 5.9 s of        |
|                                                  | Verilator time together.                             |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs on the RTL, one at a time            | All pass                                             |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs with mutant 3                        | ``sparse`` fails (15 errors), the others pass        |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs with mutant 16 and the slot monitor  | All pass, no stray word used                         |
+--------------------------------------------------+------------------------------------------------------+
| ``shapes`` and ``weights`` with the control      | Both fail on channel 13 results                      |
| mutation                                         |                                                      |
+--------------------------------------------------+------------------------------------------------------+
