Lobster-ROB interface
=====================

Lobster-ROB takes posted writes on eight credit-based links and delivers them
in sequence order per flow on one 256-bit valid/ready port, with cumulative
acks to the transmit side and a 32-bit AHB-Lite register slave. This document
gives what is seen at the ports of ``rob_top`` and ``rob_port`` and at the
registers. The clocks, the sync phase and the reset order are described in
*Lobster-ROB specification*, sections "Clocks" and "Resets".

We number the ``clk_core`` rising edges E0, E1 and so on. ``clk_half`` rises at
the even edges and ``clk_quarter`` at every fourth edge of the sync phase. A
signal "in a cycle" is its value at the rising edge of its clock that ends the
cycle.

Ports of rob_top
----------------

``<n>`` is the port number, 0 to 7, and port ``n`` is served by partition
``u_port<n>``.

.. list-table::
   :header-rows: 1
   :widths: 24 7 6 14 49

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - 1.0 GHz from the PLL
   * - ``div_sync``
     - 1
     - in
     - ``clk_core``
     - sync pulse, high for one core cycle, sets the phase of the divided
       clocks
   * - ``rst_core_n``
     - 1
     - in
     - async
     - reset of the ``clk_core`` domain, active low
   * - ``rst_half_n``
     - 1
     - in
     - async
     - reset of the ``clk_half`` domain, active low
   * - ``rst_quarter_n``
     - 1
     - in
     - ``clk_quarter``
     - reset of the AHB registers, active low, synchronous like HRESETn
   * - ``scan_clk``
     - 1
     - in
     - 
     - 100 MHz scan shift clock
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 selects ``scan_clk`` at each clock root
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - 1 shifts the chains
   * - ``scan_in``
     - 8
     - in
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``scan_clk``
     - chain outputs
   * - ``lnk<n>_valid``
     - 1
     - in
     - ``clk_half``
     - a beat is present
   * - ``lnk<n>_sop``
     - 1
     - in
     - ``clk_half``
     - beat 0 of a write
   * - ``lnk<n>_eop``
     - 1
     - in
     - ``clk_half``
     - beat 7 of a write
   * - ``lnk<n>_data``
     - 64
     - in
     - ``clk_half``
     - data beat
   * - ``lnk<n>_hdr``
     - 64
     - in
     - ``clk_half``
     - header lane: header on beat 0, CRC on beat 7
   * - ``lnk<n>_credit``
     - 2
     - out
     - ``clk_half``
     - FIFO entries returned in this cycle, 0 to 3
   * - ``egr<n>_in``
     - 72
     - in
     - ``clk_half``
     - slice ``n`` of the transmit egress bus (north edge)
   * - ``egr<n>_out``
     - 72
     - out
     - ``clk_half``
     - the same slice, two ``clk_half`` cycles later (south edge)
   * - ``dlv_valid``
     - 1
     - out
     - ``clk_core``
     - a delivery beat is offered
   * - ``dlv_ready``
     - 1
     - in
     - ``clk_core``
     - the receiver takes the offered beat
   * - ``dlv_data``
     - 256
     - out
     - ``clk_core``
     - half of a write's 64 bytes
   * - ``dlv_addr``
     - 47
     - out
     - ``clk_core``
     - line address of the write, on both beats
   * - ``dlv_flow``
     - 5
     - out
     - ``clk_core``
     - flow, on both beats
   * - ``dlv_seq``
     - 12
     - out
     - ``clk_core``
     - sequence number, on both beats
   * - ``dlv_last``
     - 1
     - out
     - ``clk_core``
     - second beat of the write
   * - ``ack_valid``
     - 1
     - out
     - ``clk_core``
     - one-cycle cumulative ack
   * - ``ack_flow``
     - 5
     - out
     - ``clk_core``
     - flow of the ack
   * - ``ack_seq``
     - 12
     - out
     - ``clk_core``
     - last sequence number taken
   * - ``ahb_hsel``
     - 1
     - in
     - ``clk_quarter``
     - slave select
   * - ``ahb_haddr``
     - 32
     - in
     - ``clk_quarter``
     - address, bits 11:0 decoded
   * - ``ahb_htrans``
     - 2
     - in
     - ``clk_quarter``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - 1
     - in
     - ``clk_quarter``
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - ``clk_quarter``
     - must be 2 (32 bits)
   * - ``ahb_hburst``
     - 3
     - in
     - ``clk_quarter``
     - ignored
   * - ``ahb_hprot``
     - 4
     - in
     - ``clk_quarter``
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - ``clk_quarter``
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``clk_quarter``
     - the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``clk_quarter``
     - low to add a wait state
   * - ``ahb_hresp``
     - 1
     - out
     - ``clk_quarter``
     - 1 for ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - ``clk_quarter``
     - read data

Port timing
~~~~~~~~~~~

The budgets below hold in mode ``func``. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``lnk*``
     - south
     - ``clk_half``
     - 0.8 ns
     - 0.9 ns
   * - ``egr*``
     - north in, south out
     - ``clk_half``
     - 1.0 ns
     - 0.8 ns
   * - ``dlv*``, ``ack*``
     - north
     - ``clk_core``
     - 0.55 ns
     - 0.45 ns
   * - ``ahb*``
     - west
     - ``clk_quarter``
     - 1.8 ns
     - 1.6 ns

A port on a divided clock is timed against that clock at the boundary. The
partition budgets are derived from these and from the top's wire share,
and are kept in its sign-off configuration.

Ports of rob_port
-----------------

The eight partitions are identical and have no port number inside.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 16 53

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock from the top's tree
   * - ``clk_half``
     - 1
     - in
     - 
     - half clock from the top's tree, 119 ps after ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - the top pin, synchronized inside
   * - ``rst_half_n``
     - 1
     - in
     - async
     - the top pin, synchronized inside
   * - ``test_mode``
     - 1
     - in
     - static
     - scan mode
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - 2
     - in
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - 2
     - out
     - ``scan_clk``
     - chain outputs
   * - ``lnk_valid``, ``lnk_sop``, ``lnk_eop``
     - 1 each
     - in
     - ``clk_half``
     - as ``lnk<n>_*``
   * - ``lnk_data``, ``lnk_hdr``
     - 64 each
     - in
     - ``clk_half``
     - as ``lnk<n>_*``
   * - ``credit``
     - 2
     - out
     - ``clk_half``
     - as ``lnk<n>_credit``
   * - ``egr_in``
     - 72
     - in
     - ``clk_half``
     - egress slice in
   * - ``egr_out``
     - 72
     - out
     - ``clk_half``
     - egress slice out, two flop stages later
   * - ``iw_valid``
     - 1
     - out
     - ``clk_core``
     - an ingress word or an abort is offered
   * - ``iw_ready``
     - 1
     - in
     - ``clk_core``
     - the top has room for one word
   * - ``iw_data``
     - 128
     - out
     - ``clk_core``
     - ingress word
   * - ``iw_hdr``
     - 64
     - out
     - ``clk_core``
     - beat-0 header, valid with ``iw_sop``
   * - ``iw_sop``
     - 1
     - out
     - ``clk_core``
     - word 0 of a write
   * - ``iw_eop``
     - 1
     - out
     - ``clk_core``
     - word 3 of a write
   * - ``iw_good``
     - 1
     - out
     - ``clk_core``
     - CRC verdict, valid with ``iw_eop``
   * - ``iw_abort``
     - 1
     - out
     - ``clk_core``
     - closes the open write, carries no word
   * - ``hb_valid``
     - 1
     - in
     - ``clk_core``
     - head broadcast present
   * - ``hb_flow``
     - 5
     - in
     - ``clk_core``
     - flow of the new head
   * - ``hb_head``
     - 12
     - in
     - ``clk_core``
     - new head
   * - ``st_sel``
     - 3
     - in
     - ``clk_quarter``
     - counter select, a level
   * - ``st_data``
     - 16
     - out
     - ``clk_half``
     - selected counter, read on ``clk_quarter``

Link protocol
-------------

A beat is a ``clk_half`` cycle with ``lnk_valid`` high. The other link inputs
are ignored without it. A write is eight beats, which need not be in
consecutive cycles. A write that stops after its word 0 has claimed a slot in
the top holds that slot, and so its flow on every link, until it ends, is cut
or ``rst_half_n`` aborts it.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - Beat
     - sop
     - eop
     - ``lnk_hdr``
     - ``lnk_data``
   * - 0
     - 1
     - 0
     - ``{flow[4:0], seq[11:0], addr[46:0]}``
     - data beat 0
   * - 1 to 6
     - 0
     - 0
     - 0 (ignored)
     - data beats 1 to 6
   * - 7
     - 0
     - 1
     - CRC-32 in bits 31:0, bits 63:32 zero (ignored)
     - data beat 7

So flow is ``hdr[63:59]``, seq is ``hdr[58:47]`` and addr is ``hdr[46:0]``, the
line address of the 64-byte write. Data beat 0 holds bytes 0 to 7 of the write,
least significant byte first.

CRC-32
~~~~~~

The CRC is the IEEE 802.3 CRC-32 as zlib computes it, with the reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF. It
covers 72 bytes, the beat-0 header word and then data beats 0 to 7, each 64-bit
word taken least significant byte first (byte i is bits 8i+7 to 8i). The beat-7
header lane is not part of the message. A write whose CRC matches is good.

Filter
~~~~~~

The partition samples its head copy ``h`` of the write's flow at the
``clk_half`` edge after the one that captures beat 0, and judges the write at
beat 1, with ``d = (seq - h) mod 4096``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``d``
     - Verdict
     - Outcome
   * - 0 to 15
     - in window
     - the write enters the FIFO
   * - 16 to 2047
     - out of window
     - dropped, counted as out of window
   * - 2048 to 4095
     - duplicate
     - dropped, counted as duplicate

A dropped write's beats do not enter the FIFO, its CRC is not judged, and its
credits are returned as its words would have formed. The framing checks below
still apply to it. The header lane is not checked on beats 1 to 6, nor in bits
63:32 of beat 7.

Words and credits
~~~~~~~~~~~~~~~~~

Word ``k`` (0 to 3) is ``{data beat 2k+1, data beat 2k}``, with beat 2k in bits
63:0. One credit is one FIFO entry, which holds one word. The sender spends a
credit before beats 0, 2, 4 and 6 of each write, so a write costs four.

The partition counts credits by the beat positions at which a sender that
keeps these rules spends them, and not by the framing bits as they arrive, so
that a sop or eop flipped on the link moves no credit. It takes the beats in
frames of eight. A frame starts with a beat that arrives while no frame is
open, or with a sop that starts a new write inside an open frame (see
"Protocol errors"), and it ends with its beat 7. Frame beats 0, 2, 4 and 6 each start a word slot, and
each slot was sent on a credit. That credit comes back exactly once:

* when the core side reads the word's entry, or
* with the slot's second beat, when the word is given up there, because the
  filter dropped its write, its write was cut, the word found the FIFO full,
  or the half side discarded it during a core reset, or
* with the beat that starts a new frame, if the slot has no second beat.

So a write with one flipped sop or eop returns the four credits that were
spent on it, once that write and the next have arrived.

``credit`` is a registered count of 0 to 3. Credits that are owed but not yet
sent wait in a counter, and nothing is sent unless both sides of the partition
run. A returned credit can be used from the next cycle on.

The FIFO holds 14 entries. The sender's credit count is reset with
``rst_half_n``, to 0. Once both sides of the partition are out of reset, the
partition returns the full depth as 3, 3, 3, 3 and 2 in consecutive half
cycles. After ``rst_core_n`` alone the partition returns only the credits of
the entries and words that the reset discarded, counted on ``clk_half``. The
sender's credits plus the occupied entries therefore never exceed the depth.
A sender that overran its credits gets back exactly what it spent.

Protocol errors
~~~~~~~~~~~~~~~

A write is open from its sop beat until its beat 7 or until it is cut. A cut
write keeps its frame up to beat 7: its later words are dropped, and their
credits come back as in "Words and credits". Each beat that shows one of the
errors below is counted once in the protocol-error counter. The beats of a
frame after its write was cut are not errors in themselves.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Error
     - Outcome
   * - sop on beat 2, 4 or 6 of an open write
     - the open write is cut, and a new frame and write start with this beat
   * - sop on beat 1, 3, 5 or 7 of an open write
     - the write is cut and that beat is discarded. No write starts, and the
       frame goes on.
   * - eop on beats 1 to 6 of an open write
     - the write is cut and that beat is discarded. The frame goes on to its
       beat 7.
   * - beat 7 of an open write without eop
     - the write is cut and that beat is discarded
   * - sop with eop on a beat that starts a frame
     - the frame starts as a cut write, so none of its words is kept
   * - no sop on a beat that starts a frame
     - the frame starts as a cut write, so none of its words is kept
   * - a word of an in-window write that finds the FIFO full (sent without a
       credit)
     - the word is dropped and its credit is returned. The write is cut, and
       its later words are dropped with their credits.

A sop inside the frame of a cut write starts a new frame and write, so the
partition takes up the sender's framing again at the next write. A cut write
whose sop word entered the FIFO is closed on the ingress word interface by an
abort, so the top frees its slot if it claimed one. A cut write whose sop word
did not enter the FIFO leaves no trace beyond its credits. An abort uses no
FIFO entry and returns no credit. A cut write is counted as a protocol error,
and also as duplicate or out of window when the filter judged it before the
cut.

Port counters
~~~~~~~~~~~~~

Each partition has five 16-bit counters on ``clk_half`` that saturate at
0xFFFF and are cleared only by ``rst_half_n``. An event is counted one half
cycle after it happens, and a counter counts at most one event per half cycle.
Reset wins over counting. A write discarded during a core reset is not counted
as accepted, CRC error, duplicate or out of window.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - ``st_sel``
     - Counter
     - Counts
   * - 0
     - accepted
     - the eop word of an in-window write enters the FIFO with a good CRC
   * - 1
     - CRC error
     - the eop word of an in-window write enters the FIFO with a bad CRC
   * - 2
     - duplicate
     - the filter finds ``d`` of 2048 or more at beat 1 while the core side
       runs
   * - 3
     - out of window
     - the filter finds ``d`` from 16 to 2047 at beat 1 while the core side
       runs
   * - 4
     - protocol error
     - a beat with at least one of the errors in "Protocol errors", once per
       beat
   * - 5 to 7
     - none
     - ``st_data`` reads 0. The AHB offsets of these codes get ERROR.

``st_sel`` is a ``clk_quarter`` level from the top. ``st_data`` is a
``clk_half`` register of the selected counter, one half cycle behind
``st_sel``, so it holds the new selection as one coherent 16-bit value at the
next ``clk_quarter`` edge.

Ingress word interface
----------------------

The partition sends words from its FIFO to the top on ``clk_core``. A transfer
happens at a core edge where ``iw_valid`` and ``iw_ready`` are both high. The
partition keeps a word on ``iw_*`` until it is transferred.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Transfer
     - sop
     - eop
     - abort
     - Payload
   * - word 0
     - 1
     - 0
     - 0
     - ``iw_data`` and ``iw_hdr``
   * - word 1 or 2
     - 0
     - 0
     - 0
     - ``iw_data``
   * - word 3
     - 0
     - 1
     - 0
     - ``iw_data`` and ``iw_good``
   * - abort
     - 0
     - 0
     - 1
     - none

On one port the transfers form complete writes (word 0 to word 3 in order) or
a word 0 and up to two further words followed by an abort. An abort is sent
only while a write is open at the read side, that is while ``rd_open`` is set.
It is sent when one of these holds:

* the read side reads a sop entry while ``rd_open`` is set (the abort goes
  first, the sop word in a later transfer),
* the FIFO is empty, ``rd_open`` is set and the write side reports no open
  write (``wr_open``, read as one snapshot with the write pointer). A write
  side that is stopped or in reset reports none.
* ``rst_half_n`` has cleared the FIFO while ``rd_open`` is set.

``iw_ready`` is a registered top output that does not depend on ``iw_valid``.
In every cycle in which it is 1 the top has room for one transfer. It is 0
while the top's core domain is in reset.

The top does not expect any other order of transfers on one port, and it
handles one as follows:

* a word 0 while a write is open frees the open write's claim, if any, and
  is then judged as a new sop,
* a word 3 without ``iw_eop``, or ``iw_eop`` on words 1 and 2, frees the
  claim as an abort does,
* a word or an abort with no write open is dropped.

Head broadcast
--------------

Each head advance in the top is sent to all eight partitions as
``{hb_flow, hb_head}`` with ``hb_valid``, in pick order and with the fixed
latency given in *Lobster-ROB specification*, section "Pipeline figures". At a
core edge with ``hb_valid`` high, the partition's head copy of flow
``hb_flow`` becomes ``hb_head``. ``hb_valid`` is high for one core cycle per
head advance, there is at most one broadcast per core cycle, and ``hb_head`` is
always the previous head plus 1. ``rst_core_n`` sets all head copies to 0, and
``hb_valid`` is 0 while the core domain is in reset.

The filter reads the head copy on ``clk_half`` as a timed crossing, so it sees
either the old or the new value of an entry written at an aligned edge, never a
mix.

Slot claims in the top
----------------------

The top keeps a slot per ``{flow, seq[3:0]}`` with a claimed bit and a valid
bit, and a head per flow. Each of the two groups (``g = seq[0]``) has a claim
unit that takes one word 0 at a time from the port queues, round-robin over
the ports. The claim unit judges the word against the top's head of its flow
and against the slot's bits as they stand at the start of the cycle. The window
rule is the filter's, with ``head + 1`` in place of the head when a pick of the
same flow commits in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Word 0 finds
     - Outcome
   * - in window, slot neither claimed nor valid
     - claims the slot at the edge that writes word 0 to bank ``(g,0)`` and
       the header to address bank ``g``. The later words of the write are
       stored.
   * - in window, slot claimed or valid
     - dropped as a held duplicate (``HELD_DUP``) without a bank write, its
       later words discarded
   * - out of window, behind or ahead of the head
     - dropped as late (``LATE``) without a bank write, its later words
       discarded

A word 0 that can claim waits while a delivery read holds bank ``(g,0)`` and
is judged again in the next cycle. A claim unit takes its next word 0 only after
the previous claim has entered the tables, so it makes at most one claim every
two core cycles.

A write that claimed its slot ends in one of three ways:

* Word 3 with ``iw_good`` set is written to bank ``(g,3)`` and turns the
  claimed bit into the valid bit.
* Word 3 with ``iw_good`` clear is still written to bank ``(g,3)``. The slot is
  freed (``FREED``) from the edge of that write, and nothing is delivered.
* An abort frees the slot (``FREED``) at the edge where it is taken. It needs
  no bank.

An abort or a word 3 of a discarded write only closes the port's word state.
The write of a freed slot is lost until the sender retries it.

When the slot at a flow's head is valid, the head scan can pick it. The pick
advances the head, clears both bits of the slot, reads the write from the
banks and starts the broadcast and the ack. A write whose word 3 is written at
one edge can be picked at the next. There is at most one pick per two core
cycles, the choice among ready flows is round-robin, and no pick starts while
``CTRL.pick_enable`` is 0 or while the delivery buffer cannot take the reads.

Delivery port
-------------

A beat is accepted at a core edge where ``dlv_valid`` and ``dlv_ready`` are
both high. Once ``dlv_valid`` is high, it and all ``dlv_*`` outputs stay
unchanged until the beat is accepted. ``dlv_ready`` can change in any cycle,
and ``dlv_valid`` does not depend on it within a cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 48 15 25

   * - Beat
     - ``dlv_data``
     - ``dlv_last``
     - ``dlv_addr``, ``dlv_flow``, ``dlv_seq``
   * - 0
     - ``{word 1, word 0}``, data beats 3 to 0, beat 0 in bits 63:0
     - 0
     - the write's
   * - 1
     - ``{word 3, word 2}``, data beats 7 to 4
     - 1
     - the write's

Beat 1 of a write is the next beat accepted after its beat 0, so writes never
interleave. With ``dlv_ready`` held high a beat can be accepted in every cycle.

The writes of one flow are delivered in sequence order, one per sequence
number, starting at the head (0 after ``rst_core_n``). The order between flows
is free. The data delivered is that of the copy that claimed the slot, with a
good CRC. A write that has been picked is delivered unless ``rst_core_n``
intervenes. Backpressure never loses or reorders a beat.

Acks
----

``ack_valid`` is high for one core cycle for each picked write, with
``ack_flow`` and ``ack_seq`` set to its flow and sequence number. There is no
ready, so the transmit side must take an ack in any cycle. An ack means that every
write of ``ack_flow`` up to and including ``ack_seq`` has been taken and will be
delivered unless ``rst_core_n`` intervenes. Since a head advances by one, the
acks of one flow come for consecutive sequence numbers in order.

The ack leaves once both bank reads of the write are issued and the broadcast
of the new head has reached every partition's head copy. The delay from the
pick and the size of the delivery buffer are given in *Lobster-ROB
specification*, section "Pipeline figures". The ack does not wait for
``dlv_ready``, so the ack of a write can come before, with or after the
acceptance of its beats. Acks run ahead of delivery by at most the writes that
the delivery buffer holds, because picks stop when it is full. No sender can
learn of a window that a partition has not seen.

Egress pass-through
-------------------

``egr<n>_out`` is ``egr<n>_in`` delayed by two ``clk_half`` cycles, both flop
stages inside partition ``n``, with no flops in the top. The egress flops have
no reset and run through all functional resets. Their output is unknown for
the first two ``clk_half`` cycles after the clocks start and in ``shift``.

AHB-Lite registers
------------------

The register block is a 32-bit AHB-Lite slave on ``clk_quarter`` that decodes
``ahb_haddr[11:0]``. A transfer is sampled at a ``clk_quarter`` edge with
``ahb_hsel`` and ``ahb_hready`` high and ``ahb_htrans`` NONSEQ or SEQ. IDLE and
BUSY get a zero-wait OKAY. Bursts are taken as single transfers, and
``ahb_hburst`` and ``ahb_hprot`` are ignored. The address and data phases and
the wait states follow *AHB-Lite*, sections "The pipeline: address phase and
data phase" and "HREADY: the handshake that makes wait states possible".

* A write has no wait state. ``ahb_hwdata`` is taken at the end of the data
  phase, and the register changes at that edge.
* A read has one wait state. ``ahb_hreadyout`` is low in the first data-phase
  cycle, and the value is captured in a ``clk_quarter`` register at the edge
  that ends it. ``ahb_hrdata`` is valid in the second cycle with OKAY.
* An ERROR is the usual two-cycle response, ``ahb_hresp`` high with
  ``ahb_hreadyout`` low and then high with ``ahb_hreadyout`` high. A write that
  gets ERROR changes nothing.

A transfer gets ERROR when:

* ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0,
* the offset is not in the map below, which includes a port counter offset
  with ``e`` of 5 to 7,
* it reads or writes a core-domain register (``COUNTER_CLEAR`` included) while
  ``STATUS`` bit 0 is set,
* it reads or writes a port counter while ``STATUS`` bit 1 is set.

``ID``, ``CTRL`` and ``STATUS`` are never refused for a reset. The reset state
is judged at the edge that samples the address phase. A read
whose domain enters reset during its wait state gets OKAY with the value seen
at the capture edge. Writes to read-only registers are ignored with OKAY.
Unused bits read 0 and are ignored on writes.

While ``rst_quarter_n`` is 0, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY and
transfers are ignored. A transfer whose address phase is sampled at the first
``clk_quarter`` edge with ``rst_quarter_n`` high is answered normally.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 7 12 10 39

   * - Offset
     - Name
     - Access
     - Reset
     - Domain
     - Meaning
   * - 0x000
     - ``ID``
     - ro
     - 0x524F4201
     - quarter
     - constant
   * - 0x004
     - ``CTRL``
     - rw
     - 0x1
     - quarter
     - bit 0 ``pick_enable``. At 0 the head scan starts no new pick. The core
       reads it as a level.
   * - 0x008
     - ``STATUS``
     - ro
     - live
     - quarter
     - bit 0 core domain in reset, bit 1 half domain in reset (the top's
       three-stage synchronizers, on ``clk_core`` for bit 0 and on
       ``clk_half`` for bit 1, so each bit follows its pin from the 3rd edge
       of that clock), bit 2 delivery backpressured
       (``dlv_valid`` high and ``dlv_ready`` low in the previous core cycle,
       0 while bit 0 is set)
   * - 0x010
     - ``DELIVERED``
     - ro
     - 0
     - core
     - writes delivered, counted when the beat with ``dlv_last`` is accepted
   * - 0x014
     - ``HELD_DUP``
     - ro
     - 0
     - core
     - word 0 transfers dropped as held duplicates
   * - 0x018
     - ``LATE``
     - ro
     - 0
     - core
     - word 0 transfers dropped by the top's window check
   * - 0x01C
     - ``FREED``
     - ro
     - 0
     - core
     - slots freed by a bad CRC or an abort
   * - 0x020
     - ``COUNTER_CLEAR``
     - wo
     - 0
     - core
     - writing 1 to bit 0 clears the four top counters once. Reads return 0.
   * - 0x100 + 0x20 p + 4 e
     - port counter
     - ro
     - 0
     - half
     - counter ``e`` (0 to 4, the ``st_sel`` code) of port ``p`` (0 to 7)
   * - 0x200 + 4 f
     - ``HEAD[f]``
     - ro
     - 0
     - core
     - bits 11:0 the head of flow ``f`` (0 to 31)
   * - 0x300 + 4 f
     - ``SLOTS[f]``
     - ro
     - 0
     - core
     - bits 31:16 claimed and bits 15:0 valid of the 16 slots of flow ``f``,
       bit ``i`` for ``seq[3:0] = i``

The four top counters are 16 bits, saturate at 0xFFFF, and are cleared by
``rst_core_n`` and by ``COUNTER_CLEAR``. ``HELD_DUP`` and ``LATE`` can rise by
2 in one core cycle (one event per group), and ``FREED`` by up to 3 (one abort
and one bad eop per group).

``COUNTER_CLEAR`` flips a ``clk_quarter`` toggle, and the core clears its
counters once for each change it sees. It counts as a core-domain register for
the ERROR rule. While the core domain is in reset its
copy of the toggle follows the toggle, so the end of a core reset brings no
clear. ``rst_quarter_n`` alone sets ``pick_enable`` back to 1 and the toggle
to 0. If the toggle was 1, the core sees a change and clears the top counters
once.

``pick_enable`` changes at the ``clk_quarter`` edge that ends the write's data
phase. When the head scan sees it is given in *Lobster-ROB specification*,
section "Pipeline figures". A pick that has loaded is delivered and acked.

Reset at the ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 28 27 27

   * - Ports
     - ``rst_core_n``
     - ``rst_half_n``
     - ``rst_quarter_n``
   * - ``lnk*`` in
     - beats are discarded once the half side has blocked, their entries
       counted for return
     - ignored
     - no effect
   * - ``lnk*_credit``
     - 0, then the discarded entries only
     - 0 from the half edge after the partition's synchronizer asserts (so
       credits can still come in the first 2 or 3 half cycles), then the full
       depth
     - no effect
   * - ``egr*``
     - passes
     - passes
     - passes
   * - ``iw_valid``, ``iw_ready``
     - both 0
     - ``iw_valid`` carries aborts only
     - no effect
   * - ``hb_valid``
     - 0
     - no effect
     - no effect
   * - ``dlv_valid``, ``ack_valid``
     - 0, ``dlv_ready`` ignored
     - no effect
     - no effect
   * - ``ahb*``
     - core registers get ERROR
     - port counters get ERROR
     - ``ahb_hreadyout`` 1, OKAY, transfers ignored
   * - ``scan_out``
     - no effect
     - no effect
     - no effect

``dlv_valid``, ``ack_valid``, ``hb_valid`` and ``iw_ready`` take the values of
the ``rst_core_n`` column at core edge 4 after ``rst_core_n`` falls (the top's
three-stage synchronizer), so a delivery beat or an ack can still pass at
edge 4.

A write that is open on a link when the half side blocks for a core reset is
discarded to its end, and its credits are counted for return. After
``rst_core_n`` all heads are 0, so writes are in window only from sequence
number 0 of each flow.

A reset ends at different edges for each port. The table counts the edges of
the named clock after the pin rises, from 1, in the layout's view of an aligned
edge (zero-delay simulation can show a ``clk_half`` step one half cycle
earlier). For an output, the edge is the one at which its register takes the
new value, so the sender sees the first credits at ``clk_half`` edge 6.

.. list-table:: Release after a reset
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Edge
   * - ``rst_core_n``: core registers answer AHB accesses with OKAY
     - address phase sampled after ``clk_core`` edge 3
   * - ``rst_core_n``: ``iw_ready`` can be 1, picks and delivery can start
     - ``clk_core`` edge 4
   * - ``rst_core_n``: partition core side reads its FIFO
     - ``clk_core`` edge 10
   * - ``rst_core_n``: partition half side takes new writes into the FIFO and
       sends the credits it owes
     - a write whose beat 0 is captured at or after the first ``clk_half``
       edge following ``clk_core`` edge 10. Earlier writes are discarded with
       their credits returned.
   * - ``rst_half_n``: port counters answer AHB accesses with OKAY
     - address phase sampled after ``clk_half`` edge 3
   * - ``rst_half_n``: link input takes beats
     - a beat captured at ``clk_half`` edge 4 or later. Earlier beats are
       ignored and earn no credit.
   * - ``rst_half_n``: first credits on ``lnk*_credit``
     - ``clk_half`` edge 5, if the core side runs

The link sender can send from the cycle after it receives its first credit.
The testbench makes an access in the first cycle after each reset ends.

Requests that meet
------------------

Where two requests can meet on one address, slot, bank, FIFO entry or register
in one cycle, the outcome is as follows. "Free" means that either order can
happen and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two copies of one write, as word 0 on two ports in one cycle, slot free
     - the claim unit takes them one at a time. The first claims, and the
       second is judged after the claim has entered the tables, so it is a held
       duplicate. Which port wins is free. The write is delivered once. With
       more copies in that cycle, each later one is a held duplicate, or late
       when it is judged after the first has been picked.
   * - a second copy on the same port, right behind the first
     - held duplicate while the first is claimed or valid, late once the first
       has been picked
   * - a copy while the first is claimed or valid
     - held duplicate
   * - a copy after its write was picked
     - the filter drops it as a duplicate if the head copy has advanced, else
       the top drops it as late. It does not claim.
   * - a copy judged in the cycle its write is picked
     - judged against the new head through the bypass, so it is late
   * - a copy ahead of the window at the top
     - late. It cannot occur, because no head copy is ahead of the top's head.
   * - word 0 of S+16 judged in the cycle S is picked
     - in window through the bypass, but the slot still reads valid, so it is a
       held duplicate. It cannot occur, because no filter passes S+16 before
       the head copies hold S+1, which is after the pick. From the next cycle
       S+16 can claim, and the delivery reads of S win their banks, so S is
       delivered with its own data.
   * - the claiming copy fails its CRC after a good copy was dropped as a held
       duplicate
     - the slot is freed and nothing is delivered. The write is lost until the
       sender retries it.
   * - word 0 of a copy judged in the cycle in which another port's claiming
       copy writes its bad word 3 or has its abort taken
     - the slot still reads claimed, so the copy is a held duplicate and the
       write waits for a later retry
   * - word 0 of a copy judged in the cycle after that bad word 3 or abort
     - the slot reads free and the copy claims it
   * - word 0 of a copy in the cycle the claiming copy's word 3 sets valid
     - held duplicate
   * - delivery read and ingress write on one bank in one cycle
     - the read is served, and the word waits in its port queue. A word 0 that
       waits is judged again in the next cycle.
   * - two or more ports want one bank in one cycle
     - one is served, chosen round-robin, the others wait. The order between
       ports is free, and the words of one port keep their order.
   * - two flows ready in one cycle
     - round-robin, the order between flows is free
   * - ``CTRL.pick_enable`` cleared while flows are ready
     - picks can start until the head scan sees the write (see ``CTRL``). A
       pick that starts is delivered and acked.
   * - broadcast write of a head copy entry at the edge where the filter reads
       it
     - the filter sees the old or the new head (free), never a mix. Either is
       safe because the top repeats the check.
   * - FIFO write and read near one entry
     - the read side sees an entry only through the write pointer, after it is
       written. The write side judges full from the read pointer that it has
       already counted, so an entry is written again only after its credit came
       back, which is after its read.
   * - read pointer moving at an aligned edge
     - the half side sees the old or the new pointer (free). The freed entry is
       credited at that edge or one half cycle later, never twice.
   * - abort condition and a new sop entry in one cycle
     - exactly one abort is sent, ahead of the sop word
   * - ``rst_half_n`` in any cycle of a word crossing between clocks
     - the core side blocks first. A word already in the partition output
       register still transfers, then the abort follows. The top sees a
       complete write or an abort, never a mix.
   * - ``rst_core_n`` in any cycle of a word crossing between clocks
     - the half side blocks first, and the write is discarded to its end. The
       top and the core side are cleared, so nothing of the write remains.
   * - an AHB read of a counter in the cycle it increments
     - the value before or after the increment (free), as one coherent value.
       The increment is not lost.
   * - an AHB read of ``HEAD`` or ``SLOTS`` in the cycle they change
     - the value before or after (free), a snapshot of one core cycle
   * - ``COUNTER_CLEAR`` in the core cycle of an increment
     - the clear wins, that increment is not counted and the counter reads 0
   * - two ``COUNTER_CLEAR`` writes back to back
     - two clears
   * - ``COUNTER_CLEAR`` while the core domain is in reset
     - ERROR, and the toggle does not change
   * - an event at a saturated counter
     - the counter stays at 0xFFFF
   * - an AHB read right after a write to ``CTRL``
     - returns the written value
   * - ack and delivery of one write
     - free, the ack does not wait for the beats
