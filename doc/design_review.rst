Design review
=============

The plan of Lobster-ROB was reviewed before design work against the
requirements alone. The reviewers worked concrete cases through it and
reported the faults that they could show. The fixes are now part of the
design, as described in *Lobster-ROB specification* and
*Lobster-ROB interface*. No run has been made yet, so each check below is
planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 29 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A late copy of a delivered write passes a partition's filter before the
       new head reaches it, finds its slot freed by the pick and claims it.
       Sixteen writes later it is delivered in place of S+16, and the real
       S+16 is dropped as a held duplicate but acked.
     - serious
     - The top repeats the window check at the claim against its own head,
       with a bypass for a head advance in the same cycle. The filter is only
       an early drop.
     - Errors run of the top testbench (a second copy on another port and on
       the same port, beat 0 at every cycle from 0 to 16 after the first
       copy's last beat), and the message model.
     - planned
   * - DR-2
     - A reset of one domain in the middle of a write leaves the FIFO pointers
       apart, so stale entries are forwarded or replayed, credits are returned
       for entries that were not freed, and the claim of the interrupted write
       is not released. Link framing errors strand claims the same way.
     - serious
     - Either reset clears both FIFO pointers, each side seeing the other's
       reset through its own synchronizer. Credits come back only when both
       sides are out of reset. A write whose sop word has left the FIFO and
       that cannot complete is closed by an abort, also used for all link
       protocol errors.
     - Resets run of the top testbench (each reset alone at its minimum length
       in each cycle of a write, eight ports at line rate), directed cases in
       the errors run, and the message model.
     - planned
   * - DR-3
     - Dividers that are never reset keep an unknown count in a four-state
       simulation, so the divided clocks never toggle and their domains never
       leave reset.
     - serious
     - During a full reset the ``div_sync`` pulse loads the divider counts
       directly. A full reset, with its pulse, is required after scan shift.
     - Four-state divider simulation from time zero with all resets low and no
       pulse, then one pulse. Both divided clocks are known and in the sync
       phase within eight core cycles, with no short phase. Repeated after a
       scan shift of random data.
     - planned
   * - DR-4
     - With the ack released after the second delivery beat is accepted, four
       transport stages and a registered sender, the single-flow loop is 34
       cycles, or 2.125 cycles per write against 2.
     - serious
     - The ack leaves once the bank reads are issued and the head broadcast has
       reached every partition. At most one transport stage is added. The loop
       is derived in the specification (28 of 32 cycles planned).
     - Single-flow run of the top testbench with a registered sender and the
       ack return delay as a setting, ``single_flow_cycles_per_write`` at most
       2.0.
     - planned
   * - DR-5
     - ``rst_quarter_n`` through a two-flop synchronizer makes the first AHB
       write after reset meet registers still in reset, and it is answered
       OKAY and lost. Accesses to a domain in reset were also answered OKAY.
     - serious
     - ``rst_quarter_n`` is synchronous to ``clk_quarter`` with a timed
       removal and no synchronizer. An access to a core or half register whose
       domain is in reset gets ERROR.
     - AHB and resets runs of the top testbench (a write in the first quarter
       cycle after each reset ends, alone and together, then a readback).
     - planned
   * - DR-6
     - The latency table started at a capture edge and ended at the launch of
       ``dlv_valid``, one edge before the first beat is accepted. Four
       transport stages then give 14 cycles against 13.
     - serious as budgeted
     - Latency is counted from the edge that captures the last link beat to
       the edge at which the first delivery beat is accepted. The table is
       recounted that way (10 cycles with one transport stage).
     - Latency run of the top testbench, with one monitor sampling ``lnk*``
       and ``dlv*`` on ``clk_core``.
     - planned
   * - DR-7
     - On the balanced tree the divider registers would sit about 385 ps
       before the other ``clk_core`` registers. Phase enables taken from their
       count would carry that skew, ``div_sync`` would fail the port-register
       clock check, and a scan chain through them would have 400 ps of shift
       hold.
     - serious
     - The divider registers sit on an early branch, exempt from the
       ``clk_core`` target, and drive only the clock muxes. The phase enables
       come from a separate counter on the balanced tree, and ``div_sync`` is
       captured once in a balanced register that feeds both. A lockup latch
       follows the divider registers in the chain, and the clock unit sits at
       the die centre.
     - Placed timing reports of the divider branch after the top's clock tree
       (latency at the divider clock pins, ``clk_core`` skew, min-delay paths
       from the divider registers, which reach clock pins only), checked again
       by flat timing in the first full pass.
     - planned
   * - DR-8
     - The partition signs off its crossings with an ideal 119 ps offset at its
       pin and OCV on its 150 ps trees only. Flat, OCV acts on about 565 and
       684 ps, which costs about 47 ps of hold on core-to-half paths and the
       same setup on half-to-core paths, plus any pin offset error. The shared
       layout cannot be repaired from the top.
     - serious
     - The partition constraints add 50 ps of inter-clock uncertainty between
       ``clk_core`` and ``clk_half`` for the flat OCV difference and 30 ps for
       the pin offset. The top holds the offset at each partition's pins within
       30 ps of 119 ps.
     - Placed timing reports of the partition's crossing paths with the added
       uncertainty, checked again by flat timing at SS and FF with each
       instance's parasitics in the first full pass.
     - planned
   * - DR-9
     - The broadcast can write the head copy on the core edge that coincides
       with a ``clk_half`` edge. A multicycle hold exception on that path would
       let the filter read a mix of old and new bits and drop a good write.
     - minor
     - Core-to-divided hold on the head-copy path is a true check with no
       exception.
     - The exception list checked against the crossing list.
     - planned

Second review
-------------

A second review of the plan found five more cases, all in the clocks and the
resets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 29 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - A full reset of this block alone forces its divider counts, so a
       ``div_sync`` pulse during the reset has no lasting effect. Released out
       of phase, ``clk_quarter`` rises one core cycle after the neighbours'
       and ``clk_half`` is off too, so AHB inputs and flits are captured at the
       wrong edge. Nothing realigns them later.
     - serious
     - No functional reset forces a divider or the phase counter. Only the
       pulse loads them, directly during a full reset and by holding
       otherwise. One pulse is required in every full reset, at least 8 core
       cycles before the first reset is released.
     - Divider simulation with a full reset released in each of the four
       phases against a running sync phase, and the resets run of the top
       testbench.
     - planned
   * - R2-2
     - ``rst_half_n`` falls alone just before a core edge. The write pointer
       clears slightly before the read pointer, so the running read side sees
       a non-empty FIFO and takes a stale last-word entry with a good verdict.
       A write of three new words and one old word is delivered and acked.
     - serious
     - Both edges of ``rst_core_n`` and ``rst_half_n`` are synchronized. On a
       single reset the running side blocks its crossing first, and the
       resetting side clears only after that. The minimum reset lengths
       include this delay.
     - Resets run of the top testbench, with ``rst_half_n`` asserted at random
       offsets in each cycle of a transfer between the clocks.
     - planned
   * - R2-3
     - ``rst_half_n`` alone clears the FIFO and the link-side record of an open
       write, so no abort can follow. The top is not reset, the slot of the
       write stays claimed, each retry is a held duplicate, and the flow stops
       until ``rst_core_n``.
     - serious
     - The read side keeps ``rd_open``, which ``rst_half_n`` does not clear.
       When that reset clears the FIFO while ``rd_open`` is set, the read side
       sends the top an abort and the slot is freed.
     - Resets run of the top testbench (``rst_half_n`` alone in each cycle of a
       write, each flow reaching its last sequence number after retries).
     - planned
   * - R2-4
     - The link is idle with all credits at the sender when ``rst_core_n`` is
       pulsed alone. The partition then returns its full depth again, so the
       sender holds twice the depth, and under bank contention a legal beat
       overwrites an unread word.
     - serious
     - After ``rst_core_n`` alone only the credits of the entries that the
       reset discarded are returned, counted on ``clk_half``. The full depth is
       returned only after ``rst_half_n``, with which the sender's credit
       count is reset.
     - Resets run of the top testbench, with a check that the sender's
       credits plus the occupied entries never exceed the depth.
     - planned
   * - R2-5
     - An abort written as a FIFO entry uses an entry that no credit paid for.
       Each framing error then leaves the sender one credit more, and with a
       full FIFO the abort has no room and is lost, leaving the slot claimed.
     - serious
     - An abort uses no FIFO entry and returns no credit. The read side sends
       it when it reads the next sop while ``rd_open`` is set, or when the FIFO
       is empty, ``rd_open`` is set and the write side reports no open write.
     - Errors and resets runs of the top testbench (framing errors with a full
       and with a draining FIFO, the same credit check).
     - planned
