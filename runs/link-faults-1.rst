Link credits after a flipped sop or eop
=======================================

Run ``link-faults-1`` is the first run of the top testbench's ``link_faults``
test and of the whole bench on the partition's new write control (fault F-1
of the design review).

Cause
-----

The write control returned credits by the framing as it arrived. After a
framing error it closed the write, so the rest of the sender's write came as
beats with no open write, which returned nothing, and a sop on any beat
opened a new write whose word starts were credited. One flipped framing bit
therefore moved credits for good:

* eop set on beat 3 of an in-window write: the credits of beats 4 and 6 never
  came back (12 left of 14; after seven such faults the port stops until
  ``rst_half_n``);
* sop set on beat 1: the new write's word starts fell on the sender's beats 1,
  3, 5 and 7, so five credits came back for four (15 for a FIFO of 14).

The same cause lost three credits for an eop on beat 0 or 1, two for beat 2
or 3, one for beat 4 or 5, and gained one for a sop on beat 3, 5 or 7.

Fix
---

The partition frames the beats in eights as a rule-keeping sender sends them
(*Lobster-ROB interface*, sections "Words and credits" and "Protocol
errors"). A cut write keeps its frame to beat 7 and returns the credits of its
later words with their second beats, a sop on an odd beat of an open write
cuts it and starts nothing, and a frame that starts without sop is a cut
write. A sop inside the frame of a cut write starts a new frame, so the
partition takes up the sender's framing again at the next write.

Test
----

The testbench gets a reference model of the framing, which counts word slots
and protocol errors from the sop and eop bits on the wire, and the run
``link_faults`` (``+test=link_faults +seed=9``, in the top's and the
partition's bench) on port 0:

* both cases above and every single flip (eop set on beats 0 to 6, sop set on
  beats 1 to 7, sop cleared on beat 0, eop cleared on beat 7), each followed
  at once by the next write of its flow. Each case checks that the cut write
  is not delivered and its slot is free, the counters against the
  specification and the model, that the cut write is delivered when sent
  again, and that the sender holds exactly 14 credits at rest;
* 24 mixed faults, paced with the rest check after each, then the same 24 back
  to back, then 24 clean writes that must go out without waiting for a credit,
  in exactly 382 core cycles.

The sender's credits are held against the depth at every beat. The no-sop
shape's sender now spends the credits that the partition returns, and the
protocol-error expectations of the ``errors``, ``ahb`` and ``overrun`` runs
are exact.

Results
-------

On the previous write control (its file swapped into a copy of the tree)
``link_faults`` fails::

   BENCH FAIL cycle 236: port 0 holds 15 credits, above the FIFO depth of 14
   BENCH FAIL cycle 846: sop set on beat 1: port 0 holds 15 credits at rest, expected 14
   BENCH FAIL cycle 1075: eop set on beat 3: port 0 counter 4 went up by 5, expected 1 to 1
   BENCH FAIL cycle 1602: eop set on beat 3: port 0 holds 13 credits at rest, expected 14

and the port finally stops with no credit. On the new one it passes with
seeds 1 to 9::

   link faults: 54 protocol errors and 36 freed slots in the run, 24 writes at line rate in 382 cycles
   run link_faults: 11555 cycles, 174 copies sent, 0 retries, 108 writes delivered
   BENCH PASS

The sign-off command on the RTL (``--only lock,design,bench,mutants,coverage``,
as ``make function-top`` and ``make function-port`` run it):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines / branches)
     - Mutants (all / control)
   * - top
     - 11 runs, 14 of 14 items
     - 99.7% / 98.9%
     - 86.7% / 100%
   * - partition
     - 10 runs, 14 of 14 items (11 with ``overrun``, below)
     - 98.9% / 95.5%
     - 93.3% / 85.0%

The figures are unchanged: 16 writes per 32 cycles, latency 12, one flow 2.0
cycles per write.

Surviving mutants
-----------------

The partition's mutant check on the new write control left four mutants
alive. The previous write control left five, three of them the same.

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - Survivor
     - What it breaks
     - Now
   * - ``keep`` inverted where a frame starts (write control)
     - a word after an idle half cycle inside a write is dropped. The bench
       never paused inside a write except for credits.
     - killed: the ``errors`` run sends one write with an idle half cycle
       before each beat on every port
   * - ``!fifo_full`` stuck at 1 at the FIFO's write enable
     - a word that finds the FIFO full overwrites the oldest unread entry.
       The ``overrun`` trials filled the FIFO with cut writes only.
     - killed: a fifth ``overrun`` trial leaves a good write's word unread
       when the FIFO fills; ``overrun`` also joins the partition's bench
   * - ``fifo_full`` stuck at 0 (previous survivor too)
     - the same, through the pointer compare
     - killed once ``overrun`` joined the partition's bench
   * - ``st_data`` reads bit 8 set for ``st_sel`` 5 to 7
     - nothing at the top's ports: the top samples ``st_data`` only for a
       port-counter read, whose address phase has set ``st_sel`` to 0 to 4 a
       whole ``clk_quarter`` cycle before. A check at the partition's pins
       killed it, but the sign-off's design check refuses a bench that
       reaches inside the design.
     - stands, equivalent at the top's ports
   * - ``write_open`` not cleared by ``rst_half_n``
     - with ``iw_ready`` held low for the whole time that the read side sees
       the write side in reset (about 22 core cycles at the minimum
       ``rst_half_n``), the abort of an open write waits for the next sop
       word. The top never holds ``iw_ready`` low that long (longest seen: 18
       core cycles, in ``resets_alone``), so only a bench of the partition
       alone could show it.
     - stands, listed as a weakness of the bench

On the final tree the partition's check prints survivors 6 and 102 only, and
the top's bench passes all its runs. The top's own mutant check leaves four:
the filter's ``>= 2048``, which reads only bit 11, two arbiter orders that the
interface leaves free, and the full-reset flag inverted, which the two-state
bench cannot see because the load never changes a count in two states; the
divider simulation fails on it (*Divider simulation without the full-reset
exemption*).

