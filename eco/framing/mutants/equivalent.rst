.. ==========================================================================
.. equivalent.rst : framing mutants that no bench run can catch
.. ==========================================================================

=============================================
Release 1.4 Framing Check, Uncaught Mutants
=============================================

Every patch in this folder is one mutant of the lines that release 1.4 adds
for the framing check. ``make fr-mutants`` runs each through the bench and
accepts a mutant that no run catches only when it is named below. A mutant
named here that a run does catch fails the target, so the list cannot grow
stale.

1. Equivalent mutant
====================

The mutant below changes no output of the RTL.

+-----------------------+-----------------------------------------------------------------+
| Mutant                | Reason                                                          |
+=======================+=================================================================+
| ``feeder_reset_lost`` | The core reset no longer clears ``framing``. The flag reaches   |
|                       | the ports only through ``u_framing_sync`` and ``framing_h``,    |
|                       | which loads at an ``hclk`` edge only when ``busy_c`` was 1 at   |
|                       | the two samples before it. The flag is sampled at the same      |
|                       | edges as ``busy_c``, so a load takes a flag that was sampled    |
|                       | while ``busy_c`` was 1 and one ``hclk`` period (2.5 ns) after   |
|                       | another sample of 1. The reset clears ``busy_c`` at the same    |
|                       | edge at which it would clear the flag, and ``busy_c`` stays 0   |
|                       | until the edge E that accepts the next request. ``layer_start`` |
|                       | clears the flag at E + 1 in both designs, so the two flags      |
|                       | differ only from the reset to E + 1, and no sample from that    |
|                       | time is ever loaded. Before the first core reset both designs   |
|                       | hold the same start value, so the argument holds at power-up as |
|                       | well, whatever ``hresetn`` does (Section 3).                    |
+-----------------------+-----------------------------------------------------------------+

2. Mutant within the choice of the specification
================================================

The mutant below changes FRAMING, but only in cases where the Nihal-TCE
Specification, Section 9.6, allows either value. It is not equivalent, and
no test that follows the specification can catch it.

+--------------------------+--------------------------------------------------------------+
| Mutant                   | Reason                                                       |
+==========================+==============================================================+
| ``regfile_busy_stuck_1`` | ``framing_h`` also loads at the one ``hclk`` edge after      |
|                          | ``busy_h`` falls, while ``busy_seen`` is still 1. After a    |
|                          | layer that ends normally the synchronized flag equals        |
|                          | ``framing_h`` there, because the last beat is taken at least |
|                          | 17 ``clk`` cycles before ``busy_c`` falls. It differs in two |
|                          | cases. A core reset that aborts a layer clears the flag and  |
|                          | ``busy_c`` at one edge, and the mutant then shows 0 where    |
|                          | the design keeps the aborted layer's flag. The reset table   |
|                          | allows either. ``hresetn`` that ends at that edge, after the |
|                          | layer's ``busy_c`` fell during it, lets the mutant show the  |
|                          | layer's flag where the design keeps 0. The table covers a    |
|                          | layer that runs on after ``hresetn``, not one that ends      |
|                          | while it is asserted.                                        |
+--------------------------+--------------------------------------------------------------+

3. Both resets at power-up
==========================

``hresetn`` is not always still asserted at the last ``hclk`` edge that
could load a sample from before the first core reset. At the minimum reset
lengths it can end first. With ``hclk``
edges at 2.734, 5.227 and 7.720 ns during ``hresetn``, the first ``clk`` edge
at 2.885 ns and ``rst_n`` falling at 3.028 ns, ``busy_c`` and the flag are
cleared at 6.885 ns, and ``framing_h`` loads at 10.213 ns, after ``hresetn``,
the flag sampled at 5.227 ns. The mutant stays equivalent, because the design
loads the same sample, but release 1.4 itself then shows a flag from before
the resets. From a start state with ``busy_c``, the flag and their
synchronizer stages at 1, the first STATUS read after ``hresetn`` returns
0x5.

The release 1.4 testbench cannot show this. Its runs hold ``rst_n`` low from
time zero, before the first ``clk`` edge, and ``hresetn`` for four ``hclk``
edges, so every sample from before the core reset has passed when
``hresetn`` ends, and they start from the simulator's unknown state rather
than a random one. The release 1.5 testbench catches it on the release 1.4
RTL in two runs. ``reset_power_up`` uses this timing from random start
states, and fails for seeds 116, 155 and 388 (``make rs-power-up-before``).
``reset_framing`` repeats the timing, and 25 others, from a layer held with
FRAMING at 1, and fails wherever the 3rd ``clk`` edge of ``rst_n`` comes less
than about 3.5 ns before the last ``hclk`` edge of ``hresetn``.
