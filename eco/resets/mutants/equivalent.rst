.. ==========================================================================
.. equivalent.rst : reset mend mutants that no bench run can catch
.. ==========================================================================

==========================================
Release 1.5 Reset Mends, Uncaught Mutants
==========================================

Every patch in this folder and in ``framing/`` is one mutant of the release
1.5 copy. ``make rs-mutants`` runs each through the bench and accepts a
mutant that no run catches only when it is named below. A mutant named here
that a run does catch fails the target.

1. Equivalent mutants
=====================

``reset_next`` is the inverted output of the core reset synchronizer, and
``reset`` is the same signal registered once more. At every ``clk`` edge at
which ``reset`` is 1, ``reset_next`` is therefore 1 too, except at the last
edge of each internal reset, the 3rd edge after ``rst_n`` rises, and at the
first edge after power-up, where both start from arbitrary values. The two
mutants below drop ``reset`` from a clear that also holds ``reset_next``, so
they differ from the design at those edges alone.

+-----------------------------+-------------------------------------------------------------+
| Mutant                      | Reason                                                      |
+=============================+=============================================================+
| ``feeder_ready_reset_lost`` | At the last edge of the internal reset the mutant loads     |
|                             | ``act_tready`` with ``ready_next`` instead of 0. The edge   |
|                             | before it had ``reset`` at 1, which cleared ``unreceived``  |
|                             | and ``count_bits``, and ``reset_next`` at 1, which cleared  |
|                             | ``act_tready``. With no beat taken and no count running,    |
|                             | ``ready_next`` is ``unreceived > 0``, which is 0, so both   |
|                             | designs load 0. The 8 ``clk`` cycles of ``rst_n`` give the  |
|                             | internal reset at least 7 edges, so that edge before always |
|                             | exists.                                                     |
+-----------------------------+-------------------------------------------------------------+
| ``feeder_flag_reset_lost``  | At the last edge of the internal reset the mutant keeps     |
|                             | ``framing`` unless a beat with a framing error is taken.    |
|                             | ``reset_next`` cleared the flag at the edge before, and     |
|                             | ``act_tready`` was 0 at it, so no beat is taken and the     |
|                             | flag stays 0, as in the design.                             |
+-----------------------------+-------------------------------------------------------------+

At power-up both mutants differ from the design only while the synchronizer
still holds its start value, before ``reset_next`` has first risen. This is
at most the first two ``clk`` edges after ``rst_n`` falls, at which the port
rules still allow a beat to be taken, and the flag is cleared by
``reset_next`` at the 3rd edge at the latest. A sample of the flag taken
before that edge reaches FRAMING only where the rules for both resets allow
any value, because ``hresetn`` holds ``framing_h`` at 0 and ``busy_seen``
clears with it, so that the first load after ``hresetn`` takes a sample from
the last ``hclk`` edge of ``hresetn`` or later.
