.. ==========================================================================
.. interface.rst : ports, registers and streams of Nihal-TCE
.. ==========================================================================

=================================
Nihal-TCE Interface Specification
=================================

Nihal-TCE is a transposed-convolution engine with one core clock domain,
``clk``, and one fabric clock domain, ``hclk``, that serves only its AHB-Lite
registers. Activations and kernel words enter on AXI4-Stream ports at the west
edge, results leave on an AXI4-Stream port at the east edge, and a layer is
started through the registers. This document gives what is seen at the ports and
registers. The computed function is defined in the Nihal-TCE Specification,
Section 1.

The symbols below are used throughout. H, W and C are the rows, columns and
input channels of a layer, G is the number of input channels per group (12,
readable in INFO), NG = ceil(C / G) is the number of groups, and group g holds
Gg = min(G, C - gG) channels.

1. Ports
========

The ports of ``tce`` are listed below. Budgets apply in func mode to both
directions of each stream's handshake. They count from the mean clock arrival at
the engine's registers, with inputs driven by ``BUFx2_ASAP7_75t_L`` and 10 fF on
every output. In shift mode every port has 30% of the 10 ns period (3 ns), and
the scan ports have 30% of their clock's period in func mode as well.

+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| Port              | Dir  | Width | Clock     | Budget   | Edge     | Description                              |
+===================+======+=======+===========+==========+==========+==========================================+
| ``clk``           | in   | 1     |           |          | west     | Core clock, 1.0 GHz in func, 100 MHz in  |
|                   |      |       |           |          |          | shift.                                   |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``rst_n``         | in   | 1     | async     | none     | west     | Core reset, active low, at least 8       |
|                   |      |       |           |          |          | ``clk`` cycles (Section 8).              |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``hclk``          | in   | 1     |           |          | west     | Fabric clock, 400 MHz in func, 100 MHz   |
|                   |      |       |           |          |          | in shift, asynchronous to ``clk``.       |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``hresetn``       | in   | 1     | ``hclk``  | 1.25 ns  | west     | Fabric reset, active low, used           |
|                   |      |       |           |          |          | synchronously, at least 3 ``hclk``       |
|                   |      |       |           |          |          | cycles (Section 8).                      |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``act_tdata``     | in   | 64    | ``clk``   | 450 ps   | west     | Eight signed activations (Section 4).    |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``act_tvalid``    | in   | 1     | ``clk``   | 450 ps   | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``act_tlast``     | in   | 1     | ``clk``   | 450 ps   | west     | From release 1.4, 1 on the layer's last  |
|                   |      |       |           |          |          | beat and 0 on every other. A beat that   |
|                   |      |       |           |          |          | breaks the rule sets FRAMING (Section    |
|                   |      |       |           |          |          | 4). Releases 1.0 to 1.3 ignore it.       |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``act_tready``    | out  | 1     | ``clk``   | 450 ps   | west     | From a flop.                             |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``wgt_tdata``     | in   | 128   | ``clk``   | 400 ps   | west     | One kernel word (Section 5).             |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``wgt_tvalid``    | in   | 1     | ``clk``   | 400 ps   | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``wgt_tlast``     | in   | 1     | ``clk``   | 400 ps   | west     | The next beat is written to word 0.      |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``wgt_tready``    | out  | 1     | ``clk``   | 400 ps   | west     | From a flop.                             |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hsel``      | in   | 1     | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_haddr``     | in   | 12    | ``hclk``  | 1.25 ns  | west     | Byte address (Section 2).                |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_htrans``    | in   | 2     | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hwrite``    | in   | 1     | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hsize``     | in   | 3     | ``hclk``  | 1.25 ns  | west     | Only 3'b010 (word) is legal.             |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hwdata``    | in   | 32    | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hready``    | in   | 1     | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hrdata``    | out  | 32    | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hreadyout`` | out  | 1     | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``ahb_hresp``     | out  | 1     | ``hclk``  | 1.25 ns  | west     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``res_tdata``     | out  | 512   | ``clk``   | 550 ps   | east     | One output position of 16 channels       |
|                   |      |       |           |          |          | (Section 6). From flops.                 |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``res_tvalid``    | out  | 1     | ``clk``   | 550 ps   | east     | From a flop.                             |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``res_tlast``     | out  | 1     | ``clk``   | 550 ps   | east     | Last beat of the layer. From a flop.     |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``res_tready``    | in   | 1     | ``clk``   | 550 ps   | east     |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``scan_en``       | in   | 1     |           | 3 ns in  | west     | Held at 0 in func.                       |
|                   |      |       |           | shift    |          |                                          |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``scan_in``       | in   | 260   | ``clk``,  | 30%      | west,    | Bits 0 to 19 are the top's chains, bit   |
|                   |      |       | ``hclk``  |          | north,   | 19 on ``hclk``. Bit 20 + 15t + i is      |
|                   |      |       |           |          | south    | chain i of tile t.                       |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+
| ``scan_out``      | out  | 260   | ``clk``,  | 30%      | west,    | Same indexing. Bits 0 to 19 on the west  |
|                   |      |       | ``hclk``  |          | north,   | edge, tiles 0 to 7 on the north edge,    |
|                   |      |       |           |          | south    | tiles 8 to 15 on the south edge.         |
+-------------------+------+-------+-----------+----------+----------+------------------------------------------+

An input budget is the delay outside the engine from the mean clock arrival to
the pin. An output budget is the time that the outside needs from the pin to the
next mean clock arrival. The power pins ``VDD`` and ``VSS`` are on the M9
straps.

2. Registers
============

2.1 Register map
----------------

The register file is an AHB-Lite slave on ``hclk``. Its registers sit at the
byte offsets below, within a 4 KB window. Bits not listed read 0 and ignore
writes.

+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| Offset    | Register | Bits  | Field              | Access | Reset    | Description                              |
+===========+==========+=======+====================+========+==========+==========================================+
| 0x000     | CTRL     | 0     | START              | W      | reads 0  | Writing 1 requests a layer (Section 3).  |
|           |          |       |                    |        |          | Writing 0 has no effect.                 |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x004     | STATUS   | 0     | BUSY               | R      | see text | ``req_h`` or ``ack_h`` or ``busy_h`` or  |
|           |          |       |                    |        |          | the synchronized core reset. 1 from an   |
|           |          |       |                    |        |          | accepted START until the layer's         |
|           |          |       |                    |        |          | handshake has completed, and while the   |
|           |          |       |                    |        |          | core is in reset.                        |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x004     | STATUS   | 1     | REFUSED            | R, W1C | 0        | Sticky. Set by a refused START and by a  |
|           |          |       |                    |        |          | SHAPE write while BUSY. Writing 1 clears |
|           |          |       |                    |        |          | it.                                      |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x004     | STATUS   | 2     | FRAMING            | R      | 0        | From release 1.4. 1 when a beat of the   |
|           |          |       |                    |        |          | last layer carried ``act_tlast`` wrongly |
|           |          |       |                    |        |          | (Section 4). Valid once BUSY has fallen. |
|           |          |       |                    |        |          | Writes are ignored. Reads 0 in releases  |
|           |          |       |                    |        |          | 1.0 to 1.3.                              |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x008     | SHAPE    | 3:0   | HEIGHT             | RW     | none     | Input rows H, legal 1 to 15.             |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x008     | SHAPE    | 11:8  | WIDTH              | RW     | none     | Input columns W, legal 1 to 15.          |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x008     | SHAPE    | 22:16 | CHANNELS           | RW     | none     | Input channels C, legal 1 to 64.         |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x00C     | INFO     | 3:0   | CHANNELS_PER_GROUP | R      | 12       | Channels per group, G.                   |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x010     | NONZERO  | 13:0  | NONZERO            | R      | 0        | From release 1.1. Nonzero activations of |
|           |          |       |                    |        |          | the last completed layer, over all its   |
|           |          |       |                    |        |          | groups. 0 before the first.              |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x014     | CYCLES   | 31:0  | CYCLES             | R      | 0        | From release 1.1. ``clk`` cycles of the  |
|           |          |       |                    |        |          | last completed layer, saturating at      |
|           |          |       |                    |        |          | 0xFFFFFFFF. 0 before the first.          |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+
| 0x018 to  | none     | 31:0  | none               | R      | 0        | Read 0, writes ignored, OKAY. In release |
| 0xFFC     |          |       |                    |        |          | 1.0 this range starts at 0x010.          |
+-----------+----------+-------+--------------------+--------+----------+------------------------------------------+

SHAPE is cleared by neither reset. It is unknown after power-up and keeps its
value through both resets, so it must be written before the first START. Its
fields store any value, and the legality check is made at START. REFUSED is
cleared by ``hresetn``. BUSY has no reset of its own. After ``hresetn`` alone it
follows the core, and after a core reset it reads 0 once the core has left reset
and any request found pending has been acknowledged (Section 8).

NONZERO and CYCLES are read-only and ignore writes with OKAY. They hold the
counts of the last completed layer, and their values change only at the
``hclk`` edge at which BUSY falls. A read while BUSY is 1 returns the values of
the layer before, whole. ``hresetn`` clears both to 0, and the core reset leaves
them as they are. A layer aborted by the core reset, or running across
``hresetn``, is not reported (Section 8). CYCLES counts the rising ``clk`` edges
from the first edge of the layer at which ``act_tready`` is 1 to the edge at
which the ``res_tlast`` beat is taken, both included. The Nihal-TCE
Specification, Section 9.5, gives the counted window, the crossing and each
reset's outcome in full.

2.2 Transfers
-------------

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  (NONSEQ or SEQ) are high at the end of its address phase. IDLE and BUSY
  transfers get a zero-wait OKAY and have no effect.
- A word transfer (``ahb_hsize`` = 3'b010) completes with zero wait states and
  OKAY at every offset.
- Any other size gets a two-cycle ERROR response and has no effect, at every
  offset. In the first cycle ``ahb_hreadyout`` is low and ``ahb_hresp`` high, in
  the second both are high. The transfer after it is decoded normally.
- A write takes effect at the end of its data phase, and transfers take effect
  in order. A read returns the value that the register holds during its data
  phase. A read right after a SHAPE write that is not refused returns the
  written fields.
- Word transfers must be aligned, as AHB-Lite requires. The engine ignores
  ``ahb_haddr[1:0]``, so an unaligned word transfer acts on the word that holds
  its address.
- ``ahb_hreadyout`` is high during ``hresetn`` and in the first cycle after it.

3. Starting a layer
===================

3.1 Sequence
------------

A layer is run by the steps below.

#. Load the kernel words on ``wgt_`` while no layer runs (Section 5). The words
   stay in the engine across layers and resets, so they are sent again only when
   they change, always from word 0.
#. Write SHAPE.
#. Write CTRL with START = 1. The start is accepted if BUSY is 0 and the shape
   is legal.
#. Send the ceil(H x W x C / 8) activation beats on ``act_``. They may be
   offered before the START and are taken once the layer runs.
#. Take the (2H + 2)(2W + 2) result beats on ``res_``, the last one with
   ``res_tlast``.
#. BUSY falls no later than 10 ``hclk`` cycles after the ``res_tlast`` beat is
   accepted, and the next layer can be started. From release 1.1, NONZERO and
   CYCLES read the layer's counts from then on.

3.2 Start rules
---------------

- An accepted START sets ``req_h`` at the end of its data phase, so BUSY reads 1
  from the next transfer on.
- A START is refused when BUSY is 1, when HEIGHT or WIDTH is outside 1 to 15, or
  when CHANNELS is outside 1 to 64. A refused START sets REFUSED and has no
  other effect, and a running layer is not disturbed. BUSY reads 1 while the
  core is in reset, so a START then is refused (Section 8.3).
- The core captures SHAPE when it accepts the request, a few ``clk`` cycles
  after the START. SHAPE cannot be written while BUSY, so the captured shape is
  the one in SHAPE at the START.
- BUSY stays 1 until the layer's ``res_tlast`` beat has been accepted and the
  request and the acknowledge have both been withdrawn. That takes two round
  trips through two-flop synchronizers, and BUSY falls no later than 10 ``hclk``
  cycles after the ``res_tlast`` beat is accepted.
- A layer has no time limit. A stream that stalls holds the layer running with
  BUSY at 1, and only a core reset ends it early.
- A START before SHAPE has been written after power-up can be refused or can run
  an arbitrary legal shape.

4. Activation stream
====================

Activations are signed bytes, eight to a beat. Activation n of a layer is bits
[8(n mod 8) + 7 : 8(n mod 8)] of beat n / 8, counting beats from 0 in each
layer. The activations are numbered in the order group, row, column, channel
within the group::

    n  = g x G x H x W + (y x W + x) x Gg + c
    ci = g x G + c,   0 <= c < Gg

A layer takes ceil(H x W x C / 8) beats, and the bytes past activation H x W x
C - 1 in the last beat are ignored. With G = 12 a pixel of a full group takes
one and a half beats, and pixels are packed across beats without gaps, as in
the example below for H = 1, W = 2 and C = 16 (a group of 12 channels and one
of 4).

+-------+----------------------------------+----------------------------------+
| Beat  | Bytes 0 to 3                     | Bytes 4 to 7                     |
+=======+==================================+==================================+
| 0     | Pixel (0, 0), channels 0 to 3    | Pixel (0, 0), channels 4 to 7    |
+-------+----------------------------------+----------------------------------+
| 1     | Pixel (0, 0), channels 8 to 11   | Pixel (0, 1), channels 0 to 3    |
+-------+----------------------------------+----------------------------------+
| 2     | Pixel (0, 1), channels 4 to 7    | Pixel (0, 1), channels 8 to 11   |
+-------+----------------------------------+----------------------------------+
| 3     | Pixel (0, 0), channels 12 to 15  | Pixel (0, 1), channels 12 to 15  |
+-------+----------------------------------+----------------------------------+

- ``act_tready`` comes from a flop. It is high only while a layer runs, the
  feeder has room and beats of the layer remain. It is low during the core
  reset, and after a layer starts while the feeder adds up the beat count, one
  bit of C a cycle. It rises at the (L + 1)th ``clk`` edge after the edge at
  which ``wgt_tready`` falls for the layer, where L = floor(log2 C) + 1: at
  the 2nd for C = 1 and at the 8th at the latest, for C = 64. ``wgt_tready``
  falls at the edge after the one at which the core accepts the start
  (Section 5), so ``act_tready`` rises by the 9th edge after that one.
- Beats offered before a layer starts, or after its last beat, wait. They are
  taken as the first beats of the next layer.
- From release 1.4, ``act_tlast`` must be 1 on beat B - 1, the layer's last,
  and 0 on every other beat, where B = ceil(H x W x C / 8). It is read only on
  beats that are taken. A taken beat that breaks the rule sets FRAMING in
  STATUS. The layer runs on as before, with the same results, and FRAMING
  holds until the next accepted START or ``hresetn``. It is valid once BUSY has
  fallen after the layer. The Nihal-TCE Specification, Section 9.6, gives the
  crossing, the latency and each reset's outcome. Releases 1.0 to 1.3 ignore
  ``act_tlast``, since the shape fixes the beat count.
- Any number of zero activations is legal, including an all-zero layer, whose
  results are all 0.

5. Weight stream
================

A weight beat carries one kernel word of 16 signed bytes. Tap (ky, kx) of the
kernel is bits [8t + 7 : 8t], with t = 4ky + kx. Beat n since the last core
reset or the last beat with ``wgt_tlast`` writes word n, and the pointer wraps
from word 1,023 to word 0. Word k holds the kernel of input channel ci = k / 16
and output channel co = k mod 16. A layer of C channels therefore reads words 0
to 16C - 1, which are sent as 16C beats in that order.

- ``wgt_tready`` comes from a flop. It is low while a layer runs, from the
  second cycle after the core accepts a start until the second ``clk`` edge
  after the ``res_tlast`` beat is taken, and during the core reset. It is high
  in every other cycle, so a beat is taken on each cycle outside a layer.
- Every beat taken before ``wgt_tready`` falls for a layer is written before the
  layer's first weight read, and no beat is taken while the layer runs.
- Beats offered during a layer wait until it ends, and are then written at the
  pointer, which the layer does not move.
- The beat after a ``wgt_tlast`` beat is written to word 0. ``wgt_tlast`` is
  otherwise not needed.
- The engine does not count the words. A layer reads whatever words 0 to 16C - 1
  hold.

6. Result stream
================

A result beat carries one output position of all 16 output channels. Output
channel co is the INT32 sum at bits [32co + 31 : 32co], with the value defined
in the Nihal-TCE Specification, Section 1. Beats come only during the last
channel group. Block (by, bx) is the four positions (2by, 2bx), (2by, 2bx + 1),
(2by + 1, 2bx) and (2by + 1, 2bx + 1), sent in that order, and the blocks follow
the order below::

    for y in 0 .. H-1
        for bx in 0 .. W
            block (y, bx)
            if y = H-1, then block (H, bx)

A layer has (2H + 2)(2W + 2) beats. ``res_tlast`` is set on the last beat,
position (2H + 1, 2W + 1), and on no other. For H = W = 1 the 16 beats are the
ones below.

+-----------+---------+--------------------------------------------------------------+
| Beats     | Block   | Positions (row, column)                                      |
+===========+=========+==============================================================+
| 0 to 3    | (0, 0)  | (0, 0), (0, 1), (1, 0), (1, 1)                               |
+-----------+---------+--------------------------------------------------------------+
| 4 to 7    | (1, 0)  | (2, 0), (2, 1), (3, 0), (3, 1)                               |
+-----------+---------+--------------------------------------------------------------+
| 8 to 11   | (0, 1)  | (0, 2), (0, 3), (1, 2), (1, 3)                               |
+-----------+---------+--------------------------------------------------------------+
| 12 to 15  | (1, 1)  | (2, 2), (2, 3), (3, 2), (3, 3), with ``res_tlast`` on beat   |
|           |         | 15                                                           |
+-----------+---------+--------------------------------------------------------------+

- ``res_tdata``, ``res_tvalid`` and ``res_tlast`` come from flops.
  ``res_tvalid`` is low during the core reset.
- Once ``res_tvalid`` is high, ``res_tdata`` and ``res_tlast`` hold until the
  beat is taken.

7. Back-pressure
================

Either side of every stream may stall it at any time, for any number of cycles.
The outcome at each port is listed below. No stall loses, repeats or reorders a
transfer.

+-----------+------------------------+----------------------------------------------------------------+
| Stream    | Stalled by             | Outcome                                                        |
+===========+========================+================================================================+
| ``act_``  | engine, ``act_tready`` | While the feeder's three beat places are full, while it waits  |
|           | low                    | for export credits or for a weight set or is held by result    |
|           |                        | back-pressure, while it computes a new layer's beat count,     |
|           |                        | outside a layer and in reset. There is no timeout.             |
+-----------+------------------------+----------------------------------------------------------------+
| ``act_``  | source, ``act_tvalid`` | The engine waits. A gap costs throughput only.                 |
|           | low                    |                                                                |
+-----------+------------------------+----------------------------------------------------------------+
| ``wgt_``  | engine, ``wgt_tready`` | For the whole of a layer and during the core reset.            |
|           | low                    |                                                                |
+-----------+------------------------+----------------------------------------------------------------+
| ``wgt_``  | source, ``wgt_tvalid`` | No effect. A partial load is legal.                            |
|           | low                    |                                                                |
+-----------+------------------------+----------------------------------------------------------------+
| ``res_``  | consumer,              | The output holds. The skid buffer and the hold registers fill, |
|           | ``res_tready`` low     | export credits stop returning, the feeder stops at the next    |
|           |                        | pixel that needs a credit and ``act_tready`` falls once the    |
|           |                        | feeder is full. The tiles stop within three cycles of the      |
|           |                        | feeder. The stream resumes when ``res_tready`` returns.        |
+-----------+------------------------+----------------------------------------------------------------+
| ``res_``  | engine, ``res_tvalid`` | Before the last group, while a block is not yet complete, and  |
|           | low                    | in reset.                                                      |
+-----------+------------------------+----------------------------------------------------------------+
| AHB-Lite  | another slave,         | The address phase waits. No effect on the engine.              |
|           | ``ahb_hready`` low     |                                                                |
+-----------+------------------------+----------------------------------------------------------------+
| AHB-Lite  | engine,                | Only in the first cycle of an ERROR response.                  |
|           | ``ahb_hreadyout`` low  |                                                                |
+-----------+------------------------+----------------------------------------------------------------+

8. Resets
=========

8.1 Minimum lengths and timing
------------------------------

The two resets are independent, and either may be applied alone or both
together. Both act synchronously inside the engine, so the clock of each must
run while it is asserted. Their minimum lengths are given below with the reason
each is long enough.

+--------------+------------------+------------------------------------------------------------------+
| Reset        | Minimum          | Why it is long enough                                            |
+==============+==================+==================================================================+
| ``rst_n``    | 8 ``clk`` cycles | The internal reset is high for as many ``clk`` edges as          |
|              |                  | ``rst_n`` is low, to within the one edge that sampling an        |
|              |                  | asynchronous change can lose, so 8 cycles give every unit at     |
|              |                  | least 7 reset edges, the copies registered in the tiles, banks   |
|              |                  | and result stream included. One edge clears each reset flop, and |
|              |                  | every pipeline valid bit is either reset or loaded from one that |
|              |                  | is. Seven ns also span at least two ``hclk`` edges, so the       |
|              |                  | synchronized core reset is certain to reach BUSY. The            |
|              |                  | synchronizers are not reset and sample throughout, so ``req_c``  |
|              |                  | holds the current ``req_h`` when the core leaves reset.          |
+--------------+------------------+------------------------------------------------------------------+
| ``hresetn``  | 3 ``hclk``       | One clean edge clears ``req_h``, REFUSED and the bus state. A    |
|              | cycles, released | START completed in the last ``hclk`` cycle before ``hresetn``    |
|              | on an ``hclk``   | still starts a layer, because ``req_h`` is high for a full       |
|              | edge             | cycle. The core sets ``busy_c`` within about 4 ``clk`` cycles of |
|              |                  | that, and ``busy_h`` needs up to three ``hclk`` edges more to    |
|              |                  | show it. With 3 cycles of reset, the first transfer after it     |
|              |                  | completes no earlier than the fifth edge after the START, when   |
|              |                  | BUSY already reads 1, so a START in it is refused.               |
+--------------+------------------+------------------------------------------------------------------+

The stream ports follow ``rst_n`` at the rising ``clk`` edges listed below,
counted from the change of ``rst_n``. Each count is one edge later when
``rst_n`` changes too close to an edge to be sampled at it.

+-----------------+--------+--------------------------------------------------------------------+
| Event           | Edge   | Effect                                                             |
+=================+========+====================================================================+
| ``rst_n`` falls | 3rd    | ``act_tready`` and ``wgt_tready`` go low. The last ``act_`` and    |
|                 | (4th   | ``wgt_`` beats can be taken at this edge, one edge before the      |
|                 | before | feeder and loader are reset. Such a ``wgt_`` beat is written, and  |
|                 | release| an ``act_`` beat belongs to the layer that the reset aborts.       |
|                 | 1.5)   | Before release 1.5, a ``wgt_`` beat taken at the 4th edge is not   |
|                 |        | written.                                                           |
+-----------------+--------+--------------------------------------------------------------------+
| ``rst_n`` falls | 5th    | ``res_tvalid`` goes low. The last ``res_`` beat can be taken at    |
|                 |        | this edge.                                                         |
+-----------------+--------+--------------------------------------------------------------------+
| ``rst_n`` rises | 3rd    | The internal reset ends. The feeder, loader, sequencer and core    |
|                 |        | control work from the 4th edge, and the tiles, banks and result    |
|                 |        | stream from the 5th.                                               |
+-----------------+--------+--------------------------------------------------------------------+
| ``rst_n`` rises | 4th    | ``wgt_tready`` rises, so a waiting ``wgt_`` beat is taken at the   |
|                 |        | 5th edge.                                                          |
+-----------------+--------+--------------------------------------------------------------------+

8.2 What each reset clears and keeps
------------------------------------

The state of the engine is cleared or kept by each reset as below.

+----------------------------------------------------+------------------------+------------------------+
| State                                              | ``rst_n``              | ``hresetn``            |
+====================================================+========================+========================+
| Core control (state, ``armed``, ``ack_c``,         | Cleared, the layer is  | Kept, the layer runs   |
| ``busy_c``) and a running layer                    | aborted                | to its end             |
+----------------------------------------------------+------------------------+------------------------+
| Feeder beats, mask, counters and export credits    | Cleared                | Kept                   |
+----------------------------------------------------+------------------------+------------------------+
| Sequencer, skid buffer and output register         | Cleared                | Kept                   |
| control, ``res_tvalid``                            |                        |                        |
+----------------------------------------------------+------------------------+------------------------+
| Tile control (``in_valid``, product valid, export  | Cleared                | Kept                   |
| slot occupancy and read position)                  |                        |                        |
+----------------------------------------------------+------------------------+------------------------+
| Weight SRAM contents                               | Kept                   | Kept                   |
+----------------------------------------------------+------------------------+------------------------+
| Weight write pointer                               | Word 0                 | Kept                   |
+----------------------------------------------------+------------------------+------------------------+
| Weight set loaded flags                            | Cleared                | Kept                   |
+----------------------------------------------------+------------------------+------------------------+
| Tile weight slots, products, window and slot data, | Kept but unused until  | Kept                   |
| bank SRAMs and hold registers                      | rewritten              |                        |
+----------------------------------------------------+------------------------+------------------------+
| ``req_h``                                          | Kept                   | Cleared                |
+----------------------------------------------------+------------------------+------------------------+
| REFUSED                                            | Kept                   | Cleared                |
+----------------------------------------------------+------------------------+------------------------+
| SHAPE                                              | Kept                   | Kept                   |
+----------------------------------------------------+------------------------+------------------------+
| AHB-Lite bus state                                 | Kept                   | Cleared                |
+----------------------------------------------------+------------------------+------------------------+
| NONZERO and CYCLES, from release 1.1               | Kept. A layer aborted  | Cleared to 0. A layer  |
|                                                    | by the reset is not    | running across the     |
|                                                    | reported               | reset is not reported  |
+----------------------------------------------------+------------------------+------------------------+
| FRAMING, from release 1.4                          | Kept. From release     | Cleared to 0. A layer  |
|                                                    | 1.5, 0 after an        | still running when the |
|                                                    | aborted layer (Section | reset ends shows its   |
|                                                    | 8.3)                   | flag again             |
+----------------------------------------------------+------------------------+------------------------+
| Layer counts held in the core, from release 1.1    | Kept                   | Kept                   |
+----------------------------------------------------+------------------------+------------------------+
| Synchronizers                                      | Not reset              | Not reset              |
+----------------------------------------------------+------------------------+------------------------+

8.3 Each reset alone in mid-traffic
-----------------------------------

A core reset (``rst_n``) alone has the effects below.

- The running layer is aborted. Result beats stop and that layer's ``res_tlast``
  never comes, unless its beat is taken within the first 5 ``clk`` edges after
  ``rst_n`` falls, before the stream stops (Section 8.1). ``act_`` beats not yet
  taken stay with the source.
- ``act_tready``, ``wgt_tready`` and ``res_tvalid`` go low and come back as
  given in Section 8.1.
- The weight SRAMs keep their words. The write pointer returns to word 0, so a
  weight load cut by the reset is restarted from word 0.
- The register file is not reset, but BUSY reads 1 while the core is in reset,
  from at most 4 ``clk`` plus 3 ``hclk`` cycles after ``rst_n`` falls until at
  most 4 ``clk`` plus 3 ``hclk`` cycles after it rises. A START or a SHAPE write
  completed in that time is refused and sets REFUSED, and SHAPE keeps its value.
- A request that was high before BUSY showed the reset is discarded. This covers
  a running layer, a pending START and a START completed in the first cycles of
  the reset. Once the core leaves reset it acknowledges the request without
  starting a layer, and REFUSED is not set. BUSY falls no later than 11
  ``hclk`` cycles after ``rst_n`` rises. ``ack_c`` rises within 4 ns of the
  rise (Section 8.1), and a change that crosses within 1,000 ps through a
  two-flop synchronizer is seen at the 3rd ``hclk`` or 4th ``clk`` edge after
  it and acted on at the next. ``req_h`` therefore falls 10 ns later,
  ``ack_c`` 5 ns after that, and ``ack_h`` and BUSY 7.5 ns after that, 26.5 ns
  (10.6 ``hclk`` cycles) in all.
- SHAPE keeps its value, so the same layer can be started again by one START.
- From release 1.1, NONZERO and CYCLES keep their values, and a layer aborted
  by the reset is not reported. A layer whose ``res_tlast`` beat is taken at
  the 2nd to 5th ``clk`` edge after ``rst_n`` falls is not reported either. If
  the beat was taken before the fall while BUSY still reads 1, or at the 1st
  edge after it, the registers read either that layer's counts or the previous
  values, each whole (Nihal-TCE Specification, Section 9.5).
- From release 1.5, FRAMING reads 0 from the first read with BUSY at 0 after
  a reset that aborts a layer. In release 1.4 it reads either the aborted
  layer's flag as last shown or 0. From release 1.5 it reads either its value
  before or 0 where the layer's ``res_tlast`` beat is taken at one of the last
  3 ``clk`` edges before ``rst_n`` falls or at the 1st to 5th edge after it,
  and where the core takes a START at the 1st to 3rd edge after the fall
  (Nihal-TCE Specification, Section 9.6).

A fabric reset (``hresetn``) alone has the effects below.

- ``req_h``, REFUSED and the bus state are cleared. A START, STATUS or SHAPE
  write whose data phase ends on an edge at which ``hresetn`` is low has no
  effect.
- The core and the streams are not affected. A running layer runs to its end,
  and BUSY reads 1 through ``busy_h`` until its handshake completes.
- A START completed before the reset still starts its layer, with SHAPE as
  written, because the request is high for at least one ``hclk`` cycle and SHAPE
  is not cleared. BUSY reads 1 from the first transfer after the reset until the
  layer ends.
- From release 1.1, NONZERO and CYCLES are cleared to 0 and read 0 until a
  layer started after the reset completes. A layer running across the reset
  is not reported, because its acknowledge finds the request cleared.

8.4 Both resets together
------------------------

The effects add. The layer is aborted, ``req_h`` and REFUSED are cleared, and
SHAPE and the weight words are kept. With ``req_h`` cleared, the core finds no
request when it leaves reset and waits, armed, for the next START. The order in
which the two resets end is free. A START written after ``hresetn`` has ended is
refused while BUSY still reads the core reset, and is run once BUSY reads 0. From
release 1.1, NONZERO and CYCLES read 0 until a layer started after both resets
completes.

8.5 First cycle after a reset
-----------------------------

The outcome of a transfer offered in the first cycle after each reset ends is
given below.

+-------------+--------------------+------------------------------------------------------------------+
| Reset ends  | Offered            | Outcome                                                          |
+=============+====================+==================================================================+
| ``hresetn`` | AHB-Lite transfer  | Completes normally with zero wait states, or ERROR if not a      |
|             |                    | word. BUSY reads the core's state, a core reset in progress      |
|             |                    | included, and a START is accepted if BUSY is 0 and SHAPE is      |
|             |                    | legal.                                                           |
+-------------+--------------------+------------------------------------------------------------------+
| ``rst_n``   | ``wgt_`` beat      | Waits with ``wgt_tready`` low, is taken at the 5th rising        |
|             |                    | ``clk`` edge after ``rst_n`` rises (Section 8.1) and is written  |
|             |                    | to word 0.                                                       |
+-------------+--------------------+------------------------------------------------------------------+
| ``rst_n``   | ``act_`` beat      | Waits until a layer starts.                                      |
+-------------+--------------------+------------------------------------------------------------------+
| ``rst_n``   | ``res_tready``     | No effect. ``res_tvalid`` is low until a layer streams results.  |
+-------------+--------------------+------------------------------------------------------------------+
| ``rst_n``   | START              | Refused with REFUSED set while BUSY still reads the core reset,  |
|             |                    | up to 4 ``clk`` plus 3 ``hclk`` cycles after ``rst_n`` rises.    |
|             |                    | Once BUSY reads 0 a START is accepted and runs, so software      |
|             |                    | polls BUSY after a core reset before it starts a layer.          |
+-------------+--------------------+------------------------------------------------------------------+

9. Concurrent requests
======================

Where two requests can meet on one address or resource, the outcome is fixed as
below.

+----------------------------------------------+------------------------------------------------------+
| Case                                         | Outcome                                              |
+==============================================+======================================================+
| START while BUSY                             | Refused, REFUSED set. The running layer is not       |
|                                              | disturbed.                                           |
+----------------------------------------------+------------------------------------------------------+
| START with an illegal shape                  | Refused, REFUSED set, nothing starts.                |
+----------------------------------------------+------------------------------------------------------+
| SHAPE write while BUSY                       | Ignored, REFUSED set.                                |
+----------------------------------------------+------------------------------------------------------+
| START or SHAPE write while the core is in    | Refused, REFUSED set, because BUSY reads 1 (Section  |
| reset                                        | 8.3).                                                |
+----------------------------------------------+------------------------------------------------------+
| SHAPE write followed at once by START        | The START is checked against, and the core captures, |
|                                              | the new value.                                       |
+----------------------------------------------+------------------------------------------------------+
| Write of 1 to REFUSED after a refused        | REFUSED is set and cleared only by transfers, which  |
| transfer                                     | take effect in order, so the last one wins.          |
+----------------------------------------------+------------------------------------------------------+
| Non-word transfer to any register            | ERROR, no effect. A non-word START neither starts a  |
|                                              | layer nor sets REFUSED.                              |
+----------------------------------------------+------------------------------------------------------+
| Reads, STATUS writes, CTRL writes of 0 and   | As when idle.                                        |
| writes to INFO or unused offsets during a    |                                                      |
| layer                                        |                                                      |
+----------------------------------------------+------------------------------------------------------+
| ``wgt_`` beat during a layer                 | Not taken until the layer ends, then written at the  |
|                                              | pointer.                                             |
+----------------------------------------------+------------------------------------------------------+
| ``wgt_`` beat in the cycle the core accepts  | Taken only if ``wgt_tready`` was high, and then      |
| a start                                      | written before the layer's first weight read.        |
+----------------------------------------------+------------------------------------------------------+
| ``wgt_tlast`` beat and core reset            | Either returns the pointer to word 0.                |
+----------------------------------------------+------------------------------------------------------+
| ``act_`` beats beyond the layer's count      | Not taken. They begin the next layer.                |
+----------------------------------------------+------------------------------------------------------+
| ``res_tready`` low at any time, including at | The stream holds, and nothing is lost or repeated    |
| a row change, at a group change and in the   | (Section 7).                                         |
| last row                                     |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Core reset with a START pending or a layer   | The start is discarded without REFUSED and BUSY      |
| running                                      | falls (Section 8.3).                                 |
+----------------------------------------------+------------------------------------------------------+
| Fabric reset right after a START             | The layer runs with the shape in SHAPE, and BUSY     |
|                                              | reads 1 from the first transfer after the reset      |
|                                              | until the layer ends.                                |
+----------------------------------------------+------------------------------------------------------+
| Fabric reset on the edge that ends a write's | The write has no effect, and no layer starts.        |
| data phase                                   |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Both resets released in either order         | Free. A START is refused while BUSY still reads the  |
|                                              | core reset.                                          |
+----------------------------------------------+------------------------------------------------------+
| Read of NONZERO or CYCLES at the end of a    | From release 1.1. The values of the layer before     |
| layer, while the register file takes the     | while BUSY reads 1, whole, and the new counts from   |
| layer's counts                               | the first read with BUSY at 0. Never a mix of old    |
|                                              | and new bits.                                        |
+----------------------------------------------+------------------------------------------------------+
| Write to NONZERO or CYCLES                   | From release 1.1. Ignored with OKAY, and REFUSED is  |
|                                              | not set.                                             |
+----------------------------------------------+------------------------------------------------------+

10. Tile ports
==============

The tile ``tce_tile`` is hardened once and placed 16 times, with no parameter
override and no tile number. Its ports are listed below for the integration of
the top. The token bus, the weight bus and ``reset`` are registered inside the
tile before use, and ``exp_advance`` acts on the slot control at the end of the
cycle in which it is high. Every output comes from a flop, except ``exp_data``,
which comes from local flops through a multiplexer. All pins are on M5, and the
edge is given for orientation R0. The port budgets are derived in the Nihal-TCE
Specification, Section 16.8.

+-----------------+------+-------+--------+----------------------------------------------------------------+
| Port            | Dir  | Width | Edge   | Description                                                    |
+=================+======+=======+========+================================================================+
| ``clk``         | in   | 1     | south  | Core clock. The tile's own tree of about 200 ps starts here.   |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``reset``       | in   | 1     | south  | Active-high synchronous core reset from the top, registered    |
|                 |      |       |        | once in the tile before use.                                   |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_valid``   | in   | 1     | south  | Token present.                                                 |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_act``     | in   | 8     | south  | Signed activation.                                             |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_slot``    | in   | 4     | south  | Channel within the group.                                      |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_set``     | in   | 1     | south  | Weight set.                                                    |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_start``   | in   | 1     | south  | First token of the layer.                                      |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_row``     | in   | 1     | south  | First token of a row, and the flush token.                     |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_pixel``   | in   | 1     | south  | First token of any other pixel.                                |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``tok_zero``    | in   | 1     | south  | No product.                                                    |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``wbus_we``     | in   | 1     | south  | Weight write strobe of this tile.                              |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``wbus_set``    | in   | 1     | south  | Weight set of the write.                                       |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``wbus_slot``   | in   | 4     | south  | Slot of the write.                                             |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``wbus_data``   | in   | 128   | south  | Kernel word, one cycle after its strobe. The top connects      |
|                 |      |       |        | weight bus t mod 4 to tile t.                                  |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``exp_valid``   | out  | 1     | south  | Head export entry occupied.                                    |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``exp_data``    | out  | 128   | south  | Upper block of the head entry while the half pointer is 0,     |
|                 |      |       |        | lower block while it is 1.                                     |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``exp_advance`` | in   | 1     | south  | Advances the half pointer, and pops the head entry after its   |
|                 |      |       |        | lower block, at the end of the cycle.                          |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``scan_en``     | in   | 1     | south  | Scan enable, and test enable of every clock gate.              |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``scan_in``     | in   | 15    | north  | Chain inputs.                                                  |
+-----------------+------+-------+--------+----------------------------------------------------------------+
| ``scan_out``    | out  | 15    | north  | Chain outputs, tied low in the RTL until the chains are        |
|                 |      |       |        | stitched.                                                      |
+-----------------+------+-------+--------+----------------------------------------------------------------+

Tiles in the south row are placed in MX, which turns the south edge north toward
the spine and the north edge toward the macro's south edge. The token and weight
buses and the export handshake are described in the Nihal-TCE Specification,
Sections 3 to 7.
