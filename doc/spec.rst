.. ==========================================================================
.. spec.rst : Nihal-TCE engine specification
.. ==========================================================================

=======================
Nihal-TCE Specification
=======================

1. Design
=========

Nihal-TCE runs the upsampling layers of an image decoder. It computes a
transposed convolution with a 4x4 kernel and stride 2 in scatter form. Every
nonzero input activation is multiplied by the 16 taps of the kernel of each of
16 output channels, and the products are added into a 4x4 window of sums for
each channel. Inserted zeros are never computed and zero activations are
skipped. Activations and weights are signed INT8, products are exact, and sums
are INT32 two's complement without rounding or saturation, so the results are
bit-exact to the reference model.

The engine is one ASAP7 hard macro clocked at 1.0 GHz. It contains 16 instances
of one hardened tile (``tce_tile``), the top level (``tce``) and 20 SRAMs of 256
words by 128 bits (``fakeram_256x128``). The first placement holds about 277,000
standard cells, taps included, before clock tree synthesis and hold repair
(Section 16.3). The accelerator carries 24 of these engines.

1.1 Layer and output frame
--------------------------

A layer computes one output tile of 16 output channels from an input tile of H
rows, W columns and C input channels, with H and W from 1 to 15 and C from 1
to 64. The engine produces the full scatter frame of R = 2H + 2 rows and S =
2W + 2 columns, at most 32 by 32. With activations ``act[ci][y][x]`` and
weights ``k[ci][co][ky][kx]`` the frame of output channel ``co`` is::

    out[co][r][s] = sum of act[ci][y][x] * k[ci][co][ky][kx]
                    over all ci, y, x, ky, kx with 2y + ky = r and 2x + kx = s

summed in 32-bit two's complement. The consumer of the result stream crops the
padding.

A position receives at most two kernel rows and two kernel columns from each
input channel, so its sum has at most 4 x 64 = 256 products of magnitude at most
2^14. The sum stays within 2^22 in magnitude, and the 32-bit wrap of the model
never occurs for a legal shape.

1.2 Channel groups
------------------

Input channels are processed in groups of G channels (``CHANNELS_PER_GROUP``),
and G is 12. The plan accepted G from 6 to 12 and fixed it after the first
synthesis at the value that brings the tile nearest to 20,000 cells. The tile
came out at 11,038 cells at G = 8 and 12,343 at G = 12 (Section 16.1), so 12,
the largest legal value, was taken. The estimate of 20,000 cells is not met, and
no logic is added to meet it.

G is the number of weight slots in a weight set and the number of cycles that
dense input takes per input pixel and group, 12. A layer has NG = ceil(C / G)
groups, and group g holds Gg = min(G, C - gG) channels, input channel ci = gG +
c for c < Gg. At C = 64 there are five groups of 12 channels and one of 4.

2. Units and data flow
======================

The units of the engine are listed below with their instance names, which the
floorplan scripts use to find them.

+----------------------+--------------------------------------+------------------------------------------------+
| Unit                 | Instance (module)                    | Function                                       |
+======================+======================================+================================================+
| Register file        | ``u_regfile`` (``tce_regfile``), on  | AHB-Lite slave with CTRL, STATUS, SHAPE and    |
|                      | ``hclk``                             | INFO, and from release 1.1 NONZERO and CYCLES. |
|                      |                                      | Holds the start request.                       |
+----------------------+--------------------------------------+------------------------------------------------+
| Core control         | ``u_control`` (``tce_core_control``) | Start handshake, shape capture, layer start    |
|                      |                                      | and done.                                      |
+----------------------+--------------------------------------+------------------------------------------------+
| Reset synchronizer   | ``u_reset_sync``                     | Synchronizes ``rst_n`` into the active-high    |
|                      | (``tce_reset_sync``)                 | ``reset``.                                     |
+----------------------+--------------------------------------+------------------------------------------------+
| Feeder               | ``u_feeder`` (``tce_feeder``),       | Takes ``act_`` beats, finds the next nonzero   |
|                      | encoder ``u_encoder``                | activation, paces pixels by export credits and |
|                      | (``tce_priority_encoder``)           | drives the token bus.                          |
+----------------------+--------------------------------------+------------------------------------------------+
| Weight loader        | ``u_loader``                         | Writes kernel words from ``wgt_`` between      |
|                      | (``tce_weight_loader``), SRAMs       | layers, reads each group's weight set from the |
|                      | ``u_loader.g_sram[s].u_sram``, s = 0 | four SRAMs at once onto four weight buses and  |
|                      | to 3                                 | keeps the loaded flags.                        |
+----------------------+--------------------------------------+------------------------------------------------+
| Tile (x16)           | ``g_tile[t].u_tile`` (``tce_tile``), | One output channel: 16 multipliers, two weight |
|                      | t = 0 to 15                          | sets of G slots, the window and two export     |
|                      |                                      | slots.                                         |
+----------------------+--------------------------------------+------------------------------------------------+
| Accumulator bank     | ``g_bank[t].u_bank`` (``tce_bank``), | One SRAM per tile with a four-lane INT32       |
| (x16)                | SRAM ``u_sram``, macro ``u_macro``   | read-modify-write adder and a 128-bit hold     |
|                      |                                      | register.                                      |
+----------------------+--------------------------------------+------------------------------------------------+
| Sequencer            | ``u_sequencer`` (``tce_sequencer``)  | Drives the 16 banks in lockstep, advances the  |
|                      |                                      | export slots and returns export credits.       |
+----------------------+--------------------------------------+------------------------------------------------+
| Result stream        | ``u_result`` (``tce_result_stream``) | Four-entry skid buffer and output register     |
|                      |                                      | driving ``res_`` at the east edge.             |
+----------------------+--------------------------------------+------------------------------------------------+
| Layer counters       | ``u_counters``                       | From release 1.1. Counts the nonzero tokens    |
|                      | (``tce_layer_counters``)             | and the cycles of each layer for NONZERO and   |
|                      |                                      | CYCLES (Section 9.5).                          |
+----------------------+--------------------------------------+------------------------------------------------+

Data flows from west to east. The feeder takes activation beats at the west edge
and broadcasts at most one token per cycle to all 16 tiles. Each tile multiplies
the token's activation by the 16 taps of its output channel, adds the products
into its window and, at pixel and row boundaries, copies completed column pairs
into its export slots. The bank beside each tile adds every export into its SRAM
and, in the last group, passes completed blocks through its hold register to the
result stream at the east edge. Kernel words enter at the west edge, are written
into the four weight SRAMs between layers, and are sent over four weight buses
into the tiles before each group.

Tile t serves output channel t. Tiles 0 to 7 form the north row and tiles 8 to
15 the south row, west to east in index order, so tiles t and t + 8 share a
column.

The units exchange the signals below. All are on ``clk`` and active high.
``reset`` is the synchronized core reset (Section 9.2).

+---------------+----------------+------------------------------------+------------------------------------------+
| From          | To             | Signal                             | Meaning                                  |
+===============+================+====================================+==========================================+
| control       | feeder,        | ``layer_start``                    | One-cycle pulse when a layer is          |
|               | loader,        |                                    | accepted.                                |
|               | sequencer      |                                    |                                          |
+---------------+----------------+------------------------------------+------------------------------------------+
| control       | all            | ``layer_rows[3:0]``,               | Shape, held from ``layer_start`` until   |
|               |                | ``layer_columns[3:0]``,            | the next one.                            |
|               |                | ``layer_channels[6:0]``            |                                          |
+---------------+----------------+------------------------------------+------------------------------------------+
| control       | loader         | ``layer_running``                  | High from ``layer_start`` until the      |
|               |                |                                    | layer is done.                           |
+---------------+----------------+------------------------------------+------------------------------------------+
| feeder        | loader         | ``group_start``                    | One-cycle pulse in the cycle the first   |
|               |                |                                    | token of a group g >= 1 is on the token  |
|               |                |                                    | bus.                                     |
+---------------+----------------+------------------------------------+------------------------------------------+
| loader        | feeder         | ``set_loaded[1:0]``                | Weight set s is loaded and may be used.  |
+---------------+----------------+------------------------------------+------------------------------------------+
| sequencer     | feeder         | ``credit_return``                  | One-cycle pulse, one export credit.      |
+---------------+----------------+------------------------------------+------------------------------------------+
| tiles         | sequencer      | ``exp_valid``                      | Equal in all tiles. The sequencer uses   |
|               |                |                                    | their AND.                               |
+---------------+----------------+------------------------------------+------------------------------------------+
| sequencer     | tiles          | ``exp_advance``                    | One wire, broadcast.                     |
+---------------+----------------+------------------------------------+------------------------------------------+
| result stream | control        | ``layer_done``                     | One-cycle pulse after the ``res_tlast``  |
|               |                |                                    | beat is accepted.                        |
+---------------+----------------+------------------------------------+------------------------------------------+

From release 1.1 the layer counters also observe ``layer_start``,
``layer_running``, ``layer_done``, ``act_tready``, ``tok_valid`` and
``tok_zero``, and drive nothing but the register file.

3. Activation stream and feeder
===============================

3.1 Order and packing
---------------------

Activations arrive ordered by group, then row, then column, then channel within
the group, and are packed eight to a 64-bit beat. The exact layout and the beat
count are given in the Nihal-TCE Interface Specification, Section 4. At G = 12 a
pixel of a full group covers one and a half beats, so pixels straddle beat
boundaries, and a pixel that starts at the last byte of a beat reaches into the
third beat. The feeder therefore holds three beats.

3.2 Nonzero search
------------------

The feeder keeps the three beats in a ring, with a mask of the nonzero
activations not yet sent for each. The first two beats form the search window of
16 activations. A position is a candidate when it belongs to the current pixel,
is nonzero and is still unsent. The 16 candidate flags form a matrix of four
rows by four columns, and a two-level row and column priority encoder with
look-ahead inhibits selects the first candidate, as described by Ray and Smith,
"Design of an Iterative Pattern Recognition Processor", Section 3 (Encoder). The
row level selects the first row with any flag set and inhibits the rows after
it. The selected row's four flags are gated into the column level, which selects
the first column. The selected activation is sent as a token, and its mask bit
is cleared in the same cycle, as the encoded mark is erased in the reference
before the next search.

The third beat shows whether the current pixel has nonzero activations beyond
the window. A pixel is finished when its last candidate is sent and no nonzero
of it remains in view, and the feeder then moves to the next pixel. A beat
leaves the ring once it holds no unsent nonzero of the current pixel and no
activation of a later one. The feeder sends at most one token per cycle.

3.3 Tokens
----------

A token is registered at the feeder and broadcast to all tiles on the token bus
below.

+---------------+--------+------------------------------------------------------------------------+
| Signal        | Width  | Meaning                                                                |
+===============+========+========================================================================+
| ``tok_valid`` | 1      | Token present. Its inverse is the engine's global stall.               |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_act``   | 8      | Signed activation.                                                     |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_slot``  | 4      | Channel within the group, c = 0 to G - 1.                              |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_set``   | 1      | Weight set, g mod 2.                                                   |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_start`` | 1      | First token of the layer. The window is cleared and nothing is         |
|               |        | exported.                                                              |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_row``   | 1      | First token of a row of any group, except the layer's first. Both      |
|               |        | column pairs are exported and the window is cleared.                   |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_pixel`` | 1      | First token of a pixel that is not a row's first. Column pair 0 is     |
|               |        | exported and the window shifts left by two columns.                    |
+---------------+--------+------------------------------------------------------------------------+
| ``tok_zero``  | 1      | No product. The token adds zero.                                       |
+---------------+--------+------------------------------------------------------------------------+

The flags follow these rules:

- ``tok_start``, ``tok_row`` and ``tok_pixel`` are mutually exclusive, and
  exactly one of them is set on the first token of every pixel.
- A pixel whose activations in the group are all zero sends exactly one token,
  with ``tok_zero`` set and its first-token flag as usual, because the window
  must still shift. ``tok_act`` and ``tok_slot`` are not used when ``tok_zero``
  is set.
- After the last pixel of the last group the feeder sends one flush token with
  ``tok_row`` and ``tok_zero`` set, which exports the last row's two remaining
  column pairs. The layer's tokens then end.
- The first token of group g is issued only when weight set g mod 2 is marked
  loaded (Section 6.3), and a first token is issued only when the feeder holds
  enough export credits (Section 5.1).

As an example, take H = 1, W = 2 and C = 8, a single group, with pixel (0, 0)
holding 5 in channel 1 and -3 in channel 7, and pixel (0, 1) all zero. The
feeder sends the four tokens below.

+-------+---------+----------+-------------+----------------------------------------------------------+
| Token | tok_act | tok_slot | Flags       | Effect in the tile                                       |
+=======+=========+==========+=============+==========================================================+
| 1     | 5       | 1        | start       | Window cleared, products of channel 1 added, nothing     |
|       |         |          |             | exported.                                                |
+-------+---------+----------+-------------+----------------------------------------------------------+
| 2     | -3      | 7        | none        | Products of channel 7 added.                             |
+-------+---------+----------+-------------+----------------------------------------------------------+
| 3     | unused  | unused   | pixel, zero | Column pair 0 (output columns 0 and 1) exported, window  |
|       |         |          |             | shifted, zero added.                                     |
+-------+---------+----------+-------------+----------------------------------------------------------+
| 4     | unused  | unused   | row, zero   | Flush. Both column pairs (output columns 2 to 5)         |
|       |         |          |             | exported, window cleared.                                |
+-------+---------+----------+-------------+----------------------------------------------------------+

4. Tile
=======

A tile serves one output channel. It contains 16 multipliers, two weight sets of
G slots of 16 taps, the 4x4 INT32 window and two export slots. The 16 instances
are identical, with no parameter override and no tile number. A tile's output
channel is set only by the weight strobe and weight bus that the top connects to
it. The tile registers ``reset`` once before use.

4.1 Pipeline
------------

A token present on the bus in cycle t passes the registers below.

+-------+----------------------------------+----------+------------------------------------------------------+
| Stage | Register                         | Loads at | Clock gate and rule                                  |
|       |                                  | end of   |                                                      |
+=======+==================================+==========+======================================================+
| 1     | Input register: ``in_valid``,    | t        | Ungated. ``in_valid`` follows ``tok_valid`` and is   |
|       | ``in_act``, the flags and the    |          | cleared by reset. The other fields load only when    |
|       | weight select ``in_select``      |          | ``tok_valid`` is set, which isolates the multiplier  |
|       |                                  |          | operands. ``in_select`` is one-hot over the 2G slots |
|       |                                  |          | of both sets, decoded from ``tok_set`` and           |
|       |                                  |          | ``tok_slot`` ahead of the register and kept in two   |
|       |                                  |          | copies.                                              |
+-------+----------------------------------+----------+------------------------------------------------------+
| 2     | Product register ``prod``: 16    | t + 1    | Gated, keyed to ``in_valid``. Loads only when        |
|       | signed 16-bit products of        |          | ``in_valid`` is set and ``in_zero`` is clear. The    |
|       | ``in_act`` and the taps of the   |          | flags and a valid bit (``mul_valid``, ``mul_start``, |
|       | selected kernel word, tap (ky,   |          | ``mul_row``, ``mul_pixel``, ``mul_zero``) move along |
|       | kx) in element 4ky + kx          |          | ungated.                                             |
+-------+----------------------------------+----------+------------------------------------------------------+
| 3     | Window ``win[r][c]``, r = ky,    | t + 2    | Gated, keyed to ``mul_valid``. Exports are pushed    |
|       | c = kx, INT32                    |          | into the slots at the same edge.                     |
+-------+----------------------------------+----------+------------------------------------------------------+
| 4     | Export slots, a FIFO of two      | t + 2    | Each entry gated by its own load.                    |
|       | entries of 256 bits              |          |                                                      |
+-------+----------------------------------+----------+------------------------------------------------------+

4.2 Window update
-----------------

At the window edge every element is updated from a base value and its product::

    base[r][c] = 0                                  if mul_start or mul_row
               = (c < 2) ? win[r][c + 2] : 0        if mul_pixel
               = win[r][c]                          otherwise
    win[r][c] <= base[r][c] + (mul_zero ? 0 : sign_extend(prod[4r + c]))

The accumulate, including the shift select, is fixed at one cycle. At the same
edge a row token pushes column pair 0 (window columns 0 and 1) and then column
pair 1 (columns 2 and 3), a pixel token pushes column pair 0, and the start
token pushes nothing. While pixel (y, x) is added, window row r holds output
row 2y + r and window column c output column 2x + c. A pixel token therefore
exports block column bx = x - 1 of input row y, and a row token exports block
columns W - 1 and W of the previous row. Window rows 0 and 1 form the upper
block of a pair (block row y) and rows 2 and 3 the lower block (block row y +
1).

4.3 Export slots
----------------

An export slot entry holds the upper block and the lower block of one column
pair, each a bank word of four INT32 lanes. Lane k (bits 32k + 31 to 32k) of a
block is position (k / 2, k mod 2) within it. With (r, c0) the block's first
position, lane 0 is (r, c0), lane 1 (r, c0 + 1), lane 2 (r + 1, c0) and lane 3
(r + 1, c0 + 1).

``exp_valid`` is a flop that is set while the head entry is occupied.
``exp_data`` is the upper block of the head entry while the half pointer is 0
and the lower block while it is 1. The read position is held one-hot over the
four blocks of the two entries, and each 32-bit lane of ``exp_data`` has its own
copy of it, so no select bit drives more than 32 multiplexer bits on the way to
the bank. When ``exp_advance`` is high in a cycle, the half pointer goes from 0
to 1, or from 1 to 0 with the head entry popped, at the end of that cycle. A
push and a pop at the same edge are allowed. A push into a full FIFO is a design
error that an assertion in the RTL reports, and Section 5.2 shows why it cannot
occur.

4.4 Weight slots
----------------

The tile holds two weight sets of G slots. A slot holds one kernel word of 128
bits and has its own clock gate. ``wbus_we``, ``wbus_set`` and ``wbus_slot`` are
registered ungated at the end of cycle t. In cycle t + 1 the decoded slot's gate
is enabled, and the slot captures ``wbus_data`` at the end of t + 1. The
multipliers read the selected word through an AND-OR of the 2G = 24 words. Each
copy of ``in_select`` drives one 64-bit half of it, which keeps the select's
fanout out of the multiply cycle.

4.5 Clock gating and operand isolation
--------------------------------------

Every clock gate is a ``tce_clock_gate`` (``ICGx1_ASAP7_75t_L``) with
``scan_en`` on its test enable. The gated registers of the tile and their
enables are listed below.

+------------------------+--------------------------+----------------------------------------------------+
| Register               | Enable                   | Reason                                             |
+========================+==========================+====================================================+
| Product register       | ``in_valid``             | The enable comes from a flop of the tile's ungated |
|                        |                          | input stage, so it meets the gate setup although   |
|                        |                          | the gated branch starts earlier than the flops.    |
+------------------------+--------------------------+----------------------------------------------------+
| Window                 | ``mul_valid``            | As for the product register.                       |
+------------------------+--------------------------+----------------------------------------------------+
| Each weight slot       | Registered weight strobe | Never keyed to the token valid, so a weight load   |
|                        | for that slot            | goes on while the token path is stalled.           |
+------------------------+--------------------------+----------------------------------------------------+
| Each export slot entry | Its own load             | Holds while the entry waits for the bank.          |
+------------------------+--------------------------+----------------------------------------------------+

The input register and the product register hold their values when no token is
valid, so the multipliers and adders see no new operands in skipped and stalled
cycles.

5. Export credits and back-pressure
===================================

Each tile holds only two pending exports, and a row token fills both at once.
Exports are therefore paced before they are made rather than stopped after the
fact. The tiles run in lockstep on one token bus, so one pair of credits at the
feeder paces all of them.

5.1 Credits
-----------

- The feeder holds two credits when a layer starts.
- A token with ``tok_row`` needs two credits and one with ``tok_pixel`` needs
  one. All others need none. The feeder issues a first token only when it holds
  enough credits, and spends them when it issues it.
- The sequencer returns one credit per export as a registered one-cycle pulse on
  ``credit_return``. The pulse comes in the write cycle of the export's phase U,
  together with ``exp_advance``. In the last group's last row it comes in the
  write cycle of phase L instead (Section 7.3).
- The feeder adds a returned credit to its count at the end of the cycle in
  which the pulse is high, so it can spend it in the next cycle at the earliest.

5.2 Why a slot is free when an export arrives
---------------------------------------------

Counting each export as one credit, the credits held by the feeder, the exports
paid for but not yet pushed and the occupied slot entries whose credit has not
returned never add up to more than two. A credit returns only while its export
is being written into the bank, so it is enough that the entry is popped before
any export paid for with the returned credit is pushed. The table below follows
a credit returned in cycle t0, the write cycle of phase U, as the RTL runs it.

+----------+--------------------------------------------+--------------------------------------------+
| Cycle    | Sequencer and banks                        | Feeder and tiles                           |
+==========+============================================+============================================+
| t0       | Phase U write, ``exp_advance`` and         | The credit is counted at the end of the    |
|          | ``credit_return`` high. The half pointer   | cycle.                                     |
|          | goes to 1 at the end.                      |                                            |
+----------+--------------------------------------------+--------------------------------------------+
| t0 + 1   | Phase L read.                              | Earliest first token on that credit,       |
|          |                                            | loaded into the feeder's token register.   |
+----------+--------------------------------------------+--------------------------------------------+
| t0 + 2   | Phase L write, ``exp_advance``. The head   | Token on the bus, loaded into the tile     |
|          | entry is popped at the end.                | input register.                            |
+----------+--------------------------------------------+--------------------------------------------+
| t0 + 3   | Earliest read of the next export's phase   | Product register loads.                    |
|          | U.                                         |                                            |
+----------+--------------------------------------------+--------------------------------------------+
| t0 + 4   |                                            | Window stage. The export is pushed at the  |
|          |                                            | end.                                       |
+----------+--------------------------------------------+--------------------------------------------+

The entry is popped at the end of t0 + 2, and the earliest push paid for by the
returned credit comes at the end of t0 + 4, the fifth clock edge after the
pulse, a margin of two cycles. Phase L of an export that writes back follows
phase U at once. In the last group's last row phase L goes to the hold register
and may wait for it, so there the credit returns in phase L's write cycle and
the entry is popped at the end of that same cycle. A slot is thus popped within
two cycles of its credit's return in every row. The credit is tied to a write
cycle because phase U may read its word before the export has arrived (Section
7.3), and the write cycle is the first in which the export is certain to be in
the slot.

5.3 Back-pressure
-----------------

Back-pressure from ``res_tready`` reaches the feeder through the same credits.
While ``res_tready`` is low, the output register and the skid buffer fill, the
sequencer runs out of skid-buffer credits, the hold registers stop draining and
no phase that targets a hold register can start. Exports of the last group then
stop, no export credits return, and the feeder stops at the next pixel that
needs a credit. Results stream only in the last group, so earlier groups never
see back-pressure.

The tile pipeline itself has no stall. The feeder's token valid is the global
stall, inverted, and through each tile's registered ``in_valid`` it is the
enable of every token-path clock gate. The last token that the feeder sends
reaches the input register one edge later, the product register after two and
the window after three, so every tile stops within three cycles of the feeder,
one cycle inside the four that the requirement allows. These tokens only add
into the window or push an export that a credit has already paid for, so nothing
is lost and no slot overflows. The hold registers and the skid buffer are
clocked by their own load and pop, not by the token valid, so they drain as soon
as ``res_tready`` returns.

6. Weights
==========

6.1 Kernel words
----------------

A kernel word holds the 4x4 kernel of one input channel ci and one output
channel co as 16 signed bytes. Word k = 16ci + co, so the largest layer uses 64
x 16 = 1,024 words. The tap layout, and the rule by which beats of the weight
stream select words, are given in the Nihal-TCE Interface Specification, Section
5.

6.2 SRAM layout
---------------

Word k is stored in weight SRAM k mod 4 at address k / 4. SRAM s
(``u_loader.g_sram[s].u_sram``) therefore holds the output channels with co mod
4 = s, at address 4ci + co / 4, and the 16 words of one input channel lie at the
same four addresses of the four SRAMs. The write pointer wraps at 1,024. The
SRAMs are written only while no layer runs, because ``wgt_tready`` is low while
the core control is in RUN and during the core reset. A beat accepted up to the
cycle of ``layer_start`` is written before the layer's first weight read.

6.3 Weight sets and loaded flags
--------------------------------

Each tile holds two weight sets, and group g uses set g mod 2. The loader
reads a group's 16 x Gg words from all four SRAMs at once, in 4 x Gg cycles,
48 at G = 12. In read cycle j of the load every SRAM reads address 4ci + (j
mod 4), with ci = gG + j / 4, and SRAM s delivers the word of output channel
co = 4(j mod 4) + s, which goes on weight bus s to tile co. The set is marked
loaded from the cycle its last word is on the bus.

- At layer start both sets are marked not loaded, and the loader loads group 0
  and then group 1 if NG > 1. The first read is two cycles after
  ``layer_start``, so set 0 is loaded from cycle 4 x G0 + 3 after it.
- When the feeder issues the first token of group g >= 1 (``group_start``), set
  (g + 1) mod 2 is marked not loaded and the loader loads group g + 1, if it
  exists, into it.
- That load's first strobe is on the bus four cycles after ``group_start`` and
  its slot is written at the end of the fifth. Every token of group g - 1 has
  passed the multiply stage by the end of the ``group_start`` cycle, so the old
  set is no longer read.
- The feeder issues the first token of group g only when set g mod 2 is marked
  loaded. With H = W = 1 and C = 64 a group lasts about 12 cycles while a load
  takes 48, and the feeder waits.
- A core reset clears both loaded flags. The weight SRAM contents survive it.

The first design read one word per cycle onto a single bus, 16 x Gg cycles per
group, 192 at G = 12. The load of the first group lies inside the measured
window of the dense figure (Section 8), which then read 249.8
multiply-accumulates per cycle, under the bound of 250. With four buses it reads
252.3.

6.4 Weight buses
----------------

The weight buses below are registered in the top. ``wbus_set`` and ``wbus_slot``
go to all tiles, ``wbus_we`` is one wire per tile, and tile t takes data bus t
mod 4 on its ``wbus_data`` port, which is the same in every tile.

+------------------+-------------+--------+----------------------------------------------------------+
| Signal           | Width       | Cycle  | Meaning                                                  |
+==================+=============+========+==========================================================+
| ``wbus_we[t]``   | 1 per tile  | t      | Write strobe for tile t. In read cycle j the loader      |
|                  |             |        | strobes tiles 4(j mod 4) to 4(j mod 4) + 3.              |
+------------------+-------------+--------+----------------------------------------------------------+
| ``wbus_set``     | 1           | t      | Weight set, 0 or 1.                                      |
+------------------+-------------+--------+----------------------------------------------------------+
| ``wbus_slot``    | 4           | t      | Slot c, 0 to G - 1.                                      |
+------------------+-------------+--------+----------------------------------------------------------+
| ``wbus_data[s]`` | 4 x 128     | t + 1  | The word read from SRAM s, one cycle after its strobe.   |
+------------------+-------------+--------+----------------------------------------------------------+

7. Banks and result stream
==========================

7.1 Bank words
--------------

Each tile has one bank in the spine, a 256 x 128 SRAM behind ``tce_sram`` with a
four-lane INT32 adder and a 128-bit hold register. A word holds one 2x2 block of
output positions. Block (by, bx) covers rows 2by and 2by + 1 and columns 2bx and
2bx + 1, its lane k is position (2by + k / 2, 2bx + k mod 2), and its address is
16by + bx. A bank thus holds the 16 x 16 blocks of a 32 x 32 frame.

7.2 Export order
----------------

Exports leave the tiles in a fixed order, for g in 0 to NG - 1, y in 0 to H - 1
and bx in 0 to W, each carrying upper block (y, bx) and lower block (y + 1, bx).
The sequencer counts exports and needs no tag from the tiles. All tiles export
the same block at the same time, and the sequencer drives the 16 banks in
lockstep from the AND of their ``exp_valid`` outputs.

7.3 Read-modify-write schedule
------------------------------

Each export is handled in two phases, U for the upper block and L for the lower
block. A phase is a read cycle and a write cycle of the same word, with the
adder between the SRAM read data and the write data, so an export takes four
cycles. This is the bank rate. ``exp_advance`` goes to every tile in each
phase's write cycle. The sum is the export block plus the word read, or the
export block alone where the block is touched for the first time. It is written
back, or loaded into the hold register instead when the block is complete. A
first-touch phase does not read the SRAM, and a phase that ends in the hold
register does not write it. The rules for each phase are given below.

+--------+--------------+------------------------------------+----------------------------+
| Phase  | Block        | First touch (read data not added)  | To hold register           |
+========+==============+====================================+============================+
| U      | (y, bx)      | g = 0 and y = 0                    | g = NG - 1                 |
+--------+--------------+------------------------------------+----------------------------+
| L      | (y + 1, bx)  | g = 0                              | g = NG - 1 and y = H - 1   |
+--------+--------------+------------------------------------+----------------------------+

Block row y receives its first contribution as the lower block of row y - 1 and
its last as the upper block of row y, which gives these rules. Block row H is
only ever a lower block and is complete after row H - 1 of the last group.

Phase L follows phase U at once, unless it targets the hold register and must
wait for it. A phase that targets the hold register starts only when the hold
register is sure to be free at its write cycle, that is, when its remaining
lanes will by then have left into skid-buffer entries for which the sequencer
holds credits.

The tile shows only whether its head entry is full, and the head may still be
the export being finished, so phase U may read its word before the next export
has arrived. The read is repeated each cycle where it costs no SRAM access (a
first touch) or where a row change is due (bx = W - 1). Elsewhere the sequencer
waits with the SRAM idle and reads once ``exp_valid`` is high. The write cycle
follows only when ``exp_valid`` is high.

7.4 Hold register
-----------------

The hold register of each bank is gated by its own load. It sends its four lanes
to the result stream one per cycle, lane 0 first, whenever the skid buffer has
room. Each bank keeps its own copy of the lane count, so the lane select is a
local flop. One result beat is lane k of all 16 banks, channel co from bank co.
In the last group one block per export goes to the hold register, except in the
last row, where both blocks do and each export takes eight cycles, one per
result beat.

7.5 Result stream
-----------------

At the east end a four-entry skid buffer and the output register drive the
``res_`` ports. The sequencer holds one credit for each free skid-buffer entry,
returned by a registered pulse when an entry leaves. Results leave in the order
in which blocks complete. For y in 0 to H - 1 and bx in 0 to W, block (y, bx) is
followed, when y = H - 1, by block (H, bx), and the lanes of a block leave in
order 0 to 3. The exact order, ``res_tlast`` and the beat count are given in the
Nihal-TCE Interface Specification, Section 6. The layer is done, and the core
control goes from RUN to ACK, when the ``res_tlast`` beat is accepted.

8. Throughput
=============

Dense input takes G = 12 cycles per input pixel and group, 256
multiply-accumulates per cycle. Sparse input takes one cycle per nonzero
activation, but a pixel takes at least four cycles, the bank rate, and a row's
second export four more. In the last group's last row each export takes eight
cycles, one per result beat. The testbench prints two figures, which the
specification bounds as follows.

+----------------------------------+------------------------+--------------------------+----------+---------------+
| Figure                           | Run                    | Definition               | Bound    | Measured      |
+==================================+========================+==========================+==========+===============+
| ``FIGURE macs_per_cycle``        | ``workload``: H = W =  | 256 x nonzero            | At least | 252.3 (14,612 |
|                                  | 15, C = 64, every      | activations over the     | 250      | cycles)       |
|                                  | activation nonzero     | cycles from the first    |          |               |
|                                  |                        | accepted ``act_`` beat   |          |               |
|                                  |                        | to the last ``res_``     |          |               |
|                                  |                        | beat.                    |          |               |
+----------------------------------+------------------------+--------------------------+----------+---------------+
| ``FIGURE sparse_efficiency_pct`` | ``sparse``: H = W =    | 100 x planned cycles     | At least | 99.8 (6,101   |
|                                  | 15, C = 64, each       | over the cycles measured | 95       | planned,      |
|                                  | activation nonzero     | as above.                |          | 6,111         |
|                                  | with probability 1/4,  |                          |          | measured)     |
|                                  | fixed seed             |                          |          |               |
+----------------------------------+------------------------+--------------------------+----------+---------------+

In both runs the weights are in the SRAMs before the first ``act_`` beat and
``res_tready`` is held high. The first group's weight-set load lies inside the
measured window. The planned cycles come from the reference model. For every
group and row they add the larger of each pixel's nonzero count and 4, and 4 for
the row's second export. In the last group's last row each pixel counts the
larger of its nonzero count and 8, and the flush's second export counts 8.
Section 16.11 accounts for the dense figure.

The planned count leaves out one cost of a row change. A row token needs both
export credits, so it is issued on the credit of block column W - 2, and its
exports reach the bank sequencer five cycles after that credit's write cycle.
Phase U of block column W - 1 repeats its read until then and writes two cycles
later than the bank rate alone would give. In a layer whose pixels take exactly
the bank rate, the result beats, from the first to the last, therefore take 2
cycles a row more than the planned count, and the testbench checks that figure
exactly on a dense one-channel layer.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The engine has two clocks, whose periods and uncertainties are listed below.

+----------+--------+---------+--------------+--------------+----------------------------------------------+
| Clock    | Mode   | Period  | Setup        | Hold         | Use                                          |
|          |        |         | uncertainty  | uncertainty  |                                              |
+==========+========+=========+==============+==============+==============================================+
| ``clk``  | func   | 1.0 ns  | 30 ps        | 10 ps        | Core: feeder, loader, tiles, banks, result   |
|          |        |         |              |              | stream.                                      |
+----------+--------+---------+--------------+--------------+----------------------------------------------+
| ``clk``  | shift  | 10 ns   | 30 ps        | 10 ps        | Scan shift.                                  |
+----------+--------+---------+--------------+--------------+----------------------------------------------+
| ``hclk`` | func   | 2.5 ns  | 75 ps        | 10 ps        | Register file. Asynchronous to ``clk``.      |
+----------+--------+---------+--------------+--------------+----------------------------------------------+
| ``hclk`` | shift  | 10 ns   | 75 ps        | 10 ps        | Scan shift.                                  |
+----------+--------+---------+--------------+--------------+----------------------------------------------+

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5%
on-chip variation early and late on cells and nets, and 10% on the SRAMs, whose
timing view is typical only.

9.2 Resets
----------

Logic uses synchronous reset, because no ASAP7 scan flop has an asynchronous
reset, and only control state is reset.

- ``rst_n``, the core reset, is active low and asynchronous. ``u_reset_sync``
  synchronizes it with two flops at the west edge and registers it once more
  into the active-high ``reset``, which rises 3 ``clk`` edges after ``rst_n``
  falls and falls 3 edges after it rises, or 4 when ``rst_n`` changes too close
  to an edge to be sampled.
- The feeder, the loader, the sequencer and the core control use ``reset``
  directly. The tiles, the banks and the result stream register it once more
  before use, because they sit up to 550 um from the synchronizer.
- ``reset_next``, the synchronizer's second stage inverted, is ``reset`` one
  edge early. It also clears ``act_tready``, ``wgt_tready`` and the feeder's
  framing flag, so that the stream ports stop one edge before the logic behind
  them is reset.
- ``reset`` also crosses into ``hclk`` through a two-flop synchronizer
  (``core_reset_h``), which holds BUSY at 1 while the core is in reset (Section
  9.4).
- ``hresetn``, the fabric reset, is asserted asynchronously and released on an
  ``hclk`` edge by the system. The register file uses it directly as its
  synchronous reset, with the AHB-Lite budget.
- The synchronizers (``tce_sync``) are never reset. They keep sampling during
  either reset, so they hold the other domain's current value in the first cycle
  after it.

What each reset clears and keeps, its minimum length, the cycles at which the
stream ports stop and resume, and the outcome of an access right after it are
given in the Nihal-TCE Interface Specification, Section 8.

9.3 Modes
---------

The engine is timed in the two modes below.

+-----------+----------+--------------------------------+----------------------------------------------------+
| Mode      | scan_en  | Clocks                         | Use                                                |
+===========+==========+================================+====================================================+
| ``func``  | 0        | ``clk`` 1.0 GHz, ``hclk`` 400  | Operation. Scan capture cycles run with            |
|           |          | MHz                            | ``scan_en`` at 0 and are covered by this mode.     |
+-----------+----------+--------------------------------+----------------------------------------------------+
| ``shift`` | 1        | Both at 100 MHz                | Scan shift. Every clock gate is open through its   |
|           |          |                                | test enable.                                       |
+-----------+----------+--------------------------------+----------------------------------------------------+

9.4 Start handshake
-------------------

A start is a four-phase request and acknowledge between ``hclk`` and ``clk``
that spans the whole layer. ``req_h`` is an ``hclk`` flop in the register file,
reset by ``hresetn``. ``ack_c`` and ``busy_c`` are ``clk`` flops in the core
control, reset by the core reset. Each crosses through a two-flop synchronizer
(``tce_sync``) to ``req_c``, ``ack_h`` and ``busy_h``. The shape crosses as held
data, sampled in the core when the core accepts a request. The core control has
the states IDLE, RUN and ACK and a flag ``armed``, and moves as listed below.

+---------+--------------------------------+--------------------------------------------------------------+
| State   | Condition                      | Next state and action                                        |
+=========+================================+==============================================================+
| any     | core reset                     | IDLE, ``armed`` = 0, ``ack_c`` = 0, ``busy_c`` = 0.          |
+---------+--------------------------------+--------------------------------------------------------------+
| IDLE    | ``req_c`` = 0                  | IDLE, ``armed`` = 1.                                         |
+---------+--------------------------------+--------------------------------------------------------------+
| IDLE    | ``req_c`` = 1 and ``armed``    | Capture the shape, pulse ``layer_start``, RUN with           |
|         |                                | ``busy_c`` = 1.                                              |
+---------+--------------------------------+--------------------------------------------------------------+
| IDLE    | ``req_c`` = 1 and not          | ACK with ``ack_c`` = 1, without running a layer. The request |
|         | ``armed``                      | is discarded.                                                |
+---------+--------------------------------+--------------------------------------------------------------+
| RUN     | ``layer_done``                 | ACK, ``busy_c`` = 0, ``ack_c`` = 1.                          |
+---------+--------------------------------+--------------------------------------------------------------+
| ACK     | ``req_c`` = 0                  | IDLE, ``ack_c`` = 0, ``armed`` = 1.                          |
+---------+--------------------------------+--------------------------------------------------------------+

In the register file an accepted START sets ``req_h``, and ``req_h`` is cleared
when ``ack_h`` and ``req_h`` are both set, or by ``hresetn``. BUSY reads
``req_h`` or ``ack_h`` or ``busy_h`` or ``core_reset_h``. It is set from the
transfer after the START, so a poll that follows a start never reads idle too
early. It falls only after the acknowledge has been withdrawn and the core has
left reset, so a START accepted while BUSY is 0 finds the core in IDLE and
armed.

BUSY reads 1 while the core is held in reset and for up to three ``hclk`` edges
after the internal reset ends, so a START or a SHAPE write in that time is
refused and sets REFUSED. No port accepts a transfer while the logic behind it
is in reset. A request that was already high before BUSY showed the reset,
because a layer was running, a START was pending or a START completed in the
first cycles of the reset, is caught by ``armed`` instead. The core acknowledges
it without starting a layer once it leaves reset, so the start is discarded
without REFUSED and BUSY returns to 0 (Nihal-TCE Design Review, DR-15). SHAPE is
not cleared by ``hresetn`` and cannot be written while BUSY, so the core always
captures a stable shape, and a layer that is running when ``hresetn`` comes
finishes with BUSY held by ``busy_h`` (DR-16).

The crossing paths in both directions are bounded by a maximum delay of one
``clk`` period (1,000 ps) and carry no hold check. The shape is written at least
one ``hclk`` cycle before the START and sampled at least two ``clk`` cycles
after ``req_h`` rises, so it is stable when captured.

9.5 Layer counters
------------------

From release 1.1 the engine counts, for every layer it completes, the nonzero
activations that it broadcast and the ``clk`` cycles that the layer took. The
counts are read from the two registers below. Both are read-only, writes to
them are ignored with an OKAY response, and bits not listed read 0. No port is
added or changed.

+-------------+---------+-------+----------------------------------------+----------------------------------------+
| Register    | Offset  | Bits  | Content                                | Width                                  |
+=============+=========+=======+========================================+========================================+
| NONZERO     | 0x010   | 13:0  | Tokens broadcast with a nonzero        | The largest legal layer, 15 x 15 x 64, |
|             |         |       | activation in the layer, over all its  | has 14,400 activations, below 2^14 =   |
|             |         |       | groups.                                | 16,384, so 14 bits never wrap.         |
+-------------+---------+-------+----------------------------------------+----------------------------------------+
| CYCLES      | 0x014   | 31:0  | ``clk`` cycles of the layer, counted   | 32 bits, saturating at 0xFFFFFFFF. A   |
|             |         |       | as defined below.                      | layer has no time limit, so a stalled  |
|             |         |       |                                        | layer reaches it after about 4.3 s.    |
+-------------+---------+-------+----------------------------------------+----------------------------------------+

CYCLES counts the rising ``clk`` edges from the first to the last of the two
edges below, both included, so a testbench can count it from its own view of
the ports.

- The first is the first edge of the layer at which ``act_tready`` is 1.
  ``act_tready`` is low from the last beat of a layer until the next layer has
  computed its beat count, so this is the first such edge after the START. It
  is counted whether or not ``act_tvalid`` is high at it.
- The last is the edge at which the ``res_tlast`` beat is taken, with
  ``res_tvalid``, ``res_tready`` and ``res_tlast`` all 1.

Cycles in which the source withholds beats or the consumer holds
``res_tready`` low are counted. The runs of Section 8 offer their beats before
the START, so there the first edge is the one at which the first beat is
taken, and CYCLES counts the same window as the measured cycles.

Inside ``u_counters`` the cycle counter is cleared by ``layer_start`` and
counts at each edge at which ``layer_running`` is 1, ``layer_done`` is 0 and
either ``act_tready`` or ``window_open`` is 1. ``window_open`` is set at every
edge at which ``act_tready`` is 1 and cleared by ``layer_start``. The counter
stops at all ones. ``layer_done`` is high in the cycle after the ``res_tlast``
beat, so the edge that ends that cycle is not counted, and ``layer_running``
falls at it.

The nonzero counter is cleared by ``layer_start`` and counts at each edge at
which ``tok_valid`` is 1 and ``tok_zero`` is 0. The feeder broadcasts each
nonzero activation of the layer once, in its own group, and sends the all-zero
pixels and the flush as tokens with ``tok_zero`` set (Section 3.3). NONZERO
therefore equals the number of nonzero activations of the layer, which the
reference model gives for each case.

Both registers read the counts of the last completed layer, and 0 after
``hresetn`` until a layer started after it completes. The values that a read
returns change only at the ``hclk`` edge at which BUSY falls. Every read while
BUSY reads 1 returns the values of the layer before, whole, with no mix of old
and new bits, and the first read with BUSY at 0 returns the new layer's counts.
Apart from the clear by ``hresetn``, the values never change while BUSY reads
0, so software reads them after the poll of BUSY that ends the layer.

The counts cross from ``clk`` to ``hclk`` as held data, in the steps below.

#. The two counters are never reset, so no reset can change them while the
   register file takes them. They stop at the layer's end, CYCLES at the
   ``res_tlast`` beat and NONZERO at the last nonzero token, and hold until the
   next ``layer_start``.
#. The flag ``counts_valid`` in ``u_counters`` is cleared by the core reset and
   by ``layer_start``, and set when the layer completes (``layer_running`` and
   ``layer_done``), at the edge at which ``ack_c`` rises and ``busy_c`` falls.
   It tells the register file whether the held counts belong to a completed
   layer.
#. ``counts_valid`` crosses through a two-flop synchronizer
   (``u_regfile.u_counts_valid_sync``), which is never reset.
#. The flop ``ack_taken``, cleared by ``hresetn``, is set in the ``hclk`` cycle
   after one in which ``req_h`` and ``ack_h`` are both 1, which is the first
   cycle with the request withdrawn. In a cycle in which ``ack_taken`` and the
   synchronized ``counts_valid`` are both 1, the register file loads both
   counts into its taken pair of registers.
#. A second, shown pair follows the taken pair in every ``hclk`` cycle in which
   BUSY is 0 and holds while BUSY is 1. A read returns the shown pair while
   BUSY is 1 and the taken pair while BUSY is 0. Both pairs are cleared by
   ``hresetn``.

The scheme is safe for the reasons below.

- ``ack_c`` and ``counts_valid`` rise at the same ``clk`` edge and pass two
  synchronizers whose paths are bounded by 1,000 ps, less than the 2,500 ps
  ``hclk`` period. The synchronized flag therefore shows the rise at most one
  ``hclk`` cycle after ``ack_h`` does, and the capture, one cycle after the
  acknowledge meets the request, sees it.
- The counts last change at least one ``clk`` cycle before ``counts_valid``
  rises, and the capture comes at least two ``hclk`` periods after the flag is
  first sampled, so every count bit has settled long before it is loaded.
- The counts stay until the next ``layer_start``, which needs a new request. A
  START is accepted only while BUSY is 0, and ``ack_h`` holds BUSY at 1 until
  the withdrawn request has crossed into the core and the fall of ``ack_c``
  has crossed back, well after the capture.
- The decision to load is one synchronized bit sampled at one edge, and all 46
  bits load together, so a capture takes either all of the new counts or none.
- BUSY reads 1 in the cycle after every capture. Normally ``ack_h`` holds it.
  Where a core reset clears ``ack_c`` early, the synchronized core reset holds
  it instead, because the internal reset rises one ``clk`` cycle before it
  clears ``ack_c``. The taken pair therefore changes only while reads see the
  shown pair, and the shown pair changes only while BUSY is 0, to the taken
  values, which gives the read rule above.

The 46 count bits and ``counts_valid`` cross under the bounded crossing of
Section 9.4, a maximum delay of 1,000 ps without clock latency and no hold
check, which covers every path between the two clocks. The change adds no
timing exception.

Each reset alone, and a refused START, act on the two registers as below.

+-------------------------------------------+--------------------------------------------------------------------+
| Event                                     | NONZERO and CYCLES                                                 |
+===========================================+====================================================================+
| ``hresetn`` alone                         | Cleared to 0, with both pairs and ``ack_taken``. The counts held   |
|                                           | in the core are kept. A layer that runs across the reset finishes  |
|                                           | (Section 9.4) but is not reported, because its acknowledge meets   |
|                                           | no request. Both read 0 until a layer started after the reset      |
|                                           | completes.                                                         |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, no layer running or     | Unchanged. The registers are in the ``hclk`` domain.               |
| pending                                   |                                                                    |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, with a layer running or | Unchanged, and the aborted layer is not reported. The reset clears |
| a START pending, its ``res_tlast`` beat   | ``counts_valid``, which is also 0 from ``layer_start`` on, at      |
| not taken before the 2nd ``clk`` edge     | least 7 ``clk`` cycles before the core can acknowledge again, so   |
| after ``rst_n`` falls                     | the acknowledge that discards the request after the reset (DR-15)  |
|                                           | loads nothing. The ``res_tlast`` beat can still be taken at the    |
|                                           | 2nd to 5th edge after the fall (Interface Specification, Section   |
|                                           | 8.1), and such a layer is not reported either (DR-24).             |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, the layer's             | Either that layer's counts or the previous values, each whole.     |
| ``res_tlast`` beat taken before ``rst_n`` | The counters keep the layer's counts and the reset clears          |
| falls, while BUSY still reads 1, or at    | ``counts_valid``. The counts are loaded only if the acknowledge    |
| the 1st ``clk`` edge after the fall       | met the request before the reset withdrew it and the synchronized  |
|                                           | flag still read 1 at the capture. Otherwise the request is         |
|                                           | discarded after the reset (DR-15) and nothing is loaded. Edges     |
|                                           | are counted as in the Interface Specification, Section 8.1.        |
+-------------------------------------------+--------------------------------------------------------------------+
| Both resets together                      | Cleared to 0, as for ``hresetn``.                                  |
+-------------------------------------------+--------------------------------------------------------------------+
| START refused, REFUSED set                | Unchanged. No request is raised.                                   |
+-------------------------------------------+--------------------------------------------------------------------+

The reference model gives NONZERO exactly. It does not follow the engine cycle
by cycle, and CYCLES depends on the feeder's start, the first weight-set load,
the credits at row changes and any back-pressure on either stream, so the model
gives for CYCLES a lower bound that holds under any back-pressure::

    CYCLES >= max(T + 16, 4 x NG x H x (W + 1) + 4 x (W + 1))

T is the number of tokens of the layer, one for each nonzero activation, one
for each all-zero pixel of each group and one for the flush. The feeder sends
at most one token per cycle, and the flush's two exports carry the last 16
result beats, each taken at an edge of its own after the flush. A layer has NG x
H x (W + 1) exports, and the banks take four cycles for each and eight for each
of the last group's last row (Section 7.3). The bound reads 14,417 for the
``workload`` run, which measured 14,612 cycles, and 5,824 for the ``sparse``
run, which measured 6,111. The planned cycles of Section 8 are no bound. They
count each row's second export apart, which dense input hides behind its
12-cycle pixels, and give 14,824 for the ``workload`` run. A testbench checks
CYCLES exactly against its own count of edges and NONZERO exactly against the
model.

9.6 Framing check
-----------------

From release 1.4 the engine reads ``act_tlast`` and reports a framing error of
the activation stream in STATUS bit 2, FRAMING. FRAMING is read-only: a write
to it is ignored, and REFUSED (bit 1) keeps its write-1-to-clear behaviour. No
port is added or changed, and the layer runs as in release 1.3: a framing
error neither stalls nor aborts it, and its results and streams are bit-exact
as before.

A layer of shape H x W x C takes B = ceil(H x W x C / 8) activation beats,
numbered 0 to B - 1 in the order in which they are taken (Interface
Specification, Section 4). Beat B - 1 is the layer's last. An activation beat
is taken at an edge at which ``act_tvalid`` and ``act_tready`` are both 1, and
only such beats are checked: ``act_tlast`` is ignored in every cycle in which
no beat is taken. A framing error is a taken beat whose ``act_tlast`` is 1
while it is not beat B - 1 (early), or 0 while it is beat B - 1 (late or
missing). For a one-beat layer (H x W x C at most 8) beat 0 is the last, and
its ``act_tlast`` must be 1.

Inside ``u_feeder`` the beat is the last when at most eight activations are
still to arrive as it is taken (``unreceived`` at most 8), which is the same
test that lowers ``act_tready`` after the last beat. The flag ``framing`` is
set at an edge at which a beat is taken and ``act_tlast`` equals the test
``unreceived > 8``. It is cleared by ``layer_start``, which is the accepted
START of the next layer, and by the core reset, and holds otherwise. The
core reset clears it from the synchronizer stage ahead of the internal reset,
one ``clk`` edge before it clears ``busy_c``.

The flag crosses to ``hclk`` through a two-flop synchronizer
(``u_regfile.u_framing_sync``), which is never reset. The register file holds
FRAMING in ``framing_h``, cleared by ``hresetn``. ``busy_seen`` is ``busy_h``
one ``hclk`` edge later, also cleared by ``hresetn``. ``framing_h`` takes the
synchronized flag at every edge at which ``busy_seen`` is 1, and holds
otherwise. The reasons are below.

- ``busy_c`` rises at the ``clk`` edge E that accepts the request, and
  ``layer_start`` is 1 in the cycle after it, so ``framing`` is cleared at edge
  E + 1, 1 ns later. Both cross by paths bounded by 1,000 ps (Section 9.4), so
  the clear reaches the first stage of ``u_framing_sync`` by E + 2 ns.
  ``busy_h`` first reads 1 after an ``hclk`` edge k whose previous edge k - 1
  took the rise into the first stage of ``u_busy_sync``, so k - 1 lies after E
  and edge k more than 2.5 ns after E. At edge k the flag's first stage takes
  the clear, at edge k + 1 its second stage holds it, and ``busy_seen`` first
  reads 1 after edge k + 1. ``framing_h`` therefore first takes the flag at
  edge k + 2, when it is that of the running layer, never that of the layer
  before.
- Beats are taken only while ``busy_c`` is 1, and the last beat is taken at
  least 17 ``clk`` cycles before ``busy_c`` falls, since the flush's two exports
  still carry 16 result beats, each taken at an edge of its own (Section 9.5).
  The flag's last change therefore reaches ``framing_h`` while ``busy_h`` still
  reads 1, and FRAMING holds the layer's value from then on.
- The last load comes at the edge after ``busy_h`` falls, while ``busy_seen``
  still reads 1, and takes the flag as it was sampled at the first edge that
  saw ``busy_c`` at 0. At a layer's end that is the layer's final flag. Where a
  core reset clears ``busy_c``, it has cleared the flag one ``clk`` edge
  (1,000 ps) earlier, so that clear is sampled no later than that of
  ``busy_c``, and the last load takes 0. The internal reset rises at that
  earlier edge too, so ``core_reset_h`` holds BUSY at 1 until that load. The
  bound of Section 9.4 alone leaves that lead no margin over the core clock's
  skew between the launching flops, so from release 1.5 the two crossings
  from the flag and from ``reset_q`` are held to 500 ps, which leaves at
  least 400 ps with the skew limit of 100 ps.
- ``hresetn`` clears ``busy_seen``, so the first load after it comes at the
  second edge after its release and takes a flag sampled at the last edge of
  the reset or later. A flag or a ``busy_c`` from before a core reset that has
  not crossed by then cannot be taken.

Reads return FRAMING as below.

- Once BUSY has fallen after a layer, FRAMING holds that layer's flag until the
  next accepted START, or until ``hresetn``.
- A framing error shows in FRAMING at most 11 ns after the edge at which its
  beat was taken: 1,000 ps of crossing, two synchronizer edges, one more edge
  where the first stage resolves late, and the edge that loads ``framing_h``.
- After an accepted START, reads return the flag of the layer before until the
  clear by ``layer_start`` has crossed: at most 7 ``hclk`` cycles, all of them
  with BUSY at 1. The request takes up to 1,000 ps and three ``clk`` edges to
  reach the core control, which pulses ``layer_start`` at the next edge, and
  ``busy_c`` then takes up to 1,000 ps and three ``hclk`` edges to be seen
  twice. During a layer a read may therefore return the old value at its
  start, and may see an error of the running layer before BUSY falls.

Each reset alone, and a refused START, act on FRAMING as below.

+-------------------------------------------+--------------------------------------------------------------------+
| Event                                     | FRAMING                                                            |
+===========================================+====================================================================+
| ``hresetn`` alone, no layer running       | Cleared to 0, and 0 until a layer started after the reset shows a  |
|                                           | framing error. The core's flag is kept but not shown, since        |
|                                           | ``busy_h`` reads 0.                                                |
+-------------------------------------------+--------------------------------------------------------------------+
| ``hresetn`` alone, a layer running        | 0 while ``hresetn`` is asserted. The layer runs to its end         |
|                                           | (Section 9.4). If ``hresetn`` ends while the layer still runs,     |
|                                           | FRAMING follows its flag again from the second edge after the      |
|                                           | release, errors before the reset included, and holds it once BUSY  |
|                                           | has fallen, so that                                                |
|                                           | layer's framing is reported, unlike NONZERO and CYCLES. A layer    |
|                                           | that ends while ``hresetn`` is still asserted is not shown, and    |
|                                           | FRAMING reads 0.                                                   |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, no layer running or     | Unchanged. The reset clears the core's flag, and ``framing_h`` is  |
| pending                                   | in the ``hclk`` domain and holds while ``busy_h`` reads 0.         |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, a START pending that    | Unchanged, as above. ``busy_c`` has not risen, and the request is  |
| the core has not taken                    | discarded after the reset (DR-15).                                 |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, a layer running         | 0 from the first read with BUSY at 0, and until the next accepted  |
|                                           | START. While the reset holds BUSY at 1 a read can still return the |
|                                           | aborted layer's flag as last shown. Software that finds a layer    |
|                                           | stalled reads STATUS before it resets the core: while BUSY reads   |
|                                           | 1, FRAMING is exact from 7 ``hclk`` cycles after the START and 11  |
|                                           | ns after the error beat on.                                        |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, the core takes a START  | Either the flag before or 0, each held until the next accepted     |
| at the 1st to 3rd ``clk`` edge after      | START. ``busy_c`` is 1 for about one ``clk`` cycle before the      |
| ``rst_n`` falls                           | reset clears it, and ``framing_h`` loads 0 only where an ``hclk``  |
|                                           | edge samples that pulse.                                           |
+-------------------------------------------+--------------------------------------------------------------------+
| Core reset alone, the layer's             | Either that layer's flag or 0, each held until the next accepted   |
| ``res_tlast`` beat taken at one of the    | START, since the reset's clear of the flag can be sampled before   |
| last 3 ``clk`` edges before ``rst_n``     | ``busy_c``'s fall is. A layer whose ``res_tlast`` beat was taken   |
| falls or at the 1st to 5th edge after it  | earlier keeps its flag.                                            |
+-------------------------------------------+--------------------------------------------------------------------+
| Both resets together                      | Cleared to 0, and 0 in every read after ``hresetn`` until a layer  |
|                                           | started after the resets shows an error, wherever the 3rd ``clk``  |
|                                           | edge after ``rst_n`` falls (Interface Specification, Section 8.1)  |
|                                           | comes at least 1,000 ps before the last ``hclk`` edge at which     |
|                                           | ``hresetn`` is low. Every load after the reset then takes a flag   |
|                                           | sampled after the core reset cleared it. At the minimum lengths    |
|                                           | this holds whenever ``rst_n`` falls no later than ``hresetn``, at  |
|                                           | power-up too: that edge comes at most 3 ns after the fall, and the |
|                                           | last low ``hclk`` edge two periods after the first. Where          |
|                                           | ``rst_n`` falls later, FRAMING can read a flag from before the     |
|                                           | resets until the first layer started after them.                   |
+-------------------------------------------+--------------------------------------------------------------------+
| START refused, REFUSED set                | Unchanged. No request is raised, so ``layer_start`` does not come. |
+-------------------------------------------+--------------------------------------------------------------------+

The synchronizer's first stage takes ``framing`` straight from its flop, as
``u_busy_sync`` takes ``busy_c``, and the path is bounded by the crossing of
Section 9.4, a maximum delay of 1,000 ps without clock latency and no hold
check. The change adds no timing exception. An engine of releases 1.0 to 1.3
ignores ``act_tlast`` and reads 0 in STATUS bit 2.

10. Floorplan
=============

The outline is 581.472 x 290.79 um (169,086 um², 2.00:1), with the long axis
west to east. A spine from west to east holds all 20 SRAMs, the banks'
read-modify-write logic, the sequencer and the top's bus repeaters, and the
tiles sit in two rows of eight on either side of it. A narrow strip at the west
edge holds the port logic, and a strip at the east edge the result stream. The
floorplan script computes every position from the tile and SRAM views, so the
outline follows the tile's size. The regions are listed below.

+------------+------------------------------+------------------+------------------------------------------------+
| Region     | Content                      | Size             | Placement                                      |
+============+==============================+==================+================================================+
| West strip | Pins, register file, feeder, | 33.016 um wide,  | Held there during global placement. The token  |
|            | weight loader's input and    | full height      | and weight bus registers are left free.        |
|            | read control, core control,  |                  |                                                |
|            | reset synchronizer           |                  |                                                |
+------------+------------------------------+------------------+------------------------------------------------+
| Spine      | 16 banks and 4 weight SRAMs  | 528.416 um by    | Ten facing pairs back to back, west to east:   |
|            | in ten facing pairs, the     | 100.15 um        | bank pairs 0 and 1, weight pair 0 (SRAMs 0 and |
|            | banks' read-modify-write     |                  | 1), bank pairs 2 to 5, weight pair 1 (SRAMs 2  |
|            | logic and hold registers,    |                  | and 3), bank pairs 6 and 7. Bank pair c holds  |
|            | sequencer at mid-length,     |                  | the banks of tiles c and c + 8. In each pair   |
|            | bus repeaters                |                  | the west SRAM is in MY and the east one in R0, |
|            |                              |                  | so both pin edges face the logic between them. |
+------------+------------------------------+------------------+------------------------------------------------+
| North row  | Tiles 0 to 7                 | Eight tiles of   | Orientation R0, pin edge facing south to the   |
|            |                              | 56.052 x 83.16   | spine.                                         |
|            |                              | um               |                                                |
+------------+------------------------------+------------------+------------------------------------------------+
| South row  | Tiles 8 to 15                | Eight tiles of   | Orientation MX, pin edge facing north to the   |
|            |                              | 56.052 x 83.16   | spine.                                         |
|            |                              | um               |                                                |
+------------+------------------------------+------------------+------------------------------------------------+
| East strip | Skid buffer and ``res_``     | 20.04 um wide,   | Held there during global placement.            |
|            | output register              | full height      |                                                |
+------------+------------------------------+------------------+------------------------------------------------+

The outline is built up from the stacks below. The first tile column and the
die's width are rounded up to whole sites (0.054 um) and the die's height to
whole rows (0.27 um), and the tile pitch is the tile's width and the channel.

+----------------+------------------------------------------------------------------------+------------+
| Direction      | Stack                                                                  | Total      |
+================+========================================================================+============+
| South to north | 2.16 um edge margin, 83.16 um south tile row, 10 um channel, 100.15 um | 290.79 um  |
|                | spine, 10 um channel, 83.16 um north tile row, 2.16 um edge margin     |            |
+----------------+------------------------------------------------------------------------+------------+
| West to east   | 33.016 um west strip, eight tile columns of 66.052 um (56.052 um tile  | 581.472 um |
|                | and 10 um channel, the first and last half channel inside the spine),  |            |
|                | 20.04 um east strip                                                    |            |
+----------------+------------------------------------------------------------------------+------------+

The SRAM is 16.72 um wide and 84 um high, so the 20 SRAMs take 334.4 um of the
spine's 528.416 um. Each weight pair keeps a 14 um gap, which the 532
signal pins of its two SRAMs face, and the eight bank pairs share the rest,
20.736 um each after rounding to sites. A bank pair's gap is 20.736 x 84 um (1,742 um²) for
the read-modify-write logic of two banks, about 100 um² of bank cells in the
routed top of the earlier floorplan and a few hundred with the hold buffers,
and the strips of 8 um above and below the SRAMs and the 10 um channels add
room for the bus repeaters. The weight pairs stand between tile columns 1 and 2
and between columns 5 and 6. Weight bus s feeds the tiles of columns s and s +
4, so each bus runs from its pair's gap about 200 to 250 um west or east to
the farther of its two columns, where the old west end needed up to 530 um. With the two weight
pairs among them, bank pair c is centred within 18 um of tile column c, and
every bank lies within half a column pitch (33 um) of its tile's edges. The
loader's write data and address run from its input register in the west strip
to the four weight SRAMs, at most about 420 um on M6 and M7, which is one cycle
at SS with more than half the cycle to spare by the wire figures of Section
16.7.

The die area stays under the limit of 175,000 um². Two tile rows, the 10 um
channels and a spine of one SRAM height give 290.79 um north to south. The
tile columns take 528.416 um west to east, and the strips 53 um, which gives
the 2.00:1 outline. The west strip is sized for its pins, not its cells: its
units take about 260 um² of its 9,400 um² of rows at placement.

Channels between tiles and between the tile rows and the spine are 10 um, within
the limit of 12 um. The edge margin keeps the tile rows off the north and south
edges, because the pin placer finds no pin slot on an edge that a macro touches.
The SRAM pins lie on the SRAM's west edge on M4 in R0, and MY moves them to its
east edge. No standard-cell rows lie under the tiles. During global placement
the west-strip units, the result stream and the sequencer are held in regions
at the two ends and over the backs of the middle banks (bank pairs 3 and 4),
and the regions are then removed for port buffering and repair.

An earlier floorplan put the four weight SRAMs side by side in a 101 um west
end. It measured 649.512 x 290.79 um (2.23:1), and the north and south corners
of its west end, about a tenth of the die, held no cells.

The pins are placed on the edges below. Each west interface sits next to the
unit it feeds, and ``clk`` sits on the spine's centre line, between two M6
straps, so that the clock trunk starts on the spine axis.

+-----------+----------------------------------------------------------------+--------+--------+
| Edge      | Ports                                                          | Pins   | Layer  |
+===========+================================================================+========+========+
| West      | ``act_`` north of the spine, ``wgt_`` along it, ``ahb_`` and   | 329    | M6     |
|           | ``hresetn`` below it, then ``rst_n``, ``scan_en``,             |        |        |
|           | ``scan_in[19:0]`` and ``scan_out[19:0]``, with ``clk`` and     |        |        |
|           | ``hclk``                                                       |        |        |
+-----------+----------------------------------------------------------------+--------+--------+
| East      | ``res_``, over the whole edge                                  | 515    | M6     |
+-----------+----------------------------------------------------------------+--------+--------+
| North     | ``scan_in`` and ``scan_out`` of tiles 0 to 7, indices 20 to    | 240    | M7     |
|           | 139, over their tiles                                          |        |        |
+-----------+----------------------------------------------------------------+--------+--------+
| South     | ``scan_in`` and ``scan_out`` of tiles 8 to 15, indices 140 to  | 240    | M7     |
|           | 259, under their tiles                                         |        |        |
+-----------+----------------------------------------------------------------+--------+--------+
| Top face  | ``VDD``, ``VSS``                                               | straps | M9     |
+-----------+----------------------------------------------------------------+--------+--------+

11. Power grid
==============

The grid follows the layer split of the macro. Tiles route on M1 to M5 and carry
their own grid up to M5. The top routes signals on M2 to M7 and joins the tiles'
M5 straps from M6. M8 and M9 carry power only. The straps of each rail pair are
listed below.

+---------+-------------+----------------------+----------------------------------------------------------+
| Layer   | Direction   | Width and pitch      | Use                                                      |
+=========+=============+======================+==========================================================+
| M1, M2  | horizontal  | 0.018 um rails       | Standard-cell rails in tiles and top.                    |
+---------+-------------+----------------------+----------------------------------------------------------+
| M5      | vertical    | 0.12 um at 5.4 um    | Tile straps, the tile's top grid layer and its supply    |
|         |             |                      | pins. Top straps of the same size over the spine and     |
|         |             |                      | ends, which also connect the SRAMs' M4 supply bars.      |
+---------+-------------+----------------------+----------------------------------------------------------+
| M6      | horizontal  | 0.288 um at 5.4 um   | Top straps over the whole macro, joined to the tiles' M5 |
|         |             |                      | straps.                                                  |
+---------+-------------+----------------------+----------------------------------------------------------+
| M7      | vertical    | 0.544 um at 10.8 um  | Top straps over the whole macro.                         |
+---------+-------------+----------------------+----------------------------------------------------------+
| M8, M9  | horizontal, | 1.6 um at 10 um      | Top power only. The M9 straps are the macro's supply     |
|         | vertical    |                      | pins.                                                    |
+---------+-------------+----------------------+----------------------------------------------------------+

The supply enters at feed points on the M9 straps, on a 50 um grid for each
rail, which stands in for the chip's bump grid. The VDD points stand at (25 +
50i, 25 + 50j) um and the VSS points half a pitch away at (50 + 50i, 50 + 50j)
um, each on the nearest strap of its rail, which gives 72 VDD and 55 VSS feed
points on the 581.472 um outline. The static IR-drop limit of 3% per rail is shared
out, because the drops of the two levels add, as 1% inside the tile (7 mV at 0.7
V) and 2% at the top (14 mV). Each SRAM is assumed to draw 5 mW, 100 mW for all
20, and the standard-cell power comes from the workload's activity. The drop
of each routed level is read by its sign-off run (Section 16 and the runs'
records give the figures).

12. Scan
========

Every flop is a scan flop from the floorplan on, and every functional flop is
on a scan chain. The spare flops of release 1.3 (Section 19) carry no function
and stay off the chains until a change uses them. The limit is 320 flops per chain in tiles and top alike. The tiles keep
their chains to 300 as a margin, and the top's core-clock flops are shared
evenly over its 19 core-clock chains. The chains are sized as below.

+----------------+----------+----------------+--------------------+
| Level          | Flops    | Chains         | Flops per chain    |
+================+==========+================+====================+
| Tile           | 4,447    | 15             | at most 297        |
+----------------+----------+----------------+--------------------+
| Top, ``clk``   | 5,804    | 19             | at most 306        |
+----------------+----------+----------------+--------------------+
| Top, ``hclk``  | 30       | 1 (index 19)   | 30                 |
+----------------+----------+----------------+--------------------+
| Top, ``clk``,  | 5,852    | 19             | at most 309        |
| release 1.1    |          |                |                    |
+----------------+----------+----------------+--------------------+
| Top, ``hclk``, | 126      | 1 (index 19)   | 126                |
| release 1.1    |          |                |                    |
+----------------+----------+----------------+--------------------+

A tile's chain count follows G as ceil(flops / 300), 15 at G = 12.
``TILE_SCAN_CHAINS`` and the macro's scan width, 20 + 16 x
``TILE_SCAN_CHAINS`` = 260, follow it. The top's flop count is that of its
synthesis (5,817) with the 17 reset registers of the banks and the result
stream added since.

From release 1.1 the layer counters add 48 core-clock flops and 96 fabric-clock
flops (Section 16.12). The release 1.1 rows hold the ECO's chains, in which the
new flops join the chains of their own clock.

- Chains do not cross clocks. The register file's ``hclk`` flops and their
  synchronizers form chain 19.
- No chain ends on the first stage of a synchronizer, so no scan output is
  driven by a stage that can be metastable in func mode.
- ASAP7 scan flops have only a QN output, so every flop inverts the scan data
  and a chain of odd length returns the complement of what was shifted in. The
  scan shift simulation expects this.
- In shift every clock gate is open through ``scan_en`` on its test enable.
  ``scan_en`` is distributed by a buffer tree.
- Chains are stitched by location after global placement, in each tile and in
  the top. The RTL ties the scan outputs low until then. Each tile's chains
  start and end at pins on its outer edge, north in R0, which MX turns south in
  the south row, so they reach the macro's north and south edges across the 2.16
  um margin. Chain i of tile t is ``scan_in[20 + 15t + i]`` and ``scan_out[20 +
  15t + i]``. The top's chains are indices 0 to 19 on the west edge, and each of
  its core-clock chains runs out and back through a strip of the die, so both
  its ends face the west edge.

13. Clock tree
==============

The clock insertion delay is at most 595 ps from the ``clk`` pin to every flop
and SRAM, with skew within 100 ps over the whole macro, so that the chip can
balance the engine against its neighbours and the tensor buffer. The tree is
planned as follows.

- Every sink is aimed at 480 to 520 ps at SS. Section 16.9 shows why the window
  is 40 ps.
- Each tile has its own tree of about 200 ps from its clock pin, clock gates
  included. The top tree reaches the tile clock pins at about 300 ps and the
  top's own flops and SRAMs at about 500 ps.
- The top trunk runs on M6 and M7 with large buffers. Across about 620 um it
  takes about 240 ps there, against more than 450 ps at the default clock wire
  RC.
- The SRAM clock pins are balanced as ordinary sinks of the register tree, not
  on a separate macro tree.
- The registers on port paths lie in the same window, within 5% of the period
  (50 ps) of the mean arrival.
- The clock slew at register clock pins is at most 60 ps at the typical corner.
- The ``hclk`` tree serves only the register file and its synchronizers and
  stays within the same insertion and skew limits.

Skew is measured as the latest late arrival less the earliest early arrival
over every sink of both levels, with the 5% derates. One group of sinks on
one driver already spans most of the window. A tile's flops reach from 151 ps
(early) to 195 ps (late) behind its clock pin at SS, and the top's path to the
pin adds about 40 ps between its early and late arrival, so each tile alone
spans about 85 ps. Early and late differ beyond the derates because the
timer takes the smaller of each clock pin's capacitance range for early
arrivals and the larger for late ones. The window is therefore split as
follows.

- The tile's flops keep the spread of the tile's own tree, 44 ps from the
  earliest early to the latest late arrival at SS. Evening out the tile's
  leaves narrowed it by less than 2 ps and cost setup, so it is not done.
- The top places all 16 tiles and its own groups within the remaining 15 ps.
  After routing, a clock balance stage reads every group's earliest early and
  latest late arrival, with each tile counted by its flops, and moves each
  group inwards by its driver's size and threshold flavor or a delay cell
  ahead of the driver.

14. Power
=========

The RTL carries fine-grained clock gating and operand isolation (Section 4.5),
so that skipped and stalled cycles cost little. The two ratios below are
measured at TT on standard cells, from the testbench's activity. The SRAMs are
excluded, so the figures are estimates.

+---------------+----------------+----------------------------------------------------------+----------------+
| Load          | Limit          | Definition                                               | Testbench run  |
+===============+================+==========================================================+================+
| Full load     | reference      | The dense workload, H = W = 15, C = 64, with every       | ``workload``   |
|               |                | activation nonzero, ``act_`` offered on every cycle and  |                |
|               |                | ``res_tready`` high, so the engine never waits for       |                |
|               |                | input.                                                   |                |
+---------------+----------------+----------------------------------------------------------+----------------+
| Partial load  | at most 65% of | ``act_`` beats offered at half the rate that dense input | ``partial``    |
|               | full load      | consumes them, so tokens reach the tiles on half of the  |                |
|               |                | cycles.                                                  |                |
+---------------+----------------+----------------------------------------------------------+----------------+
| Idle          | at most 15% of | Both clocks running, resets released, no stream or bus   | ``idle``       |
|               | full load      | transfer offered.                                        |                |
+---------------+----------------+----------------------------------------------------------+----------------+

Offering beats on half of the cycles at the full rate would not give partial
load. One beat lasts G cycles, so the feeder would stay full and the engine
would run at full load. The ``partial`` run prints its token duty cycle, which
reads 50%, with the partial-load figure.

15. Vt mix
==========

SLVT cells are at most 32% of the cells at each level, and LVT is unrestricted.
Synthesis prefers LVT and may use SLVT and RVT, and timing repair may add SLVT.
The clock gates and the flops are LVT. The share is counted on the routed
netlist. The first synthesized tile had 11.6% SLVT and its first placement
15.8%.

16. Sizes and margins
=====================

The sizes below come from the synthesis and placement runs at G = 12 and from
the Liberty and LEF views of the ASAP7 kit. A scan flop (``SDFHx1_ASAP7_75t_L``)
takes 0.365 um². Figures that rest on the SRAM's typical-only model, and all
cell counts before hold repair, are estimates.

16.1 Channels per group and tile size
-------------------------------------

The tile was synthesized at SS at three legal group sizes. The counts are given
below, with the last synthesis of the tile as it now stands.

+------+----------+---------+-------------+------------------------------------------+
| G    | Cells    | Flops   | Area (um²)  | Netlist                                  |
+======+==========+=========+=============+==========================================+
| 8    | 11,038   | 3,364   | 1,837.9     | Sizing run                               |
+------+----------+---------+-------------+------------------------------------------+
| 10   | 11,377   | 3,876   | 2,005.0     | Sizing run                               |
+------+----------+---------+-------------+------------------------------------------+
| 12   | 12,343   | 4,388   | 2,221.4     | First tile RTL at G = 12                 |
+------+----------+---------+-------------+------------------------------------------+
| 12   | 12,194   | 4,447   | 2,201.8     | With the registered weight select and    |
|      |          |         |             | the per-lane read positions              |
+------+----------+---------+-------------+------------------------------------------+

The count stays far below the planned 20,000 cells at every legal size, because
the ASAP7 mapping uses full adders and wide AND-OR cells and the flops are over
a third of the cells. The flops follow 256 x G + 1,316 in the sizing runs. The
registered one-hot weight select (2 x 24 bits in place of 5) and the four copies
of the read position (16 bits), both added after the first placement to close
timing, bring them to 256 x G + 1,375. Placed, with 902 taps and the repair
buffers, the tile has about 14,100 cells.

16.2 Tile outline
-----------------

The tile floorplan takes the synthesized cell area, each flop counted as its
scan twin, at 58% utilization and an aspect of 1.5 (height over width). For the
G = 12 sizing netlist the cells take 2,541.3 um², so the core is 4,381.6 um².
Its width is sqrt(4,381.6 / 1.5) = 54.05 um, rounded up to 54.054 um of whole
sites, and its height 301 rows of 0.27 um, 81.27 um. A margin of 1.08 um on each
side gives the outline of 56.214 x 83.43 um with which the top was placed. The
current netlist takes 2,526.0 um², which gives 53.892 x 81.0 um of core and an
outline of 56.052 x 83.16 um, 57.9% utilized.

16.3 Top size and hold repair
-----------------------------

The top's own logic is 21,471 cells after synthesis, 5,817 of them flops (2,096
in the banks, 2,052 in the skid buffer, 524 in the output register and its
control, 702 in the loader, 347 in the feeder and the rest in control). This is
over the plan's 17,000, and the excess is mostly inverters (5,159 of them),
because the ASAP7 flops have only a QN output. Placed, the top has 37,313 cells,
about 15,900 of them buffers, most of them repeaters on the spine, and 14,220
taps besides. Both counts are estimates that the plan allows.

SRAM hold repair is sized from the 40 ps clock window of Section 16.9. A
write-data input that follows a short path needs about three delay cells. The
bank inputs are fed from the export slots through the adder's low bits (16 x 128
inputs), and the weight SRAM inputs from the loader's registers (4 x 128
inputs), about 7,700 delay cells in all. Address and enables come about 300 um
from the sequencer and need few. The hold buffer count is to be taken after the
first clock tree of the top.

The macro thus has 16 x 14,075 + 37,313 + 14,220 = about 277,000 placed cells
before clock tree synthesis and hold repair, against the estimate of about
335,000 in the requirements, and about 285,000 with the estimated hold repair.

16.4 Spine and tile columns
---------------------------

The SRAM is 16.72 um wide and 84 um high. A tile column is 66.052 um, the tile
and a 10 um channel. The spine under the eight columns is 528.416 um long and
holds ten facing pairs of SRAMs back to back (Section 10): 334.4 um of SRAMs,
two 14 um gaps for the weight pairs and eight gaps of 20.736 um for the bank
pairs, with the 0.128 um left over split between the spine's two ends. The spine
is 100.15 um high, the 84 um SRAMs centred with about 8.1 um of rows above and
below them for the bus repeaters, the sequencer's address and enable wires and
the tile pin access. Placed, the spine's rows are 11.6% filled (3,287 um² of
cells in 28,298 um² of rows) and the west strip's 2.7% (255 um² in 9,423 um²).

16.5 East end
-------------

The skid buffer and the output register hold 4 x 513 + 524 = 2,576 flops. The
east end is 20.04 um wide and full height, and its rows (5,660 um²) hold 1,084
um² of placed cells, 19.2%.

16.6 Pin counts
---------------

The tile's pins are on M5 and are spread evenly over the tracks left free by its
straps, as counted below.

+--------------------------+------------------------------------------------------------+--------+
| Tile edge (R0)           | Ports, west to east                                        | Pins   |
+==========================+============================================================+========+
| South, facing the spine  | Token bus (18), weight bus (134), ``clk``, ``reset``,      | 285    |
|                          | ``scan_en``, ``exp_advance``, ``exp_valid``, ``exp_data``  |        |
|                          | (128)                                                      |        |
+--------------------------+------------------------------------------------------------+--------+
| North, outer             | ``scan_in`` (15), ``scan_out`` (15)                        | 30     |
+--------------------------+------------------------------------------------------------+--------+

At the macro the 515 east pins spread over the 291 um east edge on M6, and the
329 west pins over the west edge next to their units. Each tile's 30 scan pins
stand on the macro edge over or under it, on M7.

16.7 Timing budget
------------------

The paths of the pipeline are budgeted below at SS, 0.63 V, 100 C, with scan
flops, clock gates, 5% OCV and 30 ps of setup uncertainty. Between two flops,
1,000 ps less 30 ps of uncertainty and 90 ps of clock window with OCV (Section
16.9) leaves 880 ps for clock to output (about 100 ps for ``SDFHx1``), logic,
wire and setup (about 40 ps). A port path has its budget outside instead,
counted from the mean clock arrival, against which a register's clock is at most
46 ps late or 44 ps early. Buffered wire on M6 and M7 is taken at about 0.4 ps
per um, from the trunk figure in Section 13. Every figure in the table is an
estimate in ps.

+--------------------------+------------------+--------------------------------------------+----------+
| Path                     | Available        | Use                                        | Margin   |
+==========================+==================+============================================+==========+
| ``act_`` pins to feeder  | 1,000 - 450 -    | Input buffer and wire 40, setup 40         | 395      |
| input register           | 30 - 44 = 476    |                                            |          |
+--------------------------+------------------+--------------------------------------------+----------+
| ``wgt_`` pins to loader  | 1,000 - 400 -    | Input buffer and wire 40, setup 40         | 445      |
| input register           | 30 - 44 = 526    |                                            |          |
+--------------------------+------------------+--------------------------------------------+----------+
| ``act_tready`` to its    | 1,000 - 450 -    | Clock to output 100, output buffer and     | 330      |
| pin                      | 30 - 46 = 474    | wire 40                                    |          |
+--------------------------+------------------+--------------------------------------------+----------+
| ``wgt_tready`` to its    | 1,000 - 400 -    | Clock to output 100, output buffer and     | 380      |
| pin                      | 30 - 46 = 524    | wire 40                                    |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Feeder encoder and mask  | 880              | Clock to output 100, encoder over 16 bits  | 380      |
| update                   |                  | and mask clear 300, token select 60, setup |          |
|                          |                  | 40                                         |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Feeder token to tile     | 880              | Split at the tile pins by the budgets of   | see 16.8 |
| input register           |                  | Section 16.8                               |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Weight select and 8x8    | 880              | Clock to output 100, select fanout 80, 2G  | 160      |
| multiply                 |                  | to 1 AND-OR 100, signed multiplier 400,    |          |
|                          |                  | setup 40                                   |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Shift select and 32-bit  | 880              | Clock to output 100, flag fanout 60, shift | 380      |
| accumulate               |                  | select 50, 32-bit add 250, setup 40        |          |
+--------------------------+------------------+--------------------------------------------+----------+
| SRAM read data to bank   | 880              | SRAM clock to output 218 plus 10% derate   | 215      |
| adder to SRAM write data |                  | 240, 32-bit add 250, first-touch select    |          |
|                          |                  | 50, hold delay cells 75, SRAM setup 50     |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Export slot to bank      | 880              | Clock to output 100, block select 40, wire | 285      |
| adder to SRAM write data |                  | 30, add 250, select 50, delay cells 75,    |          |
|                          |                  | SRAM setup 50                              |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Bank hold register to    | 880              | Clock to output 100, up to 480 um of wire  | 490      |
| ``res_`` output register |                  | 190, skid select 60, setup 40              |          |
+--------------------------+------------------+--------------------------------------------+----------+
| ``res_`` output register | 1,000 - 550 -    | Clock to output 100, output buffer and     | 235      |
| to pins                  | 30 - 46 = 374    | wire 40                                    |          |
+--------------------------+------------------+--------------------------------------------+----------+
| ``res_tready`` to output | 1,000 - 550 -    | Input buffer and wire 40, control 80, gate | 155      |
| register gate            | 30 - 44 = 376    | setup 40, gated clock early 60             |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Token valid to tile      | 880              | Clock to output 100, fanout 60, gate setup | 580      |
| clock gate enables       |                  | 40, gated clock early 100                  |          |
+--------------------------+------------------+--------------------------------------------+----------+
| Credit return, sequencer | 880              | Clock to output 100, 300 um of wire 120,   | 540      |
| to feeder                |                  | credit count 80, setup 40                  |          |
+--------------------------+------------------+--------------------------------------------+----------+
| AHB-Lite pins to         | 2,500 - 1,250 -  | Decode and register write 300              | 830      |
| register file            | 75 - 44 = 1,131  |                                            |          |
+--------------------------+------------------+--------------------------------------------+----------+

At the first tile placement the weight select and multiply and the export
multiplexer were the paths short of time. The weight select was then decoded
ahead of the input register and the read position copied per lane (Section 4),
after which the placed tile meets the clock at SS on estimated wires, while the
sign-off forecast of the same placement is still a few tens of ps short. The
SRAM read-modify-write figure rests on the SRAM's typical-only model.

16.8 Tile port budgets
----------------------

The tile is timed alone against port budgets that count, like the macro's, from
the mean clock arrival at the registers of both levels. The top's share of a
path is its launching flop (60 ps clock to output at SS), repeated wire on M6
and M7 at about 0.45 ps per um and, for a broadcast, 60 ps for the branches to
16 tiles, all with the 5% late derate. The tile keeps the period less the budget
and the 30 ps of setup uncertainty. The budgets are listed below in ps.

+------------------+------------------------+------------------------+----------------+----------+
| Ports            | Top side               | Top needs              | Budget         | Tile     |
|                  |                        |                        |                | keeps    |
+==================+========================+========================+================+==========+
| ``tok_*``,       | Feeder and loader      | (60 + 550 x 0.45 + 60) | 550 input, 100 | 420      |
| ``wbus_*``       | registers, up to 550   | x 1.05 = 386           | minimum        |          |
|                  | um                     |                        |                |          |
+------------------+------------------------+------------------------+----------------+----------+
| ``exp_advance``  | Sequencer at           | (60 + 300 x 0.45 + 60) | 400 input, 50  | 570      |
|                  | mid-spine, 300 um      | x 1.05 = 268           | minimum        |          |
+------------------+------------------------+------------------------+----------------+----------+
| ``reset``        | Reset synchronizer at  | 386, as for the token  | 400 input, 50  | 570      |
|                  | the west end, up to    | bus                    | minimum        |          |
|                  | 550 um                 |                        |                |          |
+------------------+------------------------+------------------------+----------------+----------+
| ``exp_data``     | Bank adder under the   | Due at the adder with  | 780 output     | 190      |
|                  | tile                   | the SRAM read data     |                |          |
+------------------+------------------------+------------------------+----------------+----------+
| ``exp_valid``    | Sequencer, 300 um, AND | about 650              | 700 output     | 270      |
|                  | of 16                  |                        |                |          |
+------------------+------------------------+------------------------+----------------+----------+
| ``scan_in``,     | Chip test ports        |                        | 30% of the     |          |
| ``scan_out``     |                        |                        | period         |          |
+------------------+------------------------+------------------------+----------------+----------+

``exp_data`` meets the SRAM read data at the bank adder. The read data arrives
at 240 ps (218 ps clock to output plus 10%), so ``exp_data`` must be there no
later. After 20 ps of wire that leaves 220 ps from the mean clock arrival to the
tile pin, an output budget of 1,000 - 220 = 780 ps, of which the tile keeps 190
ps after the uncertainty. The minimum input delays are the shortest launch from
the top at FF, a flop and the shortest repeated wire. The outputs carry no hold
requirement of the tile's own, since the bank path's hold is repaired in the
top.

16.9 Clock window
-----------------

Sinks aimed at 480 to 520 ps at SS become, with 5% OCV, 456 ps early and 546 ps
late. The worst skew between two sinks is then 546 - 456 = 90 ps, within the
limit of 100 ps, and the longest insertion is 546 ps, 49 ps inside the limit of
595 ps. A window of 450 to 550 ps would read 577.5 - 427.5 = 150 ps (DR-10 in
the Nihal-TCE Design Review). At the hold check the SRAM's 50 ps hold and 10 ps
of hold uncertainty, together with this window, exceed the clock to output and
wire of a short path into an SRAM, which is why the write-data inputs need about
three delay cells (Section 16.3).

The routed macro does not yet meet this window. Its sinks arrive from about 447
to 506 ps at SS, and the own clock check reads 106.8 ps with the derates, against
the limit of 100 ps. The tiles' own flops, between about 154 and 188 ps behind
their clock pins, take about 83 ps of the window by themselves, and the early
arrival at each pin stands 16 to 23 ps ahead of the late one, so the top's own
sinks are left about 17 ps where they now spread over 43 ps. The miss is an open
item of the sign-off.

16.10 Credit timing margin
--------------------------

Section 5.2 gives two cycles between the latest pop of a slot entry and the
earliest push paid for by its returned credit. The margin rests on the feeder
counting the credit pulse before spending it and on the token passing the
feeder's token register and the tile's input, product and window registers. The
tiles stop within three cycles of the feeder, one inside the four that the
requirement allows.

16.11 Dense throughput
----------------------

At G = 12, H = W = 15 and C = 64 the dense run has six groups, five of 12
channels and one of 4, and 225 x 64 = 14,400 tokens, one per cycle. The
``workload`` run measures 14,612 cycles from the first accepted ``act_`` beat to
the last ``res_`` beat, 256 x 14,400 / 14,612 = 252.3 multiply-accumulates per
cycle against the bound of 250. The 212 cycles over 14,400 are mostly the load
of the first weight set (48 cycles), the last group, whose 4-cycle pixels match
the bank rate and leave no room for a row's second export (about 4 cycles a
row), and the last row's eight-cycle exports (about 68 cycles). The rest is
pipeline fill and drain. With a single weight bus the first load took 192
cycles, and the run measured 249.8.

16.12 Layer counters size
-------------------------

The layer counters of Section 9.5 enter in release 1.1 as an ECO on the routed
top, so their size is estimated before the ECO and the ECO is held to it. The
flops are counted from the RTL. The other cells are estimated from the logic,
about three cells a bit for an incrementer with its clear and enable, one
AND-OR for each bit of a load or read select, and one inverter for each flop,
because the ASAP7 flops have only a QN output (Section 16.3). The parts are
listed below.

+--------------------------------+--------+--------+----------+------------------------------------------+
| Part                           | Clock  | Flops  | Other    | Logic                                    |
|                                |        |        | cells    |                                          |
+================================+========+========+==========+==========================================+
| CYCLES counter                 | clk    | 32     | 110      | 32-bit incrementer with clear and        |
|                                |        |        |          | enable (96), all-ones detect for the     |
|                                |        |        |          | saturation (11 gates of up to four       |
|                                |        |        |          | inputs)                                  |
+--------------------------------+--------+--------+----------+------------------------------------------+
| NONZERO counter                | clk    | 14     | 42       | 14-bit incrementer with clear and enable |
+--------------------------------+--------+--------+----------+------------------------------------------+
| ``window_open``,               | clk    | 2      | 5        | Set and clear, count enable              |
| ``counts_valid``               |        |        |          |                                          |
+--------------------------------+--------+--------+----------+------------------------------------------+
| ``counts_valid`` synchronizer  | hclk   | 2      | 0        |                                          |
+--------------------------------+--------+--------+----------+------------------------------------------+
| ``ack_taken``                  | hclk   | 1      | 1        | Request and acknowledge, with reset      |
+--------------------------------+--------+--------+----------+------------------------------------------+
| Taken pair                     | hclk   | 46     | 46       | Load select with reset                   |
+--------------------------------+--------+--------+----------+------------------------------------------+
| Shown pair                     | hclk   | 46     | 46       | Load select with reset                   |
+--------------------------------+--------+--------+----------+------------------------------------------+
| Read multiplexer               | hclk   | 0      | 50       | 46 bits selected by BUSY, merged into    |
|                                |        |        |          | the 32 bits of read data                 |
+--------------------------------+--------+--------+----------+------------------------------------------+
| Address decode                 | hclk   | 1      | 10       | Third ``access_index`` bit, hit and six  |
|                                |        |        |          | indices                                  |
+--------------------------------+--------+--------+----------+------------------------------------------+
| Flop output inverters          | both   | 0      | 144      | One for each new flop                    |
+--------------------------------+--------+--------+----------+------------------------------------------+
| Total                          |        | 144    | 454      | About 600 cells with the flops           |
+--------------------------------+--------+--------+----------+------------------------------------------+

The core side has 14 + 32 + 2 = 48 flops on ``clk`` and the register file 2 +
1 + 2 x 46 + 1 = 96 on ``hclk``. The estimate is 600 cells, flops included, and
the ECO may add at most twice that, 1,200 cells, with any buffers and repair
cells that it places.

The nets that the ECO routes are its new nets, about one for each added cell,
and the existing nets whose pins change. The second are counted below.

+------------------------------------------------------------------------------+---------+
| Nets whose pins change                                                       | Nets    |
+==============================================================================+=========+
| Read data ``ahb_hrdata[31:0]``, 17 bits of which were tied to 0              | 32      |
+------------------------------------------------------------------------------+---------+
| Address inputs ``ahb_haddr[4:2]`` and the decode flops ``access_hit`` and    | 6       |
| ``access_index[1:0]``                                                        |         |
+------------------------------------------------------------------------------+---------+
| Core signals tapped by the counters: ``act_tready``, ``tok_valid``,          | 7       |
| ``tok_zero``, ``layer_start``, ``layer_running``, ``layer_done``, ``reset``  |         |
+------------------------------------------------------------------------------+---------+
| Fabric signals tapped by the register file: ``req_h``, ``ack_h``, BUSY,      | 4       |
| ``hresetn``                                                                  |         |
+------------------------------------------------------------------------------+---------+
| Clock leaf nets, 3 for the 48 new ``clk`` sinks and 6 for the 96 new ``hclk``| 18      |
| sinks at about 16 sinks a leaf, doubled because the ``hclk`` tree grows from |         |
| 30 to 126 sinks                                                              |         |
+------------------------------------------------------------------------------+---------+
| Scan links opened where the new flops join a chain, one in each of the 19    | 25      |
| core-clock chains and one in chain 19, and about 5 nets of the ``scan_en``   |         |
| tree, which reaches 144 new flops                                            |         |
+------------------------------------------------------------------------------+---------+
| Total                                                                        | 92      |
+------------------------------------------------------------------------------+---------+

At the estimate the ECO reroutes about 600 + 92 = 692 nets. The ceiling is
set at twice that, rounded, 1,400 nets, the same margin of 100% as for the
cells. It still holds at the cell limit, where 1,200 new nets and the 92 above
make 1,292.

The top's core-clock chains hold at most 306 flops (Section 12). The 48 new
core-clock flops join them without a new stitch, 48 = 2 x 19 + 10, so ten
chains take three and nine take two, and no chain exceeds 306 + 3 = 309. A
restitch would share the 5,852 flops evenly at 308. Chain 19 takes the 96 new
``hclk`` flops and grows from 30 to 126. Both stay within the limit of 320.

17. Hand-off views
==================

The Liberty views are checked against the routed layout by ``make
handoff-check``. For each level, mode and corner the routed netlist with its
SPEF, and the view as the one instance of a wrapper, are timed with the same
hand-off SDC, and the port slacks and the clock insertion are compared. The
netlist is also timed with the project's SDC, to show that the hand-off SDC
gives the same slacks. The limits are listed below.

+-----------------------------------------------+------------+
| Comparison                                    | Limit      |
+===============================================+============+
| Port slack, view against netlist (setup and   | 10 ps      |
| hold, each port)                              |            |
+-----------------------------------------------+------------+
| Nominal clock insertion, earliest and latest, | 2 ps       |
| view against netlist                          |            |
+-----------------------------------------------+------------+
| Port slack, hand-off SDC against project SDC  | 0.05 ps    |
+-----------------------------------------------+------------+

The hand-off SDC writes each port delay to 0.01 ps, so 0.05 ps covers its
rounding and nothing else. The other two limits come from what a Liberty
view cannot hold.

- Driving cell. The views are written without ``set_driving_cell``, so an
  input arc starts at the pin and is indexed by the pin's transition. A timer
  computes the driver's delay into the view's pin capacitance, which is a
  lumped value, where the routed netlist has the RC net from the pin to its
  first buffer. The wire's resistance therefore shows as a difference in the
  driver's delay. On the run below it reached 7.2 ps at ``scan_in[197]`` of
  the top at SS (27.0 ps into the routed net against 19.8 ps into the view's
  8.3 fF), on the earlier floorplan.
- Table interpolation. Each arc is tabulated at 5 to 8 transitions between 0
  and 317 ps and at 3 to 6 loads between 4.9 and 92 fF, and the timer
  interpolates linearly between the points. Where the transition of a
  high-fanout input moves the arrival at many flops, the interpolated arc
  departs from the netlist's path by a few ps. Together with the driver this
  gave the largest difference there, -7.97 ps at the hold check of
  ``act_tvalid`` of the top at SS.
- One corner per view. Each view is written in a session with one corner
  loaded, so it holds that corner's arcs alone and adds no error there. A
  chip reads SS for setup and FF for hold from two views, in two sessions.
- On-chip variation. The setup and hold arcs at the inputs hold the macro's
  5% derates. The clock-to-output arcs and the clock tree paths are written
  without them, so a chip applies its cell derates to the macro's delay arcs,
  as the hand-off SDC does, and the checks are left as written. Derated, the
  netlist's clock insertion at SS spans about 60 ps more than nominal, which
  is why the insertion is compared nominal.
- Inputs that carry one net. Synthesis ties one net to two inputs of some
  gates (``A2`` and ``A3`` of an ``AO332x1``, for example). The layout tool
  can time such inputs as switching together, which shortens the gate's
  earliest arc by up to 20 ps, but a Liberty-based timer takes the cell's
  tables one input at a time, on the view and on the routed netlist alike.
  The views are therefore written with the inputs timed one by one. Release
  1.0's views were written with the layout tool's default and still agreed
  with the netlist within the limit. In release 1.1 the minimum path to
  ``ahb_hrdata[11]`` runs through such a gate, and a view written with that
  default lay 20.9 ps below the netlist at SS.
- Bounds without clock latency. ``rst_n`` is bounded by ``set_max_delay
  -ignore_clock_latency``. A setup arc holds the clock's path inside the
  macro and cannot express such a bound, so the view gives ``rst_n`` 427.85
  ps more slack at SS and 254.76 ps more at FF than the layout. The port is
  listed in the report and not judged, and its bound is carried by the
  hand-off SDC.
- Mode. The views are written from the func constraints. The port paths of
  shift are the same cells and wires, and the arcs do not depend on the
  period, so the func views serve shift as well, and no shift views are
  written. In shift, OpenSTA drops the clock arc of every ``ICGx1`` whose
  test enable is held at 1 by case analysis, so the flops behind clock gates
  have no clock and the netlist times fewer paths than the view. Shift is
  therefore judged one way: a view may be more pessimistic than the netlist
  but not more optimistic by more than 10 ps.

The driver and the interpolation added up to at most 8 ps on the routed
views of the earlier floorplan. The port limit is set at 10 ps, 1% of the core period, which leaves about 2
ps for a later layout that lengthens a port wire or changes a clock pin's
transition. A view that misses an arc, holds another corner or another
layout differs by tens of ps or more, and a setup arc shortened by 20 ps in a
copy of the tile's SS view fails the check (``make handoff-check-bad-view``).
The nominal insertion differs only through the clock port's driver and
agreed within 0.49 ps, so 2 ps is kept for it.

The differences measured on the signed-off layout are given in the runs'
records and in the integration notes.

From release 1.1 the views are written from the layout of the layer counters
ECO, with the inputs of each gate timed one by one. The ports are those of
release 1.0, but every bit of ``ahb_hrdata`` now has an arc from ``hclk``,
where release 1.0 tied 17 of them to 0.

18. Leakage recovery
====================

Release 1.2 lowers the macro's leakage by swapping cells of the routed levels
to a higher threshold class where their paths have slack. In this kit a cell's
SLVT, LVT and RVT versions share footprint and pins, so a swap moves no cell
and no wire. The tile is swapped first, on its routed database of release 1.0,
because one swap there counts 16 times. The top is then swapped on its routed
database of release 1.1 and timed against the swapped tile's views. Function,
RTL, pins, outline, placement, clock tree and routing stay as released.

18.1 Starting point
-------------------

Release 1.1's standard cells leak 776.0 uW at TT, from the workload's activity
(``make leakage-1.1``). The SLVT cells hold 62% of it, in 17% of the cells.
The table below gives each level.

+-----------------+---------+----------------+----------------+---------------+
| Level           | Cells   | SLVT leakage   | LVT leakage    | RVT leakage   |
+=================+=========+================+================+===============+
| One tile        | 14,483  | 18.57 uW       | 16.58 uW       | 0.46 uW       |
+-----------------+---------+----------------+----------------+---------------+
| 16 tiles        | 231,728 | 297.08 uW      | 265.29 uW      | 7.43 uW       |
+-----------------+---------+----------------+----------------+---------------+
| Top's own cells | 37,925  | 181.57 uW      | 23.15 uW       | 1.44 uW       |
+-----------------+---------+----------------+----------------+---------------+
| Macro           | 269,653 | 478.65 uW      | 288.44 uW      | 8.87 uW       |
+-----------------+---------+----------------+----------------+---------------+

Every register is LVT and leaks 227.8 uW of the total. The clock tree's
buffers and gates leak 26.8 uW. Decap, tap and fill cells have no Liberty
model and are not in these figures.

18.2 Candidates and estimate
----------------------------

A candidate is a data-path cell that is not RVT. The clock tree's buffers
and gates, every cell with a pin on the clock network, and the registers keep
their cells. The registers could change class without changing the clock
tree's cells or sinks, but the RVT scan flop's clock pin is 3% lighter than
the LVT one (0.448 against 0.462 fF at SS). A swap would move the leaf
arrivals, and the skew at SS has 3.1 ps to spare.

The worst setup slack at SS through each candidate, as the swap stage times
it (``make vt-measure``), gives the estimate. Cells whose slack is at least 50
ps are counted as swapped to RVT, and the cells between 20 and 50 ps to LVT
at half their count.

+-----------------+------------------------------+------------------------------+----------------+
| Level           | SLVT data cells by slack     | LVT data cells by slack      | Estimate       |
+=================+==============================+==============================+================+
| One tile        | 667 under 20 ps, 359 from 20 | 28 under 20 ps, 247 from 20  | 3,400 cells,   |
|                 | to 50 ps, 1,019 above        | to 50 ps, 2,102 above        | 12 uW          |
+-----------------+------------------------------+------------------------------+----------------+
| Top's own cells | 5 under 20 ps, 56 from 20 to | 9 under 20 ps, 7 from 20 to  | 18,100 cells,  |
|                 | 50 ps, 13,364 above          | 50 ps, 4,684 above           | 181 uW         |
+-----------------+------------------------------+------------------------------+----------------+

Each cell's leakage at TT is scaled by the share of its class and slack bin
in the leakage at SS. With 16 tiles the estimate saves 12 x 16 + 181 = 373 uW
at TT, 48% of the macro's leakage, against the bound of 30%. It takes each
cell's slack alone, as though no two candidates shared a path, so it is an
upper bound, most of all on the tile, whose paths have the least slack.

18.3 Guard band
---------------

A swap must leave every path at SS at least the guard band above the limit on
the swap stage's own timing. Paths already under it keep every cell on them.
The guard band comes from the stage's timing against sign-off's on the
layouts of release 1.1, endpoint by endpoint (``make vt-guard``).

+----------+-----------+------------------------------+------------------------------+----------------+
| Level    | Endpoints | Stage above sign-off, all    | Stage above sign-off, within | Ports          |
|          |           | endpoints                    | 150 ps of the limit          |                |
+==========+===========+==============================+==============================+================+
| Tile     | 9,066     | at most +0.99 ps             | at most -2.75 ps             | -28.6 to -25.2 |
|          |           |                              |                              | ps             |
+----------+-----------+------------------------------+------------------------------+----------------+
| Top      | 18,253    | at most +58.0 ps             | at most +2.07 ps             | -58.3 to -3.6  |
|          |           |                              |                              | ps             |
+----------+-----------+------------------------------+------------------------------+----------------+

Near the limit the stage reads at most 2.07 ps above sign-off, so the guard
band is 10 + 2.07 ps, rounded up to 12 ps. The larger differences lie on
endpoints with at least 110 ps of slack at sign-off, such as the counts that
cross into the fabric clock, where the stage's timing of the crossing reads
up to 58 ps more. The stage reads the tile's ports 25 to 29 ps below
sign-off, because the layout tool's timer chooses another register as the
reference of the port budgets. Those paths therefore lie under the guard
band on the stage and keep their cells. Sign-off of the swapped layouts is
the final judge.

18.4 Method
-----------

The stage swaps in rounds, each at a margin above the guard band: 400, 200,
120, 80, 50, 30, 20, 12, 6 and 0 ps. A round swaps every candidate whose
worst slack is at least the guard band plus the margin, so the cells with the
most slack go first. It then mends what the round broke: for each endpoint
that fell under the guard band, or under its starting slack where that was
already below it, the half of the round's cells on its worst path that spend
the most delay for the leakage they save go back, until no endpoint is left.
A path slowed only by the pin load of a swapped neighbour sends that
neighbour back. A new slew or load miss sends back the swapped cells on its
net. A cell that went back keeps its class for the rest of the pass. The
first pass tries RVT for SLVT and LVT cells, the second LVT for the SLVT
cells that stayed.

Hold moves only through the input pins of swapped cells, whose capacitance
differs a little between classes, and the stage reports it at FF and SS
after the swap. The top is swapped against the swapped tile's SS view. The
flat macro is then timed at SS as the own flat timing check times it, and
every swap on a path under the guard band is taken back, a tile cell in all
16 tiles. That timer reads some paths inside the tiles more slowly than each
level's own timing does, chains of full adders above all. The views of both
levels are then written from the final databases, one corner a session.

Each level has its own sign-off configuration, ``tce_tile_recovery`` and
``tce_recovery``, with the level's limits, the released synthesized netlist,
a frozen table that keeps ports, pins, pin order, outline, placement, logic,
clock tree and every routing and via layer, and goals of no cell added,
removed or moved, no net rerouted and sign-off power not above release
1.1's.

19. Spare cells
===============

Release 1.3 places groups of spare cells in free sites of the routed tile and
top of release 1.2, so that a fix found after the base layers are committed
can be made in metal alone. The tile comes first, because one group there
serves all 16 tiles, and the top is then timed against the views of the tile
with spares. No released cell moves or changes, and no released wire
changes. Fill and decap are taken out only where a spare stands. Function,
RTL, pins, outline, clock tree and scan chains stay as released in 1.2.

19.1 Use
--------

The spares serve changes to the control logic of each level. The table below
gives the logic, its registers and the least setup slack at SS of the paths
into and out of those registers in release 1.2's sign-off (run 7).

+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Level | Logic                         | Registers                                     | Into     | Out of   |
+=======+===============================+===============================================+==========+==========+
| Top   | Register file decode and read | ``u_regfile.*``                               | 690.7 ps | 476.0 ps |
|       | mux                           |                                               |          |          |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Top   | Sequencer and core control    | ``u_sequencer.*``, ``u_control.*``            | 70.7 ps  | 86.1 ps  |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Top   | Feeder control                | ``u_feeder.next_*``, ``tok_*``, ``credits``,  | 63.0 ps  | 39.4 ps  |
|       |                               | ``queue_valid``, ``head_slot``, ``tail_slot`` |          |          |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Top   | Bank handshakes               | ``g_bank[*].u_bank.first_write``,             | 143.8 ps | 18.8 ps  |
|       |                               | ``bank_reset``                                |          |          |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Top   | Result-stream handshake       | ``u_result.res_t*``, ``entry_valid``,         | 60.6 ps  | 34.1 ps  |
|       |                               | ``read_pointer``, ``result_credit``,          |          |          |
|       |                               | ``layer_done``                                |          |          |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Top   | Layer counters                | ``u_counters.*``                              | 34.1 ps  | 110.2 ps |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Tile  | Window shift and weight       | ``mul_row``, ``in_select*``                   | 32.3 ps  | 18.3 ps  |
|       | select                        |                                               |          |          |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Tile  | Export handshake and credits  | ``exp_*``, ``fifo_*``, ``read_position``,     | 80.0 ps  | 14.6 ps  |
|       |                               | ``lane_position``                             |          |          |
+-------+-------------------------------+-----------------------------------------------+----------+----------+
| Tile  | Data path control             | ``in_*``, ``weight_write*``, ``tile_reset``   | 150.3 ps | 318.7 ps |
+-------+-------------------------------+-----------------------------------------------+----------+----------+

The thin figures lie on data paths that these registers start: the window's
shift (``mul_row`` to ``window``), the export data outputs, the first write
into an SRAM's write data, the tokens into the tiles (``tok_valid``) and the
stop of the cycle count at ``layer_done``.

19.2 Mix of one group
---------------------

A group holds one cell of each kind below, and each spare has a tie cell of
its own (``TIELOx1``) that abuts it on the left. A multiplexer is built from
the AND-OR gate and the group's inverter, since the kit has no 2:1 mux cell.

+--------+------------------+-------+--------------------------------------------------+
| Kind   | Cell             | Sites | Reason for the drive                             |
+========+==================+=======+==================================================+
| inv    | ``INVx2``        | 4     | also a small buffer for a re-driven net          |
+--------+------------------+-------+--------------------------------------------------+
| buf    | ``BUFx2``        | 5     | splits a load or delays a hold path              |
+--------+------------------+-------+--------------------------------------------------+
| nand2  | ``NAND2x1``      | 6     | the smallest drive that the flow itself uses     |
+--------+------------------+-------+--------------------------------------------------+
| nor2   | ``NOR2x1``       | 6     | as above                                         |
+--------+------------------+-------+--------------------------------------------------+
| aoi21  | ``AOI21x1``      | 8     | as above                                         |
+--------+------------------+-------+--------------------------------------------------+
| oai21  | ``OAI21x1``      | 8     | as above                                         |
+--------+------------------+-------+--------------------------------------------------+
| xor2   | ``XOR2x2``       | 11    | smaller than ``XOR2x1`` in this kit              |
+--------+------------------+-------+--------------------------------------------------+
| ao22   | ``AO22x1``       | 9     | the mux with the inverter                        |
+--------+------------------+-------+--------------------------------------------------+
| flop   | ``SDFHx1``       | 25    | the design's own scan flop                       |
+--------+------------------+-------+--------------------------------------------------+

Every spare is LVT, the class of the design's registers and of most of its
data path. A metal-only change cannot change a cell's class, since the
implant is a base layer, and a fix on a path near the clock period needs a
fast cell. SLVT would gain about 10% of speed for six to ten times the
leakage, and RVT would lose about a third. A group with its nine tie cells
leaks at most 15.26 nW at TT in the worst input state (Liberty), 12.6 nW on
average, and at most 167.6 nW at SS. The tile's groups count 16 times. The
fractional drive strengths stay out, as in synthesis, since they crowd the
pins.

19.3 Number and reach
---------------------

A group lies within a bound of every standard cell of its level, for each
kind of the mix, measured as the Manhattan distance between cell centres.
The bound follows from the delay that a connection of that length adds at
SS, driven by the weakest output of the mix (the flop's ``QN``, 6.15 ps/fF),
on signal wire of 0.173 fF/um and 32.3 ohm/um (the kit's values for routing
estimates):

    d(L) = 6.15 x 0.173 x L + 0.5 x 0.0323 x 0.173 x L^2 = 1.064 L + 0.0028 L^2 ps

A connection must leave the guard band of Section 18.3 (12 ps) on the path
that it joins, so a bound L serves the logic whose paths have at least
12 ps + d(L).

- Tile: the bound is 18 um, d = 20.1 ps, which serves paths of 32.1 ps and
  more: the data path control, the export handshake's registers and the
  paths into the select registers.
- Top: the bound is 35 um, d = 40.7 ps, which serves paths of 52.7 ps and
  more: the register file, the sequencer and core control, and the paths
  into the feeder's and the result stream's control registers and the
  counters.

The thin paths of Section 19.1 (14.6 to 39.4 ps) are not served at the
bound. A change on them takes a spare within a few microns, or a change of
the pipeline. A fix also adds the spare gate's own delay, about 8 ps for the
inverter to 36 ps for the AND-OR gate at SS, which the slack must cover too.

Groups sit on a square pitch: one in each pitch bin of the die that holds
standard cells of the level, at the bin's centre of those cells. Registers of
the named logic weigh four times in that centre, which draws the groups
toward the control logic. Where the placed spares leave a cell beyond the
bound, a group is added at the farthest such cell until none is left.

+-------+-------------+--------+-------+--------+-----------------+--------+
| Level | Logic cells | Pitch  | Bound | Groups | Spares          | Ties   |
+=======+=============+========+=======+========+=================+========+
| Tile  | 14,483      | 14 um  | 18 um | 24     | 216 (1.49%)     | 216    |
+-------+-------------+--------+-------+--------+-----------------+--------+
| Top   | 37,925      | 35 um  | 35 um | 81     | 729 (1.92%)     | 729    |
+-------+-------------+--------+-------+--------+-----------------+--------+

With 16 tiles the macro holds 16 x 216 + 729 = 4,185 spares.

19.4 Placement
--------------

Spares go into free sites of the routed database, which hold fill and decap
cells only. A spare and its tie take a run of such sites, the fill and decap
cells that overlap the run are taken out, and the sites that those cells
covered beside the run are filled again with fill or decap of the same class.
A spare is kept:

- 1 um and one row away from every buffer and gate of the clock tree;
- 4 um away from an SRAM's pin edge, where the pin wires and hold buffers
  lie (top);
- out of 5 um bins whose released M2 to M4 wiring uses over half of the
  tracks, from 1.2's routed wiring;
- out of sites under any released M1 or M2 signal wire or V1 or V2 via of a
  signal net, within 80 nm, so that its pins can be reached and the flop's
  own M2 shapes keep their spacing. The supply rails do not count.

Each spare takes the nearest allowed run to its group's centre. The flop of a
group goes toward the nearest clock leaf buffer within 8 um of that centre,
so that a later connection to the leaf is short.

19.5 Tie-off
------------

Every spare input, the flop's clock, data, scan input and scan enable
included, goes to the spare's own tie cell, and no input is tied to a
released net. Outputs stay open. The spare flops are outside the scan
chains, which keep their order and length.

A spare flop's clock is tied rather than put on a leaf. One spare flop on a
``BUFx12f`` leaf moves that leaf's arrival by about 0.7 ps, within the 3.1 ps
that the skew at SS has to spare, but the 24 flops of a tile and the 81 of
the top would add sinks to the released tree and change its figures. A
change that uses a spare flop connects its clock pin to the nearest leaf net
and times that leaf again.

The tie nets are routed on M2 and M3 in a scratch session in which every
released net is held as special wiring, since the router otherwise moves
released wires to make way. The tie nets' wiring is then joined to the
placed design.

19.6 Names and goals
--------------------

Every added instance and net starts with ``spare_``: the spare
``spare_gNNN_KIND``, its tie ``spare_gNNN_KIND_tie``, the tie net
``spare_gNNN_KIND_tie_net`` and the fill placed again ``spare_fill_N``.
Sign-off's frozen table lets ``spare_*`` change and nothing else.

Each level has its own sign-off configuration, ``tce_tile_spares`` and
``tce_spares``, with the level's limits, the released synthesized netlist,
and a frozen table that starts at the routed database of release 1.2 and
keeps ports, pins, pin order, outline, placement, logic, clock tree and every
routing and via layer. Its goals:

+-------------------+--------------------+--------------------+-----------------------------------------+
| Figure            | Tile               | Top                | Reason                                  |
+===================+====================+====================+=========================================+
| ``cells_added``   | at most 432        | at most 1,458      | spares and ties; fill is not counted    |
+-------------------+--------------------+--------------------+-----------------------------------------+
| ``cells_removed`` | 0                  | 0                  | only fill and decap go, which the       |
|                   |                    |                    | figure does not count                   |
+-------------------+--------------------+--------------------+-----------------------------------------+
| ``cells_moved``,  | 0                  | 0                  |                                         |
| ``cells_resized`` |                    |                    |                                         |
+-------------------+--------------------+--------------------+-----------------------------------------+
| ``nets_rerouted`` | at most 216        | at most 729        | the figure counts each new tie net;     |
|                   |                    |                    | the layer items hold released wires     |
+-------------------+--------------------+--------------------+-----------------------------------------+
| ``power_mw``      | 4.871056           | 243.000307         | 1.2's plus the spares' worst leakage at |
|                   |                    |                    | TT, sign-off's power corner             |
+-------------------+--------------------+--------------------+-----------------------------------------+

The power bounds are release 1.2's sign-off figures (4.870689 and 242.993210
mW) plus 15.26 nW a group: 24 groups in the tile, and 81 in the top with the
16 tiles' 384.

19.7 Later use
--------------

A metal-only change takes a spare off its tie net by removing the tie
wiring at the spare's pins, connects the spare to the nets of the fix, and
routes the touched nets in a session that holds every other net, as the tie
nets were routed. It may use M2 to M5 and V1 to V4 in the tile, whose
routing ends at M5 under the top's straps, and M2 to M7 and V1 to V6 in the
top. M1 and the layers below it, which draw the cells, stay as they are, and
sign-off's frozen table then keeps ``base_layers``. A used spare flop joins
the scan chain of its clock by metal, between two neighbouring flops of that
chain. The stage writes the spare map again from the database: a spare whose
inputs left its tie net is listed as used, with the nets on its pins.

20. Framing check on the spares
===============================

Release 1.4 adds the framing check of Section 9.6 to the routed top of
release 1.3 as a metal-only change. Every cell of release 1.3 keeps its
place, size, class and fill, and the tile keeps its 1.3 views. The gates of
the change are spares of the 1.3 top, taken off their tie nets and wired on
M2 to M6. The function comes as a patch of the RTL after the layer counters'
patch of release 1.1, with a patch of the testbench beside it.

20.1 RTL and gates
------------------

The RTL patch adds the flag ``framing`` to ``u_feeder``, the synchronizer
``u_regfile.u_framing_sync``, the flops ``busy_seen`` and ``framing_h`` to
the register file, and STATUS bit 2 to its read multiplexer. It adds five
flops and no port.

The gate change follows the patch term by term. Every spare flop is an
``SDFHx1``, whose only output is ``QN``, so each flop is given the next
state of its RTL register on ``D`` and holds the same value, with an
inverter wherever the true output is needed. The released nets that the
change reads are these:

+-----------------------+--------------------------------------------------------------+
| Net                   | Meaning                                                      |
+=======================+==============================================================+
| ``_18966_``           | ``accept``, ``act_tvalid`` and ``act_tready`` (AND2 at the   |
|                       | beat queue).                                                 |
+-----------------------+--------------------------------------------------------------+
| ``_26603_``           | The ready logic's comparator: while a beat is taken, 1 when  |
|                       | bits 14 to 0 of ``unreceived`` are at most 8.                |
+-----------------------+--------------------------------------------------------------+
| ``_26390_``           | ``unreceived[15]``, the sign.                                |
+-----------------------+--------------------------------------------------------------+
| ``_22365_``           | ``reset`` or ``layer_start``, the feeder's clear.            |
+-----------------------+--------------------------------------------------------------+
| ``_05698_``           | ``QN`` of ``u_busy_sync.stage[1]``, the inverse of           |
|                       | ``busy_h``.                                                  |
+-----------------------+--------------------------------------------------------------+
| ``net16220``          | ``hresetn`` behind its input buffer.                         |
+-----------------------+--------------------------------------------------------------+
| ``eco__10626_``       | The inverse of the register file's read enable.              |
+-----------------------+--------------------------------------------------------------+
| ``eco__10638_``       | ``access_index`` equal to STATUS.                            |
+-----------------------+--------------------------------------------------------------+
| ``eco_ahb_hrdata_2_`` | Bit 2 of the read data of every other register, cut from the |
|                       | output buffer of ``ahb_hrdata[2]``.                          |
+-----------------------+--------------------------------------------------------------+

The gates are listed below. ``fr_not_more`` makes the feeder's test exact:
with the sign bit ORed in, it equals "``unreceived`` is not above 8" in
every state, so the next state of ``framing`` equals that of the RTL for all
inputs, reachable or not, which the equivalence check needs. An AND-OR gate
with both inputs of a pair joined serves as a 2-input OR, and with one pair
left on its tie cell as a 2-input AND. A NAND2 or NOR2 with its inputs
joined serves as an inverter where a group's inverter is taken.

+-----------------------+-------+---------------------------------------------------+
| Gate                  | Kind  | Function                                          |
+=======================+=======+===================================================+
| ``fr_tlast_buf``      | buf   | input buffer of ``act_tlast``                     |
+-----------------------+-------+---------------------------------------------------+
| ``fr_accept_buf``     | buf   | ``accept``, carried to the feeder control         |
+-----------------------+-------+---------------------------------------------------+
| ``fr_not_more``       | ao22  | ``unreceived[15]`` or ``_26603_``                 |
+-----------------------+-------+---------------------------------------------------+
| ``fr_mismatch``       | xor2  | ``act_tlast`` xor ``fr_not_more``                 |
+-----------------------+-------+---------------------------------------------------+
| ``fr_error_n``        | nand2 | not (``accept`` and ``fr_mismatch``)              |
+-----------------------+-------+---------------------------------------------------+
| ``fr_next``           | aoi21 | not ((not ``framing`` and ``fr_error_n``) or      |
|                       |       | clear): the next state of ``framing``             |
+-----------------------+-------+---------------------------------------------------+
| ``fr_framing``        | flop  | ``u_feeder.framing`` on ``clk``                   |
+-----------------------+-------+---------------------------------------------------+
| ``fr_framing_c``      | inv   | ``framing``, into the synchronizer                |
+-----------------------+-------+---------------------------------------------------+
| ``fr_hclk_buf``       | buf   | clock of four ``hclk`` flops (Section 20.3)       |
+-----------------------+-------+---------------------------------------------------+
| ``fr_sync1``          | flop  | ``u_framing_sync.stage[0]``                       |
+-----------------------+-------+---------------------------------------------------+
| ``fr_sync1_p``        | inv   | true output of the first stage                    |
+-----------------------+-------+---------------------------------------------------+
| ``fr_sync2``          | flop  | ``u_framing_sync.stage[1]``                       |
+-----------------------+-------+---------------------------------------------------+
| ``fr_busy_h``         | inv   | ``busy_h``, the only new load of ``_05698_``      |
+-----------------------+-------+---------------------------------------------------+
| ``fr_busy_n``         | inv   | not ``busy_h``                                    |
+-----------------------+-------+---------------------------------------------------+
| ``fr_busy_seen``      | flop  | ``busy_seen``                                     |
+-----------------------+-------+---------------------------------------------------+
| ``fr_fresh``          | nor2  | ``busy_h`` and ``busy_seen``                      |
+-----------------------+-------+---------------------------------------------------+
| ``fr_stale``          | inv   | not ``fr_fresh``                                  |
+-----------------------+-------+---------------------------------------------------+
| ``fr_hold_n``         | ao22  | the inverse of ``framing_h``'s multiplexer        |
+-----------------------+-------+---------------------------------------------------+
| ``fr_hold``           | inv   | the multiplexer's output                          |
+-----------------------+-------+---------------------------------------------------+
| ``fr_framing_h_next`` | ao22  | ``hresetn`` and ``fr_hold``, one pair tied low    |
+-----------------------+-------+---------------------------------------------------+
| ``fr_framing_h``      | flop  | ``framing_h``                                     |
+-----------------------+-------+---------------------------------------------------+
| ``fr_read``           | nor2  | ``framing_h`` and the read enable                 |
+-----------------------+-------+---------------------------------------------------+
| ``fr_read_data``      | ao22  | STATUS select and ``fr_read``, or the released    |
|                       |       | bit 2: drives the output buffer of                |
|                       |       | ``ahb_hrdata[2]``                                 |
+-----------------------+-------+---------------------------------------------------+

The proof is sign-off's ``equiv`` check of the final netlist against the
resynthesized patched RTL, register by register. The testbench patch runs on
the RTL, and the planted faults and mutants of the new lines on the RTL too.

20.2 Spares used
----------------

Each gate takes the spare of its kind that gives the least wire over all the
change's nets: to the nearest pin of a released net, over the half perimeter
of a new net, and from a flop to the nearest released flop of its clock. The
gates of ``framing`` are held to group ``spare_g008``, 17 um from the
comparator and 3 um from the clear, and the gates of the register file to
the groups around it. The stage writes the choice to its plan file, and the
table below gives it with the longest connection of each gate and its delay
by the method of Section 19.3.

+-----------------------+-----------------------+-------------+--------------------------+-----------+
| Gate                  | Spare                 | At (um)     | Longest connection       | d(L) (ps) |
+=======================+=======================+=============+==========================+===========+
| ``fr_tlast_buf``      | ``spare_g007_buf``    | 32.0, 289.6 | ``fr_tlast``, 210.4      | 347.8     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_accept_buf``     | ``spare_g005_buf``    | 26.9, 194.3 | ``fr_accept``, 120.8     | 169.4     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_not_more``       | ``spare_g008_ao22``   | 49.1, 96.5  | ``_26390_``, 18.3        | 20.4      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_mismatch``       | ``spare_g008_xor2``   | 49.1, 96.2  | ``fr_tlast``, 210.4      | 347.8     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_error_n``        | ``spare_g008_nand2``  | 49.1, 95.7  | ``fr_accept``, 120.8     | 169.4     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_next``           | ``spare_g008_aoi21``  | 49.1, 96.0  | ``_22365_``, 3.3         | 3.5       |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_framing``        | ``spare_g008_flop``   | 49.1, 97.3  | clock leaf, 10.4         | 11.4      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_framing_c``      | ``spare_g008_inv``    | 49.1, 95.4  | ``fr_framing_c``, 29.7   | 34.0      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_hclk_buf``       | ``spare_g002_buf``    | 20.5, 94.4  | ``fr_hclk``, 105.0       | 142.6     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_sync1``          | ``spare_g002_flop``   | 20.0, 94.9  | ``fr_hclk``, 105.0       | 142.6     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_sync1_p``        | ``spare_g002_inv``    | 20.0, 94.1  | ``fr_sync1_p``, 35.8     | 41.7      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_sync2``          | ``spare_g079_flop``   | 0.9, 77.4   | ``fr_hclk``, 105.0       | 142.6     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_busy_h``         | ``spare_g002_nand2``  | 20.5, 93.8  | ``fr_busy_h``, 54.6      | 66.4      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_busy_n``         | ``spare_g001_nor2``   | 10.2, 51.2  | ``fr_busy_h``, 54.6      | 66.4      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_busy_seen``      | ``spare_g001_flop``   | 10.2, 49.5  | ``fr_hclk``, 105.0       | 142.6     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_fresh``          | ``spare_g079_nor2``   | 0.7, 75.5   | ``fr_busy_seen_n``, 35.5 | 41.3      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_stale``          | ``spare_g079_inv``    | 0.7, 75.2   | ``fr_fresh``, 1.4        | 1.5       |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_hold_n``         | ``spare_g079_ao22``   | 0.7, 76.5   | ``fr_framing_h_n``, 78.3 | 100.5     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_hold``           | ``spare_g079_nand2``  | 1.5, 76.3   | ``fr_hold``, 76.7        | 98.1      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_framing_h_next`` | ``spare_g003_ao22``   | 29.0, 125.4 | ``fr_hold``, 76.7        | 98.1      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_framing_h``      | ``spare_g003_flop``   | 29.0, 126.5 | ``fr_hclk``, 105.0       | 142.6     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_read``           | ``spare_g002_nor2``   | 19.9, 93.0  | ``fr_framing_h_n``, 78.3 | 100.5     |
+-----------------------+-----------------------+-------------+--------------------------+-----------+
| ``fr_read_data``      | ``spare_g002_ao22``   | 20.7, 93.0  | ``fr_read_data``, 21.0   | 23.6      |
+-----------------------+-----------------------+-------------+--------------------------+-----------+

Three connections lie beyond the top's reach bound of 35 um, and the plan
gives their figures rather than a closer spare, because none exists:

- ``act_tlast`` enters at y = 289.5 um on the west edge, 190 um above the
  feeder control. Its input buffer stands 32.0 um from the pin, and the
  210.4 um from there to ``fr_mismatch`` cost 347.8 ps by the method, with
  the weakest driver of the mix. The port's budget leaves 520 ps after its
  450 ps input delay and the 30 ps of uncertainty. With 37.0 ps to the
  buffer and planning delays of 18 ps for the buffer, 24 ps for the XOR,
  12 ps for the NAND2, 16 ps for the AOI21 and 20 ps of setup, about 45 ps
  remain by the method, which takes the weakest driver for the buffer's
  wire.
- ``accept`` exists only at the beat queue, near the port, 100 um above the
  comparator and the clear. A spare buffer 11 um from its wire takes it, so
  that the released net carries one pin more and no long wire, and drives
  the 120.8 um to ``fr_error_n`` (169.4 ps by the method). The paths from
  ``act_tvalid`` into the feeder are the thin ones of Section 19.1 (27.7 ps
  to ``second_mask[2]`` in run 8), and a direct branch of 110 um on
  ``accept`` took 38 ps from them in a trial. With the buffer the path to
  ``second_mask[2]`` loses less than 1 ps, and the worst loss from
  ``act_tvalid`` is 5.5 ps, to ``tail_slot[0]``, which keeps 181.5 ps.
- The fabric clock's flops of the register file lie within 35 um of group
  ``spare_g002`` alone, which holds one flop. The other three ``hclk``
  spare flops lie in groups ``spare_g079``, ``spare_g001`` and ``spare_g003``,
  20 to 44 um from the nearest released ``hclk`` flop, on paths of 2.5 ns.

The new paths of the core clock end at ``fr_framing``'s ``D``. The worst at
SS comes from ``act_tvalid`` through the accept buffer, and the worst at FF
from the same port; the figures of the release run stand in Section 20.8.
Every ``hclk`` path of the change has over 2 ns, the crossing into
``fr_sync1`` is bounded by the 1,000 ps of Section 9.4, and the read path
to ``ahb_hrdata[2]`` keeps over 450 ps.

20.3 Clock
----------

``fr_framing`` takes ``clknet_leaf_32_clk``, the leaf of the nearest flop of
the core clock (``u_loader.wbus_slot[1]``, 10.4 um away). The leaf gains one
clock pin (0.49 fF) and 11 um of wire, on its 16 pins and 15 um. Its other
sinks arrive up to 3.0 ps later at SS and 1.6 ps at FF, and no other sink of
the core clock moves.

The four ``hclk`` flops do not hang on the fabric clock's leaf. That leaf,
``clknet_leaf_0_hclk``, carries all 126 flops of the register file on 112 um
of wire, and the four spares lie 4 to 44 um from its nearest sink. Two
trials showed the cost of a connection to it:

- Stubs from the leaf to the four flops doubled its wire, delayed its sinks
  by 17 ps at FF and broke hold from ``ahb_haddr[4]`` into
  ``access_index[2]`` by 5.3 ps.
- A spare buffer on the leaf, driving the four flops, left hold met, but the
  router laid the rerouted leaf on other layers, and its clock slew at TT
  rose from 58.0 to 63.9 ps on 74 pins, over the limit of 60 ps. The new
  flops also arrived 65 ps after the leaf's.

The spare buffer ``fr_hclk_buf`` therefore takes the net that feeds the
leaf's buffer, ``clknet_0_hclk``, 10.3 um from it, and drives the four flops
on a leaf of their own (``fr_hclk``, 105 um), beside the released leaf. The
leaf keeps its wiring and its slew. The feeding net gains the buffer's input
pin and is routed again, so every sink of the released leaf arrives 3.6 ps
later at SS and 3.4 ps at FF. The new leaf arrives 95 to 99 ps at SS and 55
to 59 ps at FF, at most 5.3 ps after the latest sink of the released leaf
(88 to 94 ps at SS and 55 to 58 ps at FF once moved), so the fabric clock's
spread at the top grows from 5.7 to 11.0 ps at SS and from 6.2 to 7.4 ps at
FF.

The core clock's spread at the top stays at 29.3 ps at SS and 24.4 ps at FF,
with the new flop inside it. The own clock tree check of the release gives
insertion and skew over the tiles' flops too (Section 20.8).

20.4 Scan
---------

Each new flop joins the chain of its clock between two neighbouring flops,
at the link that adds the least wire among those whose net feeds the next
scan input alone, so that no functional net carries a scan wire. The two
stages of the synchronizer go in together, first stage first, and no link
after a first stage is cut.

- ``fr_framing`` joins chain 3 (``clk``) between
  ``g_bank[9].u_bank.hold[15]`` and ``u_counters.cycle_count[28]``.
- ``fr_framing_h``, ``fr_busy_seen``, ``fr_sync1`` and ``fr_sync2`` join
  chain 19 (``hclk``), in that order, between ``u_regfile.shape_columns[3]``
  and ``u_regfile.taken_cycles[5]``.

Chain 3 grows by one flop and chain 19 by four. The longest chain holds 309
flops, within 320. No flop stays outside the chains. The stage writes the
new order as the chain file of release 1.4, which the shift simulation of
the hand-off netlist reads, and the hand-off's netlist and timing views
carry the new links.

20.5 Layers
-----------

The touched nets are routed on M2 to M6, with V1 to V5. M6 is needed because
the ``act_tlast`` pin is drawn on M6, and clock nets are routed on M4 to M6,
as the released tree was on M4 and above. Every new V1 via lands on a cell
pin on M1, so the M1 mask takes the vias' landings, and no M1 wire is drawn.
Five rerouted released nets (``_18966_``, ``eco_ahb_hrdata_2_``,
``net16220``, ``net21139`` and ``net685``) had one V6 via each with its M7
landing, which the new routes no longer use, so M7 and V6 lose those shapes
and gain none. M8, M9, V7 and V8 keep every shape, and sign-off's frozen
table holds them with ``base_layers``. The masks of M1 to M7 and V1 to V6
change from release 1.3, the base layers do not.

20.6 Touched nets
-----------------

The stage reroutes 43 nets: the 23 new nets, the ``act_tlast`` port net,
the tie net that keeps two inputs of ``fr_framing_h_next``, and 18 released
nets that gain or lose a pin. These are the eight nets that the gates read
(Section 20.1), the two clock nets of Section 20.3, the five scan enable
nets that the new flops take, the two scan links that they cut, and
``eco_ahb_hrdata_2_``. A rerouted net keeps none of its old wiring: the
router lays it again as a whole, in a session that holds every other net as
special wiring, as in Section 19.5. The tie nets of the other 22 used spares
keep their tie cell's output and lose their wiring, so that no cell is left
unconnected. Sign-off's ``nets_rerouted`` counts both kinds, and its goal is
65.

Rerouting a released net with a new pin changes its delay to its other
loads, so released paths through those nets lose slack. The worst setup
slack of the top stays that of release 1.3, and the release record lists
every endpoint that loses more than 1 ps at SS, by its touched net.

20.7 Power
----------

The change's share of power at TT is bounded from the extraction of the
routed top before and after the change. Each touched net adds its extra
capacitance, with 0.6 fF for each spare input on it, switched at VDD = 0.7 V.
The rates are upper bounds, not expected activity:

- clock nets switch twice a cycle (``clknet_leaf_32_clk`` at 1 GHz,
  ``clknet_0_hclk`` and ``fr_hclk`` at 400 MHz);
- data nets switch at most once a cycle of their clock;
- the released wires beside every new one switch half of its capacitance,
  as coupling, once a core cycle; release 1.3's bound left this out and was
  missed by 2.2 uW;
- each spare flop and the clock buffer add 1.6 and 1.2 fJ of internal energy
  a cycle (Liberty, ``SDFHx1`` clock pin and ``BUFx2``, at the new leaf's
  slew of about 60 ps, rounded up);
- the used spares may leak 0.05 uW more than when tied off, 23 spares at no
  more than the group's 15.26 nW over nine.

Scan enable nets and tie nets hold in function and add only their coupling.
The bound comes to 57.15 uW. The ``act_tlast`` wire and buffer take 10.7 uW
of it, the accept buffer's wire 5.1 uW, and the clock nets with the clocked
spares 11.3 uW.

+-------------------------------+------------------+-----------------+
| Figure                        | Release 1.3      | Bound of 1.4    |
+===============================+==================+=================+
| Full-load power at TT (own)   | 92.0287 mW       | 92.0859 mW      |
+-------------------------------+------------------+-----------------+
| Sign-off ``power_mw``         | 242.999536 mW    | 243.056686 mW   |
+-------------------------------+------------------+-----------------+

The bound was set on the layout of the change's last trial. The released
layout, whose cleared tie nets stay on their tie cells, gives 58.77 uW by
the same derivation, and the own check of the release derives its bound
again from its own extraction (92.0875 mW).

20.8 Fit and checks
-------------------

Every gate finds a spare of its kind, and no route needs a layer outside
Section 19.7. The function is not cut. The sign-off configuration of
release 1.4, ``tce_framing``, includes the top's limits, takes the
resynthesized patched RTL as ``files.synth``, reads the tile's 1.3 views,
starts its frozen table at the routed 1.3 top, and holds the goals above.
It lists the new synchronizer under its crossings, by the name of its first
stage's source in the layout (``spare_g008_flop``), and ``act_tlast`` is no
longer an unread input.

Each target is checked as below.

- Setup at SS and hold at SS and FF, in both modes, and static IR drop:
  sign-off's ``slack`` and ``ir``, and the own flat timing check.
- Clock insertion and skew at SS and FF, with the tiles' flops: the own clock
  tree check, against 595 ps and 100 ps. Clock slew: sign-off's ``clocks``.
- Released paths that lose slack: the own comparison of the sign-off timing
  facts of releases 1.3 and 1.4, endpoint by endpoint.
- Scan: the shift simulation of the hand-off netlist on the new chain file.
- Power: the own full-load run against the first bound above, and sign-off's
  ``power_mw`` against the second.

21. Reset mends on the spares
=============================

Release 1.5 makes the stream ports and FRAMING behave at the resets as
Sections 9.2 and 9.6 and the Interface Specification, Section 8, state. It
is a metal-only change on the routed top of release 1.4: three spares are
taken off their tie nets, six input pins move between nets, and every cell
keeps its place, size, class and fill. The tile keeps its 1.3 views. The
function comes as a patch of the RTL after those of releases 1.1 and 1.4,
with a patch of the testbench beside it.

21.1 RTL and gates
------------------

The RTL patch adds the output ``reset_next_out`` to ``u_reset_sync``, the
inverse of its second synchronizer stage, which is ``reset`` one edge early.
The loader and the feeder clear ``wgt_tready``, ``act_tready`` and the
framing flag with it as well as with ``reset``. The register file clears
``busy_seen`` with ``hresetn`` and loads ``framing_h`` at every edge at which
``busy_seen`` is 1. No flop and no port is added.

The released nets that the change reads are these:

+-------------------+--------------------------------------------------------------+
| Net               | Meaning                                                      |
+===================+==============================================================+
| ``_05694_``       | ``QN`` of ``u_reset_sync.u_sync.stage[1]``, which is         |
|                   | ``reset_next``; before the change it fed only ``reset_q``.   |
+-------------------+--------------------------------------------------------------+
| ``_22365_``       | ``reset`` or ``layer_start``, the feeder's clear.            |
+-------------------+--------------------------------------------------------------+
| ``net16220``      | ``hresetn`` behind its input buffer.                         |
+-------------------+--------------------------------------------------------------+
| ``fr_busy_h``     | ``busy_h``, from release 1.4.                                |
+-------------------+--------------------------------------------------------------+

The gates and the moved pins are listed below. A NAND2 with its inputs
joined serves as an inverter, and an AND-OR gate with one pair left on its
tie cell as a 2-input AND, as in Section 20.1.

+-----------------------+-------+------------------------------------------------------+
| Gate or pin           | Kind  | Function                                             |
+=======================+=======+======================================================+
| ``rs_clear_n``        | nor2  | not (``_22365_`` or ``reset_next``)                  |
+-----------------------+-------+------------------------------------------------------+
| ``rs_clear``          | nand2 | ``_22365_`` or ``reset_next``                        |
+-----------------------+-------+------------------------------------------------------+
| ``rs_busy_seen_next`` | ao22  | ``hresetn`` and ``busy_h``: the next state of        |
|                       |       | ``busy_seen``                                        |
+-----------------------+-------+------------------------------------------------------+
| ``remap23118/B``      | AND2  | from ``net2517``, the buffered inverse of            |
|                       |       | ``_22365_``, to ``rs_clear_n``: ``wgt_tready``'s     |
|                       |       | next state                                           |
+-----------------------+-------+------------------------------------------------------+
| ``remap34521/A``      | OR3   | from ``_22365_`` to ``rs_clear``: the clear term of  |
|                       |       | ``act_tready``'s next state                          |
+-----------------------+-------+------------------------------------------------------+
| ``fr_next`` ``B``     | aoi21 | from ``_22365_`` to ``rs_clear``: the framing flag's |
|                       |       | clear                                                |
+-----------------------+-------+------------------------------------------------------+
| ``fr_busy_n`` ``A``,  | nor2  | from ``fr_busy_h`` to ``net16220``: the net          |
| ``B``                 |       | ``fr_busy_n`` keeps its name and carries not         |
|                       |       | ``hresetn``, so ``fr_fresh`` is ``hresetn`` and      |
|                       |       | ``busy_seen``                                        |
+-----------------------+-------+------------------------------------------------------+
| ``fr_busy_seen`` ``D``| flop  | from ``fr_busy_h`` to ``rs_busy_seen_next``          |
+-----------------------+-------+------------------------------------------------------+

``framing_h`` still takes 0 while ``hresetn`` is low through
``fr_framing_h_next``, so the ``hresetn`` term of ``fr_fresh`` changes
nothing there, and every register's next state equals that of the patched
RTL for all inputs. The proof is sign-off's ``equiv`` check of the final
netlist against the resynthesized patched RTL.

21.2 Spares used
----------------

The spares are chosen for the least wire over the change's nets, as in
Section 20.2, with the moved pins counted on their new nets, and only
spares still on their tie nets are candidates. The choice is below.

+-----------------------+----------------------+-------------+---------------------------+
| Gate                  | Spare                | At (um)     | Longest connection (um)   |
+=======================+======================+=============+===========================+
| ``rs_clear_n``        | ``spare_g003_nor2``  | 28.5, 125.4 | ``rs_clear_n``, 55.9      |
+-----------------------+----------------------+-------------+---------------------------+
| ``rs_clear``          | ``spare_g003_nand2`` | 29.0, 126.2 | ``rs_clear``, 56.6        |
+-----------------------+----------------------+-------------+---------------------------+
| ``rs_busy_seen_next`` | ``spare_g001_ao22``  | 10.2, 50.6  | ``net16220``, 42.6        |
+-----------------------+----------------------+-------------+---------------------------+

Group ``spare_g003`` lies between the feeder's clear, at y = 98 um, and
the loader's ``wgt_tready`` gate, at y = 180 um, so both new nets of the
core clock span about 56 um. Their paths start at ``reset_q``,
``layer_start`` and the synchronizer's second stage, and have several
hundred ps to spare at SS.

21.3 Clock, scan, layers and touched nets
-----------------------------------------

No clock net and no scan link changes, and the chains keep their order.
The sign-off configuration adds the bound of 500 ps on the crossings from
the framing flag and from ``reset_q`` (Section 9.6), which the routed paths
meet with 314 and 371 ps to spare at SS, in a constraint file of the release
read after the top's own.
The touched nets are routed on M2 to M6 with V1 to V5, in a session that
holds every other net, as in Section 20.6. None of them had a shape on M7,
so M7 and V6 keep every shape with the layers above, and sign-off's frozen
table holds M7 to M9 and V6 to V8 with ``base_layers``.

The stage reroutes 9 nets: the 3 new nets, the tie net that keeps two inputs
of ``rs_busy_seen_next``, and the 5 released nets that gain or lose a pin
(``_05694_``, ``_22365_``, ``net2517``, ``net16220`` and ``fr_busy_h``). The
tie nets of the two other used spares keep their tie cell's output and lose
their wiring. Sign-off's ``nets_rerouted`` counts both kinds, and its goal
is 11.

21.4 Power
----------

The change's share of power at TT is bounded from extraction as in Section
20.7. ``_05694_``, ``net16220`` and the tie nets hold in function and add only
their coupling, and every other touched net is taken to switch once a cycle
of its clock. The bound comes to 12.27 uW on the development layout.

+-------------------------------+------------------+-----------------+
| Figure                        | Release 1.4      | Bound of 1.5    |
+===============================+==================+=================+
| Sign-off ``power_mw``         | 243.009044 mW    | 243.021314 mW   |
+-------------------------------+------------------+-----------------+

The own full-load run of the release is held to release 1.4's figure plus
the bound that its own extraction gives.

21.5 Fit and checks
-------------------

The sign-off configuration of release 1.5, ``tce_resets``, includes the
top's limits, takes the resynthesized patched RTL as ``files.synth``, reads
the tile's 1.3 views, starts its frozen table at the routed 1.4 top, and
holds the goals above. Its faults bring back each part of release 1.4's
behaviour at the resets, and each must fail a named bench run. The other
checks are those of Section 20.8, with the released slack compared between
releases 1.4 and 1.5.
