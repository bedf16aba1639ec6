Words sent without a credit into a full FIFO
============================================

Run ``bench-overflow-1``: the ``overrun`` run of the top testbench (seed 8)
on the frozen RTL (commit ``6297e9c``) with the testbench of commit
``a2af528``, in the simulator through ``make bench`` and in the sign-off
bench check (``signoff run signoff/rob_top.toml --only bench``).

The review's finding R2-5 was fixed, but no run had sent a word without a
credit into a full partition FIFO. The earlier ``errors`` run sends a write
without credits only while the FIFO drains, so its words always found room.

What the specification requires
-------------------------------

*Lobster-ROB interface*, section "Protocol errors", gives the outcome. A word
of an in-window write that finds the FIFO full is dropped and its credit is
returned. The write stays framed, its later words are dropped with their
credits, and it is closed as a cut write. A cut write whose sop word entered
the FIFO is closed by an abort, so the top frees its slot. One that stored no
sop word leaves no trace beyond its credits. Section "Words and credits" adds
that a sender that overran its credits gets back exactly what it spent. The
specification does not say whether the later words of such a write count as
protocol errors again when they too find the FIFO full, so the run accepts
one count per word sent without a credit at most.

How the FIFO is filled
----------------------

Ports 1 to 7 send cut writes (beats 0 and 1, then the next sop) in group 0
without pause. The claim unit of group 0 serves the ports round-robin and
makes at most one claim every two core cycles, so port 0, which also sends
cut writes in group 0, gets one claim in 16 core cycles while its sender
offers one word every 4. Its FIFO fills, and from then on one entry is freed
at a time. A good write then takes the last credits as they come back, and
the overrun write follows at once:

- twice, a whole write with no credit at all, after 32 and 35 cut writes,
- twice, a write whose words 0 and 1 go on credits and words 2 and 3 without.

The testbench checks its own premise at the first word sent without a credit.
The sender must hold no credit, and no credit may have come back since its
last credited beat. The check ends with that word's second beat, so a credit
for an entry freed in the half cycle before the word is judged would not be
seen. The FREED count below shows that this did not happen for the whole
writes.

Checks and results
------------------

Every check passed::

   whole write without credit: port 0 protocol errors up by 33, 32 of them for the cut writes
   words 2 and 3 without credit: port 0 protocol errors up by 33, 32 of them for the cut writes
   whole write without credit after 35 cut writes: port 0 protocol errors up by 36, 35 of them for the cut writes
   words 2 and 3 without credit after 35 cut writes: port 0 protocol errors up by 36, 35 of them for the cut writes
   overrun: 2602 cut writes freed, 134 on port 0
   run overrun: 7331 cycles, 2614 copies sent, 0 retries, 8 writes delivered
   BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Expected
     - Seen
   * - good write stored ahead of the overrun, delivered with its own data
     - 4 of 4
     - 4 of 4
   * - overrun write delivered before it is sent again on credits
     - never
     - never
   * - port 0 protocol errors per overrun write
     - 1 to 4 (whole), 1 to 2 (tail)
     - 1 each
   * - port 0 accepted, CRC error, duplicate, out of window per trial
     - 1, 0, 0, 0
     - 1, 0, 0, 0
   * - FREED over the run: every stored sop word claimed and freed, the two
       tail overruns by their aborts, the whole-write overruns not at all
     - 2,604
     - 2,604
   * - HELD_DUP and LATE
     - 0
     - 0
   * - sender credits at rest on every port, and never above 14
     - 14
     - 14
   * - SLOTS of flows 0 to 7 at rest
     - 0
     - 0
   * - overrun writes sent again on credits
     - delivered
     - delivered

The design behaves as specified, and it counts exactly one protocol error for
each overrun write. Seeds 1 to 12 all pass. The run takes 0.25 s in the
simulator, and the sign-off bench check passed all ten runs in 41 s with the
build.

What the run catches
--------------------

We put four faults, one at a time, into a copy of the partition's write
control outside the repository and ran ``overrun``, ``errors`` and
``saturation`` on each. Only the new run caught the first three:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Fault
     - ``overrun``
     - ``errors``, ``saturation``
   * - a word that finds the FIFO full is written anyway
     - fails (overrun write delivered, counter off)
     - pass
   * - no credit returned for a word dropped at a full FIFO
     - fails (12 credits at rest)
     - pass
   * - the overrun not counted as a protocol error
     - fails (counter off by 1)
     - pass
   * - later words kept after the overrun
     - passes
     - pass

The fourth fault stores a later word only if an entry was freed during the
write. The top then drops that word or closes the write as cut, so nothing
differs at the ports in this run.

Not checked
-----------

The run also passes in four-state simulation (seed 8). The gate-level runs,
coverage and the mutant check of the sign-off command were not repeated with
the new run.
