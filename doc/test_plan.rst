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

4.4 Tile draw
-------------

The sign-off of the tile runs the same testbench with the tile checked in place
in the top, in the runs ``workload``, ``shapes``, ``patterns`` and
``pressure``, and draws its 30 mutants and 20 control mutants from
``tce_tile`` alone. Its result is listed below.

+------------------------------+----------------------------------------------------------+
| Item                         | Result                                                   |
+==============================+==========================================================+
| All (30 drawn)               | 30 caught (100%, at least 85%), 2 others proved          |
|                              | equivalent                                               |
+------------------------------+----------------------------------------------------------+
| Control (20 drawn)           | 18 caught (90%, at least 70%), 2 others set aside by     |
|                              | rule without proof and redrawn                           |
+------------------------------+----------------------------------------------------------+
| Mutant 91, export write      | Survived, equivalent in the engine (Section 4.5)         |
| pointer                      |                                                          |
+------------------------------+----------------------------------------------------------+
| Mutant 94, weight strobe     | Survived, equivalent in the engine (Section 4.6)         |
| reset                        |                                                          |
+------------------------------+----------------------------------------------------------+

Both survivors change the tile only in a state that the top never presents to
it, so the testbench has no test for them. The sign-off proof cannot show this,
because it takes the tile's inputs as free. The two arguments below rest on the
RTL of the feeder, loader and sequencer as well as the tile's.

4.5 Mutant 91 in the export write pointer
-----------------------------------------

The mutant holds the term ``~fifo_full`` at 1 in ``write_pointer = read_pointer
^ (fifo_not_empty & ~fifo_full)``. In a full FIFO the write pointer then names
the entry behind the head instead of the head itself. The pointer is used only
by the entry loads, so the mutant changes the tile only in a cycle in which the
FIFO is full and a row or pixel token is in the window stage (``mul_valid`` with
``mul_row`` or ``mul_pixel``). A row token there overflows the FIFO. A pixel
token with a pop at the same edge leaves two entries, which the
``export_overflow`` assertion allows, and the mutant would overwrite the entry
that is read next. No legal input sequence reaches such a cycle, for the
reasons below.

- From ``layer_start`` on, the credits held by the feeder, the exports paid for
  but not yet pushed and the occupied entries whose credit has not returned add
  up to exactly two. The feeder starts a layer with two credits and the FIFO
  empty. A row token pays two credits and a pixel token one when the feeder
  issues it, a push moves the paid exports into the FIFO, and the sequencer
  returns one credit in the phase U write cycle of each export (phase L in the
  last group's last row). The FIFO is empty at every ``layer_start``, because a
  layer ends only when its ``res_tlast`` beat has been accepted.
- Only the head entry can hold an export whose credit has returned. A credit
  returns in a write cycle of its own export, and phase U of the next export
  writes only after phase L of the head has popped it.
- Take a cycle with the FIFO full and a push at its end. The pushed export is
  paid and the second entry has not returned its credit. If the head has not
  returned its credit either, that makes three. If it has, the returned credit
  is held or paid, which again makes three, unless it paid for this very push.
  By the credit timing of Specification Section 5.2 that push comes at the end
  of t0 + 4 at the earliest, with t0 the return cycle, and the head is popped at
  the end of t0 + 2 (t0 in the last group's last row). The FIFO therefore holds
  at most one entry when the push arrives.
- ``res_tready`` low stops the hold registers, delays the phases that target
  them and holds back their credits, so the feeder waits. It changes neither the
  count nor the time from a credit's write cycle to the pop and to the next
  push.
- The feeder and the sequencer take ``reset`` one cycle before the tile
  registers it as ``tile_reset``. Up to the end of the first reset cycle every
  push and pop is made by the running layer, so the count holds. In the second
  cycle ``exp_advance`` is already low, and the tile may still push the export
  of a token in its pipeline. The argument above holds for that push as well,
  because the pop that it relies on comes two edges before the push, while the
  sequencer still runs. The same edge clears the FIFO flags, ``in_valid`` and
  ``mul_valid``, and the feeder, whose ``tok_valid`` was cleared a cycle
  earlier, issues no token before the next ``layer_start``. ``hresetn`` reaches
  no part of the core pipeline.
- The argument takes ``scan_en`` low. In scan shift every entry's clock gate is
  open, both entries load in every cycle and the mutant can change what they
  hold, but no layer runs in that mode.

A copy of the RTL with a monitor in every tile counted the cycles with a full
FIFO and a push at their end. In all twelve runs there were none, while each
tile's FIFO was full in 15,635 cycles over the runs, and 2,737 of its pushes
came exactly two edges after a pop from a full FIFO, the margin of Specification
Section 5.2, with none closer. The same copy with 240 random layers cut by
``rst_n`` in place of the six of ``core_reset`` (a run of 375,180 cycles) hit 38
core resets with a full FIFO and 72 with exports in the tile, and again found
none. The mutant applied to every tile of a copy passed all twelve runs and this
longer ``core_reset``. As a control, the monitor in a copy whose feeder starts a
layer with three credits reports a pixel push into a full FIFO with a pop at the
same edge, which the ``export_overflow`` assertion does not flag, in
``workload``, ``sparse``, ``pressure`` and ``shapes``, before each run fails on
that assertion.

4.6 Mutant 94 in the weight strobe register
-------------------------------------------

The mutant removes the reset of ``weight_write``, which then follows
``wbus_we`` in every cycle, also while ``tile_reset`` is high. It differs from
the design only in a cycle in which ``tile_reset`` and ``wbus_we`` are both
high, and no such cycle exists after the first clock edge. ``tile_reset`` is
``reset`` registered once in the tile, and ``wbus_we`` is the loader's strobe
register, which ``reset`` clears synchronously. When ``tile_reset`` is high,
``reset`` was high in the cycle before, and it cleared ``wbus_we`` at the end of
that cycle. A core reset in the middle of a weight-set load therefore reaches
the loader's strobe one cycle before it reaches the tile. The last strobe before
the reset writes its slot in both designs, and ``weight_write`` holds the same
value with and without the mutant from the second clock edge on, for any
timing of ``rst_n``.

The only difference left is the value taken at the first edge from the
power-up state, when ``tile_reset`` and ``wbus_we`` can both start high. That
stray write lands before any reset has acted, while every slot holds an
arbitrary word, and a group reads a slot only after its set has been loaded in
full since the last reset (Section 4.3). It cannot reach an output.

A copy of the RTL with a monitor in every tile compared ``weight_write`` with an
unreset copy of it. In all twelve runs, and in the longer ``core_reset`` of
Section 4.5, the two differed only in the second cycle of the run. The runs
start from all ones, as the sign-off's mutant runs do, so that stray write goes
to set 1, slot 15, which does not exist at G = 12. After the first edge
``tile_reset`` and ``wbus_we`` were never high together. A core reset fell
within six cycles after a weight strobe to the tile 7 times in ``handshake`` and
48 times in the longer ``core_reset`` (tile 0, not counting the power-up reset).
The mutant applied to every tile of a copy passed all twelve runs and the longer
``core_reset``. As a control, the monitor in a copy whose loader strobe register
has no reset reports ``weight_write`` differing from the unreset copy in tile 13
in ``handshake``.

5. Runs made
============

The figures above come from the runs below, on the RTL and testbench of this
plan. The mutated copies were built outside the repository with the same
Verilator options as the sign-off bench. The copies for the tile draw used
plain behavioural models of the SRAM macro and the clock gate cell.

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
| Tile sign-off checks lock, design, bench,        | All pass. Mutants 30 of 30 and 18 of 20, survivors   |
| coverage and mutants                             | 91 and 94. Coverage of the tile 100% of lines and    |
|                                                  | branches.                                            |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs with the FIFO and strobe monitors    | All pass. No full FIFO with a push, no strobe in     |
|                                                  | ``tile_reset`` after the first edge.                 |
+--------------------------------------------------+------------------------------------------------------+
| ``core_reset`` with 240 random layers cut by     | Passes with the monitors, with mutant 91 and with    |
| ``rst_n``, with the monitors                     | mutant 94. No full FIFO with a push, no strobe in    |
|                                                  | ``tile_reset``.                                      |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs with mutant 91 and with mutant 94,   | All pass                                             |
| in every tile                                    |                                                      |
+--------------------------------------------------+------------------------------------------------------+
| Feeder with three credits, four runs             | Monitor reports a push into a full FIFO, then        |
|                                                  | ``export_overflow`` fails each run                   |
+--------------------------------------------------+------------------------------------------------------+
| Loader strobe register without reset,            | Monitor reports a differing ``weight_write`` in tile |
| ``handshake``                                    | 13                                                   |
+--------------------------------------------------+------------------------------------------------------+

6. Release 1.1 layer counters
=============================

Release 1.1 adds the read-only registers NONZERO (0x010) and CYCLES (0x014),
defined in the Nihal-TCE Specification, Section 9.5. Their checks are added to
the twelve runs, as a patch to the testbench that is applied to the patched
copy of the sources, so that release 1.0 builds unchanged. The number of runs
stays at twelve.

6.1 Expected values
-------------------

The testbench derives both counts from its own view of the ports, with no
access to the design.

- NONZERO is the number of nonzero bytes among activations 0 to H x W x C - 1
  of the layer's ``act_`` beats. It must also equal the nonzero count of the
  case file, or the run fails with a ``bench:`` message.
- CYCLES is counted by a monitor on ``clk``. It starts at the first edge with
  ``act_tready`` high after the last ``res_tlast`` beat or after the end of a
  core reset, counts every edge, and stops at the edge that takes the
  ``res_tlast`` beat. Both end edges are counted.

A layer that completes at the ports is reported, except in the cases below,
which follow the resets of the Nihal-TCE Specification, Section 9.5.

- An ``hresetn`` came after the START write of the layer. The counters then
  read 0 until a layer started after that reset completes.
- The layer was cut by ``rst_n`` and its ``res_tlast`` beat was not taken, or
  was taken at the 2nd to 5th ``clk`` edge after ``rst_n`` fell.
- If the ``res_tlast`` beat was taken at the 1st edge after the fall, or before
  it while BUSY had not yet been read as 0, either pair is legal. The first
  read with a known BUSY decides which one, and every later read must agree.

Every read of NONZERO or CYCLES is checked in bus order against STATUS reads
around it, because a read returns the shown pair while BUSY is 1 and the new
pair from the cycle in which BUSY falls. BUSY only falls while the testbench
waits for it, so a counter read followed by a STATUS read of 1 had BUSY at 1,
and one that follows a STATUS read of 0 had BUSY at 0. A read that lies
between a STATUS read of 1 and one of 0 may return either the old or the new
pair, but each of its fields must be one whole value of one of them.

6.2 Checks
----------

The checks below are added. Each failure prints a ``BENCH FAIL`` line. Every
wait for BUSY to fall now polls STATUS, NONZERO, STATUS and CYCLES back to
back, with the next group queued before the last ends, so reads come in every
``hclk`` cycle of the layer and around its end, except behind the occasional
transfer to another slave.

+------------------------+----------------------------------------------------------------+------------------------+
| Check                  | Fails when                                                     | Run                    |
+========================+================================================================+========================+
| Counts of each layer   | A read with BUSY at 0 after a layer's end differs from the     | All twelve, after      |
|                        | layer's NONZERO or CYCLES as given in Section 6.1. After each  | every layer            |
|                        | poll both registers are read twice more.                       |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Reads during a layer   | A read with BUSY at 1 differs from the pair of the layer       | All twelve             |
|                        | before.                                                        |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| No change while idle   | Two reads with BUSY at 0 differ, or the pair has changed after | All twelve, ``idle``   |
|                        | 6,000 idle cycles.                                             |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Change edge            | A counter read returns another pair than the old one before    | ``handshake``          |
|                        | the cycle in which BUSY first reads 0, and the new one from it |                        |
|                        | (Section 6.3).                                                 |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Largest layer          | NONZERO of ``dense`` (15 x 15 x 64) is not 14,400, or CYCLES   | ``workload``,          |
|                        | differs from the monitor's count.                              | ``sparse`` (3,666)     |
+------------------------+----------------------------------------------------------------+------------------------+
| Long back-pressure     | ``res_tready`` is held low for 20,000 cycles after the 8th     | ``pressure``           |
|                        | result beat of ``shape_2x2x20``. CYCLES differs from the       |                        |
|                        | monitor's count, or the run fails itself if that count is      |                        |
|                        | below 2^14. The progress check is held off during this stall.  |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| ``hresetn`` in a layer | After a reported ``shape_3x6x64``, NONZERO or CYCLES read in   | ``fabric_reset``       |
|                        | the first cycles after ``hresetn`` in the next layer, with     |                        |
|                        | BUSY at 1, are not 0, or that layer is reported.               |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| First cycle after      | After a reported ``shape_1x15x3``, NONZERO or CYCLES read in   | ``fabric_reset``       |
| ``hresetn``            | the first transfers after an ``hresetn`` of 3 cycles are not   |                        |
|                        | 0.                                                             |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Across a core reset    | After a reported ``shape_3x6x64``, one of 40 reads back to     | ``core_reset``         |
|                        | back from the fall of an ``rst_n`` of 8 edges, the first       |                        |
|                        | ``hclk`` cycle after its rise included, or one of the reads    |                        |
|                        | until BUSY falls, differs from that pair.                      |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Core reset in a layer  | The pair changes after a layer cut by ``rst_n`` in the result  | ``core_reset``,        |
|                        | stream, in the ``act_`` stream or at a random point, or after  | ``handshake``          |
|                        | ``rst_n`` in a start handshake, other than as Section 6.1      |                        |
|                        | allows.                                                        |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Discarded START        | After ``hresetn``, ``rst_n`` falls 0 to 7 ``clk`` cycles after | ``handshake``          |
|                        | a START is submitted, so that its request is discarded after   |                        |
|                        | the reset. NONZERO or CYCLES then read other than 0. The run   |                        |
|                        | fails itself if no START is discarded.                         |                        |
+------------------------+----------------------------------------------------------------+------------------------+
| Refused START          | The pair changes after a START refused for an illegal shape,   | ``registers``,         |
|                        | while BUSY, or while ``rst_n`` is low.                         | ``core_reset``         |
+------------------------+----------------------------------------------------------------+------------------------+
| Register map           | After a layer, 0x018, 0x01C and the aliases 0x030, 0x034,      | ``registers``          |
|                        | 0x090, 0x114, 0x410 and 0x814 do not read 0 after a write of   |                        |
|                        | all ones. A write of all ones or of 0 to NONZERO or CYCLES,    |                        |
|                        | idle or while BUSY, changes them or sets REFUSED. A read of    |                        |
|                        | another size than a word does not get ERROR.                   |                        |
+------------------------+----------------------------------------------------------------+------------------------+

6.3 Change edge
---------------

A poll cannot place the read in the cycle in which BUSY falls, nor the one
before it, because both lie between a STATUS read of 1 and one of 0. The
``handshake`` run therefore checks the edge exactly on ``shape_1x1x1`` and
``shape_2x2x8``. Each layer runs twice after ``hresetn``, with its START
written on the same ``hclk`` phase (an even ``hclk`` edge of the run) and
followed by 96 reads back to back. In the first run the reads alternate
STATUS and a counter, and in the second the order is reversed. Both runs must
take the same ``clk`` cycles from START to the ``res_tlast`` beat, and the same
counts, or the run fails itself. Together they give BUSY and a counter in each
of the 96 cycles. BUSY must read 1 up to a cycle f and 0 from it on, and every
counter read must return 0 before f and the layer's pair from f on. The runs
measured f = 21 cycles after the START for ``shape_1x1x1`` (NONZERO 1, CYCLES
29) and f = 45 for ``shape_2x2x8`` (NONZERO 32, CYCLES 87).

6.4 Faults
----------

Sixteen faults of the new logic are kept in ``eco/counters/faults`` and listed
at the end of ``signoff/tce_counters.toml``, each with the run that must fail.
Each patch applies to the patched copy of the sources with ``patch -p1`` from
the project's root. Where ``build`` is a link, which ``patch`` does not follow,
``patch -d build -p2`` applies it. With each applied, the twelve runs gave the
results below. Runs not named passed.

+-------------------------------------+------------------------------+------------------+----------------------------------+
| Fault                               | Change                       | Named run        | Runs that failed                 |
+=====================================+==============================+==================+==================================+
| ``cycle_enable_inverted``           | Cycle counter enable         | ``workload``     | All twelve                       |
|                                     | inverted                     |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``window_includes_done``            | Window also counts the cycle | ``idle``         | All twelve                       |
|                                     | after the ``res_tlast`` beat |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``window_opens_late``               | Window opens one edge after  | ``partial``      | All twelve                       |
|                                     | the first with               |                  |                                  |
|                                     | ``act_tready`` high          |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``saturation_on_low_byte``          | Cycle counter stops when its | ``sparse``       | All but ``idle`` and             |
|                                     | low byte is full             |                  | ``handshake``                    |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``nonzero_counts_zero_tokens``      | NONZERO also counts tokens   | ``patterns``     | All twelve                       |
|                                     | with ``tok_zero`` set        |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``nonzero_not_cleared``             | Nonzero counter not cleared  | ``shapes``       | All but ``workload``,            |
|                                     | at ``layer_start``           |                  | ``partial`` and ``idle``         |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``nonzero_bit13_not_read``          | Read of NONZERO returns bits | ``workload``     | ``workload``                     |
|                                     | 12:0                         |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``cycles_high_bits_not_read``       | Read of CYCLES returns bits  | ``pressure``     | ``pressure``                     |
|                                     | 13:0                         |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``valid_kept_through_core_reset``   | ``counts_valid`` not cleared | ``handshake``    | ``handshake``                    |
|                                     | by the core reset            |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``capture_without_valid``           | Counts taken at every        | ``core_reset``   | ``core_reset``, ``handshake``    |
|                                     | acknowledge, without         |                  |                                  |
|                                     | ``counts_valid``             |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``read_select_inverted``            | Read multiplexer select      | ``handshake``    | ``workload``, ``pressure``,      |
|                                     | inverted                     |                  | ``shapes``, ``patterns``,        |
|                                     |                              |                  | ``core_reset``,                  |
|                                     |                              |                  | ``fabric_reset``, ``handshake``  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``shown_follows_while_busy``        | Shown pair loads in every    | ``handshake``    | ``handshake``                    |
|                                     | cycle                        |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``change_one_cycle_late``           | Read multiplexer selects on  | ``handshake``    | ``handshake``                    |
|                                     | BUSY registered once         |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``taken_kept_through_fabric_reset`` | Taken pair not cleared by    | ``fabric_reset`` | ``fabric_reset``, ``handshake``  |
|                                     | ``hresetn``                  |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``shown_kept_through_fabric_reset`` | Shown pair not cleared by    | ``fabric_reset`` | ``fabric_reset``                 |
|                                     | ``hresetn``                  |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+
| ``decode_hits_0x018``               | Decode takes 0x018 as        | ``registers``    | ``registers``                    |
|                                     | NONZERO and 0x01C as CYCLES  |                  |                                  |
+-------------------------------------+------------------------------+------------------+----------------------------------+

``shown_follows_while_busy`` and ``change_one_cycle_late`` change the value
only in the cycle before BUSY falls or in the cycle of the fall, so only the
check of Section 6.3 catches them. ``valid_kept_through_core_reset`` needs a
request discarded after ``rst_n`` while the core still holds the counts of a
completed layer and the registers have been cleared by ``hresetn``, which only
the discarded STARTs of ``handshake`` produce.

6.5 Cycle counter to saturation
-------------------------------

CYCLES reaches 0xFFFFFFFF after about 4.3 s of ``clk``, while the longest run
of the testbench simulates 38 us, and the longest layer, the held one of
``pressure``, takes 20,132 cycles. The twelve runs therefore never read bits
15 to 31 of CYCLES as 1, and a copy in which the counter wraps instead of
stopping passed all of them. ``make eco-counter-sim`` closes that gap with a
testbench of its own for ``tce_layer_counters``
(``eco/counters/tce_layer_counters_tb.sv``), which drives the counter's
ports alone. It starts a layer, keeps ``act_tready`` and ``layer_running``
high for 2^32 + 1,000 cycles, and compares the count with its own tally on
both sides of each byte's carry, at bit 31, at the last step to all ones and
1,000 cycles beyond it. The count must then hold through ``layer_done`` and
between layers, and restart from 0 at the next ``layer_start``. The run takes
about 70 s in the simulator.

The same testbench runs on two faulty copies of the counter in
``eco/counters/counter_faults`` and must report a failure on each. The target
fails if the good copy fails or if a faulty copy passes.

+----------------------------+-----------------------------------------+-----------------------+
| Fault                      | Change                                  | Result                |
+============================+=========================================+=======================+
| ``cycles_wrap``            | Count wraps to 0 after all ones         | 4 of 23 checks failed |
+----------------------------+-----------------------------------------+-----------------------+
| ``cycles_stop_at_24_bits`` | Count stops at 0x00FFFFFF               | 11 of 23 checks       |
|                            |                                         | failed                |
+----------------------------+-----------------------------------------+-----------------------+

The counter is driven at its own ports here, not through the engine's, so
this run does not show that the engine holds ``layer_running`` for that
long. The twelve runs cover the counted window at the engine's ports.

6.6 Not covered
---------------

The items below are not checked.

- Where Section 6.1 allows either pair after a core reset, the testbench
  cannot tell which one the design must give, because the capture is not seen
  at the ports. In ``handshake`` 30 such layers were reported and 3 were not,
  and in ``core_reset`` 3 were reported. The 3 layers of ``handshake`` whose
  ``res_tlast`` beat was taken at the 3rd or 4th edge after the fall were
  checked as not reported.
- The exact change edge is checked on the two layers of Section 6.3 only.
  Elsewhere the reads in the cycle before BUSY falls and in the cycle of the
  fall accept either pair.

6.7 Runs made
-------------

The results below were taken on the patched copy of the sources with this
testbench.

+--------------------------------------------------+------------------------------------------------------+
| Run                                              | Result                                               |
+==================================================+======================================================+
| Sign-off checks design, bench and coverage       | All pass. The twelve runs take 7.4 s of simulator    |
|                                                  | time together, under the 40 s allowed, and the bench |
|                                                  | check 34 s with its build. Coverage 99.5% of lines   |
|                                                  | and 99.3% of branches, with every line and branch of |
|                                                  | the counters and of the register file covered.       |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs with each of the sixteen faults      | Each fault fails the runs listed in Section 6.4      |
+--------------------------------------------------+------------------------------------------------------+
| Twelve runs with the cycle counter wrapping      | All pass (Section 6.5)                               |
| instead of stopping                              |                                                      |
+--------------------------------------------------+------------------------------------------------------+
| Cycle counter to saturation                      | 23 checks, 0 errors. Both faults of Section 6.5      |
| (``make eco-counter-sim``)                       | caught.                                              |
+--------------------------------------------------+------------------------------------------------------+
| Sign-off check faults                            | All 19 caught, the sixteen of Section 6.4 and the    |
|                                                  | three of the plan's first draft, each by its named   |
|                                                  | run.                                                 |
+--------------------------------------------------+------------------------------------------------------+

7. Release 1.2 threshold swap
=============================

Release 1.2 changes the threshold class of cells and nothing else, so the
testbench and its data are those of release 1.1 and gain no run. Each 1.2
sign-off configuration runs the bench on the RTL and, through ``gatesim``,
on the swapped netlists, and its ``equiv`` check compares the swapped
netlist with the released synthesized one. The faults of Section 6.4 run
again under ``tce_recovery``. The scan shift simulation passes through every
chain of both swapped netlists (``make vt-scan-sim``), and the power runs
take their activity from the swapped netlists, on which the workload runs
as on release 1.1 (252.29 MACs per cycle).

The swap stage's own script was seen to stop on a bad input: a path under
the guard band with no swapped cell on it, which it reports and does not
pass over (``runs/leakage_recovery.rst``, Section 3). Its slack
comparison with sign-off (``flow/vt_recovery/compare_slack.py``) ends with
status 2 on an endpoints file cut to 100 lines, and its slack histogram
(``slack_histogram.py``) on a cells file with a wrong header.

8. Release 1.5 reset mends
==========================

Release 1.5 lowers ``act_tready`` and ``wgt_tready`` at the 3rd ``clk`` edge
after ``rst_n`` falls instead of the 4th, and changes how FRAMING follows the
resets. The testbench patch of release 1.5 applies after that of release 1.4.
It tightens two checks of every run, follows the new FRAMING rules in its
model and adds three runs.

8.1 Checks in every run
-----------------------

The checks below change in every run.

+---------------------+----------------------------------------------------------------+
| Check               | Fails when                                                     |
+=====================+================================================================+
| Core reset          | ``act_tready`` or ``wgt_tready`` is not low from the 3rd       |
|                     | ``clk`` edge of ``rst_n`` to the 3rd edge after its rise, or   |
|                     | an ``act_`` or ``wgt_`` beat is taken at the 4th edge or later |
|                     | in that time. At power-up the ports count from the 3rd edge.   |
+---------------------+----------------------------------------------------------------+
| FRAMING after       | A layer aborted by ``rst_n`` alone does not read 0 from the    |
| ``rst_n`` alone     | first STATUS read with BUSY at 0. A layer whose ``res_tlast``  |
|                     | beat is taken after ``rst_n`` falls, or before it while BUSY   |
|                     | has not yet read 0, may read its flag or 0, and so may one     |
|                     | whose START completed within 8 ``hclk`` cycles of the fall.    |
+---------------------+----------------------------------------------------------------+
| FRAMING after both  | With ``rst_n`` low during ``hresetn`` and its 3rd edge 1,000   |
| resets              | ps or more before the last ``hclk`` edge of ``hresetn``, a     |
|                     | STATUS read after ``hresetn`` does not read FRAMING 0 before a |
|                     | layer started after both has ended or been aborted. With a     |
|                     | later ``rst_n`` any value is taken until then.                 |
+---------------------+----------------------------------------------------------------+
| FRAMING after       | In ``fabric_reset``, a layer running across ``hresetn`` does   |
| ``hresetn`` alone   | not show its flag from the second transfer after the reset.    |
|                     | The first may read the flag or 0, since ``busy_seen`` is       |
|                     | cleared by ``hresetn``.                                        |
+---------------------+----------------------------------------------------------------+

The testbench also keeps an image of the 1,024 kernel words as the port
rules place them. Each taken ``wgt_`` beat is written at a pointer that
returns to word 0 after a ``wgt_tlast`` beat and at the 3rd edge of each core
reset.

``+test`` takes several tests separated by commas, which run in turn after one
power-up, so that the fifteen tests fit the twelve runs that the sign-off
bench takes. ``core_reset,reset_streams`` and
``reset_power_up,reset_framing,fabric_reset`` were seen to pass. The tests
that use the clocks of the power-up case (Section 8.2) must not share a run
with ``handshake``, whose change edge check needs the ``hclk`` period of 2.5
ns.

8.2 Runs
--------

The three runs below are added.

+--------------------+-----------------------------------------------------------+-------------------------------------------+
| Run                | Layers and stimulus                                       | Checked, beyond Section 8.1               |
+====================+===========================================================+===========================================+
| ``reset_streams``  | ``rst_n`` of 8 edges, 0.3 ns after the edges 0 to 39      | Results of each 2 x 2 x 1 layer against   |
|                    | after the 8th beat of ``shape_3x6x64``, with ``act_``     | the model, with output channel co taken   |
|                    | offered in every cycle. The 1,024 words of ``dense``,     | from the model's channel of the set 1     |
|                    | then 16 words of set 1, rotated, at full rate from a      | word that the image holds at word co. The |
|                    | source that ``rst_n`` does not reset. ``rst_n`` falls     | run fails itself if no beat is taken at   |
|                    | 0.3 ns after the edge that takes the 12th word, then at   | the 3rd edge or no word waits over the    |
|                    | 0.1, 0.3, 0.6 and 0.9 ns after each of the 2nd to 16th.   | reset.                                    |
|                    | After each cut BUSY is polled to 0 and ``shape_2x2x1``    |                                           |
|                    | runs.                                                     |                                           |
+--------------------+-----------------------------------------------------------+-------------------------------------------+
| ``reset_framing``  | ``hclk`` period 2.493 ns, first edges of ``hclk`` and     | FRAMING 0 in the first STATUS read with   |
|                    | ``clk`` at 2.734 and 2.885 ns. A 2 x 2 x 8 layer whose    | BUSY at 0 after ``rst_n`` alone, and in   |
|                    | first beat carries ``act_tlast``, held after two beats    | each of 24 STATUS reads back to back from |
|                    | with FRAMING at 1. ``rst_n`` alone at 30 phases, 0.1 to   | the first cycle after ``hresetn``.        |
|                    | 7.35 ns after an ``hclk`` edge. Both resets at their      |                                           |
|                    | minimum lengths, the 3rd edge of ``rst_n`` 1.000 to 7.955 |                                           |
|                    | ns before the last ``hclk`` edge of ``hresetn`` in 26     |                                           |
|                    | trials. One of them is the boundary, at an ``hclk`` edge  |                                           |
|                    | that meets a ``clk`` edge, and one repeats the timing of  |                                           |
|                    | the power-up case.                                        |                                           |
+--------------------+-----------------------------------------------------------+-------------------------------------------+
| ``reset_power_up`` | The clocks above. ``hresetn`` low from time zero to the   | FRAMING 0 in 40 STATUS reads back to back |
|                    | ``hclk`` edge at 7.720 ns, ``rst_n`` high until 3.028 ns  | from the first cycle after ``hresetn``,   |
|                    | and low until 11.028 ns. No START and no ``act_`` beat    | then a ``shape_1x1x1`` layer.             |
|                    | until BUSY reads 0.                                       |                                           |
+--------------------+-----------------------------------------------------------+-------------------------------------------+

The 2.493 ns ``hclk`` period drifts 7 ps against ``clk`` in every second
cycle, so the phases of the two clocks repeat after 1,000 ``hclk`` cycles,
and ``reset_framing`` reaches the boundary at ``hclk`` edge 907 and the
power-up timing again at edge 2,002.

``reset_power_up`` decides only from a start state that holds a flag. ``make
rs-power-up`` runs it with every flop of the engine starting from the random
state of each of 15 seeds and fails when any seed fails. Seeds 116, 155 and
388, of the first 400, start with ``busy_c``, the framing flag and their
synchronizer stages at 1. ``make rs-power-up-before`` runs the same seeds on
the release 1.4 RTL and passes only when some seed fails the FRAMING check.

8.3 Faults and mutants
----------------------

Five faults of the mends are kept in ``eco/resets/faults``. With each
applied to the patched copy, the fifteen runs gave the results below.

+-----------------------------------+-------------------------------------+-----------------------------------------+
| Fault                             | Change                              | Runs that failed                        |
+===================================+=====================================+=========================================+
| ``ready_cleared_with_feeder``     | ``act_tready`` falls at the 4th     | All fifteen, ``reset_streams`` with     |
|                                   | edge                                | ``act_`` beats at the 4th edge          |
+-----------------------------------+-------------------------------------+-----------------------------------------+
| ``ready_cleared_with_loader``     | ``wgt_tready`` falls at the 4th     | All fifteen, ``reset_streams`` with     |
|                                   | edge                                | words lost and results wrong            |
+-----------------------------------+-------------------------------------+-----------------------------------------+
| ``flag_cleared_with_busy``        | The flag clears with ``busy_c``     | ``reset_framing``, at the boundary      |
+-----------------------------------+-------------------------------------+-----------------------------------------+
| ``busy_seen_kept_by_fabric_reset``| ``busy_seen`` not cleared by        | ``reset_framing``                       |
|                                   | ``hresetn``                         |                                         |
+-----------------------------------+-------------------------------------+-----------------------------------------+
| ``loaded_only_while_busy``        | ``framing_h`` loads only while      | ``core_reset``, ``reset_framing``       |
|                                   | ``busy_h`` and ``busy_seen``        |                                         |
+-----------------------------------+-------------------------------------+-----------------------------------------+

``make rs-mutants`` runs 21 mutants of the lines that the mends add or change
and 57 of the 64 mutants of the release 1.4 framing check, taken onto the
release 1.5 lines. It caught 76. The two others drop ``reset`` from a clear
that also holds ``reset_next``, and are argued equivalent in Release 1.5
Reset Mends, Uncaught Mutants, Section 1.

8.4 Not covered
---------------

The simulation has no delay on the paths between the clocks, so the margin
of 1,000 ps in the rule for both resets is not exercised by the crossing
itself. ``flag_cleared_with_busy``, and the mutants that drop ``reset_next``
from the clear of the flag or make its OR an AND, show only where a ``clk``
edge meets the last ``hclk`` edge of ``hresetn``, which the boundary trial
provides. Where the rules allow either value of FRAMING, the testbench
accepts both and cannot tell which the design must give.

8.5 Runs made
-------------

The results below were taken on the patched copies of the sources with this
testbench.

+--------------------------------------------------+------------------------------------------------------+
| Run                                              | Result                                               |
+==================================================+======================================================+
| Fifteen runs on the release 1.5 RTL, in the      | All pass. In a Verilator build with default options  |
| simulator and in Verilator                       | the three new runs add 5.4 s to the 27.9 s of the    |
|                                                  | twelve others                                        |
+--------------------------------------------------+------------------------------------------------------+
| Fifteen runs on the release 1.4 RTL              | All fail, every run at power-up on the ports at the  |
|                                                  | 3rd edge, ``reset_streams`` on beats at the 4th edge |
|                                                  | and wrong results, ``reset_framing`` on FRAMING in   |
|                                                  | all 30 phases of ``rst_n`` alone and in 13 of the 26 |
|                                                  | trials of both resets, those with the 3rd edge 3.435 |
|                                                  | ns or less before the last ``hclk`` edge             |
+--------------------------------------------------+------------------------------------------------------+
| ``make rs-power-up`` and ``make                  | Pass: all 15 seeds pass on release 1.5, seeds 116,   |
| rs-power-up-before``                             | 155 and 388 read STATUS 0x5 on release 1.4           |
+--------------------------------------------------+------------------------------------------------------+
| ``make rs-mutants``                              | 76 caught, 2 argued, none surviving                  |
+--------------------------------------------------+------------------------------------------------------+
| Fifteen runs with each fault of Section 8.3      | Each fault fails the runs listed there               |
+--------------------------------------------------+------------------------------------------------------+
