Lobster-ROB specification
=========================

Lobster-ROB is the receive-side reorder bridge of the fabric chip. Senders
spray the 64-byte posted writes of each flow over eight links, and each write
carries a flow number (32 flows) and a 12-bit sequence number. The bridge drops
writes that are corrupt, duplicated or outside the flow's window, holds up to
16 writes per flow, and delivers the writes of each flow in sequence order on
one 256-bit port. A cumulative ack goes back to the transmit side for each
write that is taken. The chip has 16 bridges.

We build it in ASAP7 at 1.0 GHz as two hardened levels, eight identical port
partitions and a top that contains ten SRAMs. This specification is the plan of
the design, with its clocking and floorplan. The behaviour seen at the ports and
registers is given in *Lobster-ROB interface*.

Data flow
---------

A write enters a port partition as eight beats on its link. The partition
checks the CRC, compares the sequence number with its copy of the flow's head,
and queues the write as four 128-bit words in an ingress FIFO. The FIFO is
written on ``clk_half`` and read on ``clk_core``.

In the top, a crossbar steers the words of each write to a slot
``{flow, seq[3:0]}``. The first in-window copy that reaches a free slot claims
it, and the top repeats the window check against the top's head at that point.
Words go into eight single-port data banks in two groups of four, one group per
write, and the header goes into one of two address banks. When the write at a
flow's head is valid, a round-robin head scan picks it, advances the head and
reads it out as two delivery beats. The new head is broadcast to all eight
partitions, and the ack leaves once that broadcast has landed.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 40 14

   * - Level
     - Module
     - Instances
     - Cells (estimate)
   * - Port partition
     - ``rob_port``
     - ``u_port0`` to ``u_port7`` in ``rob_top``, one netlist and one layout,
       no parameter override and no port number inside
     - 19,000
   * - Top
     - ``rob_top``
     - ``u_clock`` (``rob_clock_unit``), ``u_ahb`` (``rob_ahb_regs``),
       ``u_core`` (``rob_core``), data banks ``u_bank_g0w0`` to
       ``u_bank_g1w3``, address banks ``u_addr_g0`` and ``u_addr_g1``
     - 19,000 plus ten SRAMs

The data banks are ``fakeram_256x128`` and the address banks
``fakeram_256x64``, each behind a wrapper whose macro instance is ``u_sram``.
The sign-off configurations are ``signoff/rob_port.toml`` and
``signoff/rob_top.toml``, with their limits in ``signoff/rob_port.limits.toml``
and ``signoff/rob_top.limits.toml``. The timing modes are ``func`` and
``shift``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 16 30

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Drives
   * - ``clk_core``
     - top pin ``clk_core`` (PLL, west edge)
     - 1.0 ns
     - 30 / 10 ps
     - FIFO read side, crossbar, banks, slot state, head scan, delivery, acks
   * - ``clk_half``
     - divide by 2 in ``u_clock``
     - 2.0 ns
     - 60 / 10 ps
     - link receive, CRC, filter, FIFO write side, credits, egress,
       port counters
   * - ``clk_quarter``
     - divide by 4 in ``u_clock``
     - 4.0 ns
     - 120 / 10 ps
     - AHB-Lite registers
   * - ``scan_clk``
     - top pin ``scan_clk`` (test pin, west edge)
     - 10 ns
     - 300 / 10 ps
     - every register in ``shift``

Timing is closed at SS (0.63 V, 100 C) with OCV, and hold also at FF. A clock
mux per root selects ``scan_clk`` when ``test_mode`` is 1, and the generated
clocks are defined on the mux outputs.

Sync phase
~~~~~~~~~~

The neighbouring blocks divide the same PLL, so the divided clocks must rise on
the same core edges as theirs. We number the ``clk_core`` rising edges E0, E1
and so on. The chip's sync generator drives ``div_sync`` high for one core
cycle, and it is sampled high at edge E\ :sub:`s`. Once the dividers are
aligned, ``clk_half`` rises at the edges E\ :sub:`s+2j` and ``clk_quarter`` at
E\ :sub:`s+4j`. A core edge at which the slower clock also rises is called an
aligned edge.

``div_sync`` is captured once, in a register without reset on the balanced
``clk_core`` tree. That register feeds two counters:

* The phase counter is a 2-bit count on the balanced tree. The captured pulse
  loads it with 1 at E\ :sub:`s+1`, so its value is 0 in every core cycle
  that begins at E\ :sub:`s+4j`, where ``clk_quarter`` rises.
* The divider counts sit on an early branch of ``clk_core`` and drive only the
  clock muxes. Each divider follows a target count taken from the phase
  counter. When the target equals its count or is one ahead, the divider takes
  it. Otherwise it holds its count, and its output stays high or low for extra
  core cycles. A phase only gets longer, never shorter.

The ``clk_half`` divider is one bit and always follows. The ``clk_quarter``
divider holds for at most two edges, after which a target equal to its count
keeps it for one edge more. A pulse off the running phase can therefore make
a ``clk_quarter`` phase up to three core cycles longer than nominal (5 instead
of 2, a period of 7), and a ``clk_half`` phase one cycle longer. Both divided
clocks follow the sync phase from E\ :sub:`s+2` at the latest, well inside the
eight core cycles that the requirements allow.

No functional reset forces a divider or the phase counter, because a reset of
this block alone must keep the phase of its neighbours.

Divider load in a full reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full reset is the one exception. The clock unit passes the AND of the three
reset pins through a 2-flop synchronizer on ``clk_core``. A pulse captured
while that output is set loads the ``clk_quarter`` divider count at
E\ :sub:`s+2`, one edge after the phase counter takes the pulse, unless a
newer pulse is captured by then. This is the only way out of an unknown count,
as at power-up in a four-state simulation. The ``clk_half`` divider needs no
load, because it always follows its target and is known from E\ :sub:`s+1`.

The load comes late enough to cut no phase. From any count, the hold rule has
brought the ``clk_quarter`` divider into the sync phase by E\ :sub:`s+2`, so
in silicon the load takes the value that the divider takes anyway. A scan
shift can leave the count out of phase, and a full reset whose pulse sets a new
phase finds it so, but neither gives a short phase. Only the first two phases
after the clock unit starts from an arbitrary state (at power-up or the end of
scan shift) have no defined length, because a set ``load_pending`` loads the
``clk_quarter`` count at the first core edge.

A pulse therefore loads only when it is sampled at least 2 core edges after all
three pins are low. A pulse sampled up to the edge that first sees a pin
released can still load, because the synchronizer lags the pins by two edges.
The chip must send one pulse in every full reset, sampled at least 2 core edges
after all three pins are low and at least 8 core cycles before the first pin is
released.

Divider simulation
~~~~~~~~~~~~~~~~~~

The divider simulation (``tests/cases/clock/rob_clock_unit_tb.sv``) is a
four-state testbench that ``make signoff`` runs on the clock unit's RTL and on
the whole routed top netlist, with the kit's cell models, no delays and the
partitions as empty modules. In the netlist it reads ``clk_half`` at the eight
partition pins and at the root of the top's own branch, and ``clk_quarter`` at
the root of its branch. It checks that both divided clocks are in the sync
phase of the latest pulse from the 8th core cycle after each pulse and after
each full-reset end, and that no phase, in a full reset or outside it, is
shorter than its nominal length. Pulses come at each offset from the running
phase, while the block runs, inside each single reset and inside full resets.
A full reset with its pulse follows each of the 32 start states of the phase
counter and both divider counts, with the pulse sampled at the 3rd to 6th core
edge after the pins fall, so 128 cases in all.

Phase enables
~~~~~~~~~~~~~

The phase counter also gives ``half_last`` (phase 1 or 3, the core cycle that
ends at an aligned ``clk_half`` edge) and ``quarter_last`` (phase 3) in the
``clk_core`` domain. No crossing in the design needs them, and they have no
reader. Every signal that crosses between functional clocks is a level or a
toggle, and the receiving side samples it as a coherent snapshot. The phase
counter stays as the reference that the dividers follow.

Timed crossings
~~~~~~~~~~~~~~~

All functional clocks are one family from one PLL with a phase fixed by
``div_sync``, so the crossings between them are timed, not synchronized. A
synchronizer would add two or three slow cycles to the ingress path and to the
head broadcast, which the latency and single-flow budgets below cannot take.

The insertion delay at SS is 595 ps for ``clk_core`` and 714 ps for both
divided clocks, measured from the ``clk_core`` pin to register clock pins. The
divided clocks therefore lag by a planned 119 ps, and every ratio crossing gets
one core period with that offset inside it:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Crossing
     - Setup window
     - Hold
   * - slow to fast (launch at an aligned edge, capture at the next core edge)
     - 1000 - 119 = 881 ps
     - 119 ps of margin for free
   * - fast to slow (launch at the core edge before an aligned edge)
     - 1000 + 119 = 1119 ps
     - true check at the aligned edge, the data path must exceed 119 ps plus
       the hold uncertainty

The deviation of the offset from 119 ps at crossing registers is at most
100 ps, so the worst slow-to-fast window is 781 ps before uncertainty. Fast to
slow paths need a minimum delay, clock-to-output included, of about 130 ps at
the top (119 + 10 ps) and about 210 ps inside a partition, where the
inter-clock uncertainty below adds 80 ps.

The RTL keeps to these rules at each crossing:

* The fast side can sample slow-side levels on every edge. A slow-side event
  crosses as a toggle (``COUNTER_CLEAR``), and the fast side acts once on each
  change.
* The slow side samples fast-side levels (the FIFO read pointer, the head
  copy, the run flags of the reset sequencing) as one coherent snapshot. No
  fast-side pulse crosses to a slower clock.
* Where fast-side data can change on the aligned edge, as for the head copy
  read by the filter, hold is a true check with no exception.
* There is no multicycle or false path between functional clocks.

Between ``clk_half`` and ``clk_quarter`` the planned offset is 0 ps, so those
crossings (``st_sel`` and ``st_data``) get the full ``clk_half`` period for
setup, with hold checked at the aligned edge.

In zero-delay simulation a divided clock rises after the core registers have
updated, while in the layout the slow register captures first. Logic on the
slow side must be correct with either the old or the new value of a fast-side
level at an aligned edge.

Resets
------

``rst_core_n``, ``rst_half_n`` and ``rst_quarter_n`` are active low, one per
functional clock. The first two are asynchronous at the pins and are
synchronized in both edges by each level that uses them (``rob_reset_sync``, a
plain flop chain). The clock unit of the top uses three stages, and each
partition uses two stages for each pin on each of its two clocks. All logic
then uses a synchronous reset. ASAP7 has no scan flop with an asynchronous
clear, so the clocks must run during every reset.

``rst_quarter_n`` is already synchronous to ``clk_quarter``, as HRESETn is, and
is used directly. Its removal is timed, so the first AHB transfer after it
rises is seen.

Single resets
~~~~~~~~~~~~~

When one side of a crossing is reset alone, the side that keeps running first
blocks the crossing from the resetting side, and only then are the resetting
side's registers cleared. Without this order an asynchronous reset edge could
clear the FIFO write pointer slightly before the read pointer and make the read
side take a stale entry. In each partition both sides see each pin through
their own synchronizers. The side being reset stops as soon as its
synchronizer shows the reset, and its clear follows a fixed delay later. The
other side blocks within that delay, and it reads the resetting side's run
flag as a timed level before it takes up the crossing again.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Seen by the rest
   * - ``rst_core_n``
     - Heads (to 0), slot state, crossbar, delivery, acks, the top counters,
       the core side of each partition FIFO with ``rd_open``, and the head
       copies (to 0)
     - Each partition's core side stops popping and sending aborts at the 2nd
       or 3rd core edge after the fall. The half side stops writing the FIFO
       and freezes its credit count within 3 half cycles, then clears the
       write pointer, counts the discarded entries and drops the open write.
       The core side clears at the 10th or 11th core edge. After release only
       the credits of the discarded entries and words are returned. Held and
       acked writes that were not delivered are lost.
   * - ``rst_half_n``
     - Link receive, CRC, filter, FIFO write side, credit logic and port
       counters of all eight partitions
     - The link input drops beats from the 2nd or 3rd half edge, and
       ``credit`` is 0 from the next half edge. Within 3 core cycles the core
       side treats the FIFO as empty, holds its read pointer at 0 and sends the
       top an abort if ``rd_open`` is set, so the claimed slot is freed. The
       half side clears at the 5th or 6th half edge. The full depth of credits
       is returned once both sides run.
   * - ``rst_quarter_n``
     - AHB registers (``pick_enable`` back to 1, the clear toggle back to 0,
       ``st_sel`` back to 0)
     - Picking goes on, since ``pick_enable`` resets to 1. If the toggle was 1,
       the core sees one change and clears the top counters once.

``rd_open`` is kept on the read side of each FIFO and records that a sop word
has gone to the top with no eop or abort yet. ``rst_half_n`` does not clear it.
The dividers, the phase counter, ``div_sync`` capture and the egress flops have
no reset.

Any two resets together act as the two single resets at once. The resets can be
released in any order.

Full reset
~~~~~~~~~~

A full reset is all three pins low together. It is required at power-up and
after each scan shift, and it must contain one ``div_sync`` pulse as given in
"Divider load in a full reset". The pulse loads the dividers, and the divided
clocks run in the sync phase from then on.

Minimum lengths
~~~~~~~~~~~~~~~

A reset is long enough when each register that it clears has taken its reset
value while the pin is still low, in all the clocks it involves. For a single
reset we count from the fall of the pin:

* the running side sees the reset through its synchronizer and blocks the
  crossing,
* the resetting side stops at the 2nd or 3rd edge of its clock (two
  synchronizer stages, and the pin is asynchronous to the clock), and its clear
  is asserted a fixed number of cycles later, after the block,
* its registers take their reset values at the next edge, and the pin then
  stays low for one more edge of the slowest clock involved.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 18 50 32

   * - Reset
     - Terms
     - Minimum low time
   * - ``rst_core_n``
     - half side blocks within 3 half cycles (6 core cycles) of the fall. Core
       side stops at core edge 2 or 3, its clear is asserted 7 cycles later,
       and its registers are reset at edge 10 or 11. One half cycle more.
     - 13 core cycles
   * - ``rst_half_n``
     - core side blocks within 3 core cycles of the fall. Half side stops at
       half edge 2 or 3, its clear is asserted 2 cycles later, and its
       registers are reset at half edge 5 or 6. One half cycle more.
     - 7 half cycles
   * - ``rst_quarter_n``
     - one ``clk_quarter`` edge with the pin low (synchronous, no
       synchronizer)
     - 1 quarter cycle
   * - full reset
     - pulse sampled at least 2 core edges after all three pins are low and
       at least 8 core cycles before the first release. From an unknown
       count (power-up, scan shift) the divided clocks run only from the load
       at E\ :sub:`s+1`, so ``rst_half_n`` gets its 7 half cycles at
       E\ :sub:`s+2` to E\ :sub:`s+14`. Each pin also meets its own minimum.
     - 14 core cycles after E\ :sub:`s`

The testbench applies each reset at its minimum length, alone and together.

Port partition pipeline
-----------------------

The partition runs one write as eight beats on ``clk_half``:

#. Link receive. Input registers take one flit per cycle (``lnk_data``,
   ``lnk_hdr``, ``lnk_sop``, ``lnk_eop``).
#. CRC check. CRC-32 over the header word and the eight data beats, one beat
   per cycle. The verdict is ready with the last beat.
#. Filter. The head copy of the flow is sampled one half cycle after beat 0
   is captured, and the verdict is made at beat 1. Duplicates and
   out-of-window writes never enter the FIFO, and their credits are returned
   as their words would have formed.
#. Word assembly. Two beats form one 128-bit word.
#. Ingress FIFO. 14 entries of 195 bits: the word, sop, eop, the CRC verdict
   (with eop) and the 64-bit header (with sop). Binary pointers with a wrap
   bit cross as timed levels, and the read side uses one-hot select
   registers.
#. Credits. One credit is one FIFO entry, returned on ``credit[1:0]``. Owed
   credits wait in a counter and leave at most 3 per half cycle.
#. Egress pass-through. The owner's 72-bit slice of the egress bus goes through
   exactly two flop stages.
#. Counters. Five 16-bit saturating counters, read by the top through
   ``st_sel`` and ``st_data``.

On the core side the read logic takes at most one word per core cycle into the
partition output register (``iw_*``) and sends aborts for writes that cannot
complete. The edges of a write through the partition are given in "Pipeline
figures" below.

FIFO depth
~~~~~~~~~~

At line rate a link fills one entry every 4 core cycles. The credit loop runs
from the core edge that frees an entry to the edge that writes the next word
into it. The half side samples the read pointer at the next ``clk_half`` edge,
adds the entry to the owed count at the edge after, and sends it through the
credit register at the one after that. The sender registers the credit at the
next edge, and the word of its next two beats is written three half cycles
later. That is 13 or 14 core cycles, so 4 entries keep the link busy when the
top never stalls. The other entries absorb waits for the banks in the top.

The depth was left open between 8 and 14 entries until trial synthesis. At 12
entries the partition came to 13,516 cells against the estimate of 19,000 (run
``port-synth-d12``, *Partition trial synthesis and FIFO depth*). Two more
entries cost about 1,400 cells, so we set the depth to 14, the value nearest
the estimate inside the accepted range (14,919 cells in run
``port-place-d14``). The 10 entries beyond the credit loop cover 40 core cycles
of bank waits at line rate.

Top pipeline
------------

* Clock unit (``u_clock``). Dividers, sync capture, phase counter, scan clock
  muxes and reset synchronizers.
* Ingress crossbar (``clk_core``). One transport register per port beside its
  partition, then a port queue beside the banks. Word ``w`` of a write in group
  ``g = seq[0]`` goes to data bank ``(g, w)`` at index ``{flow, seq[3:1]}``.
  Words 1 to 3 are arbitrated at their banks, round-robin over the ports that
  want them. Word 0 and the header (address bank ``g``, same index) are
  written by the claim unit of group ``g`` at the claim. A scheduled delivery
  read takes its bank before any ingress word.
* Slot state (``clk_core``). A claimed bit and a valid bit per slot (512 of
  each, never both set) and 32 heads of 12 bits. Each group has a claim unit
  that takes one sop at a time. It repeats the window check against the top's
  head, with a bypass for a pick of the same flow in the same cycle, and
  claims at the write of word 0. The outcomes are given in
  *Lobster-ROB interface*, section "Slot claims in the top".
* Head scan (``clk_core``). A flow is ready when its head slot is valid. The
  scan also looks at a good eop registered at the last edge, so a write can be
  picked one edge after its word 3 is written. A round-robin pick over 32 flows, at most one per two core
  cycles, loads the pick register. At the next edge the head advances and the
  slot is cleared, and words 0 and 1 and the address are read, then words 2
  and 3 one cycle later. ``pick_enable`` is registered once in the core.
* Delivery (``clk_core``). Two 256-bit beats per write on a valid/ready port,
  through a beat buffer behind the output register. A pick reserves two beat
  places and picks stop while fewer than two are free.
* Head broadcast. One register copy per partition, placed beside it. Every
  partition writes its head copy at the edge that loads the ack register.
* Acks. The ack leaves once the bank reads are issued and the broadcast has
  reached all head copies. It does not wait for delivery backpressure.
* Registers (``clk_quarter``). A 32-bit AHB-Lite slave.

Pipeline figures
~~~~~~~~~~~~~~~~

The table below holds every figure of the top's pipeline and buffers. The
other sections and *Lobster-ROB interface* refer to it. Edges are ``clk_core``
edges of an uncontended write with ``dlv_ready`` high, counted from the edge
that captures the last link beat (edge 0). P is the edge that loads the pick
register.

.. list-table:: Top pipeline
   :header-rows: 1
   :widths: 70 30

   * - Step or buffer
     - Edge or size
   * - last beat in the link input register
     - 0
   * - CRC verdict, last word and write pointer written into the FIFO
       (``clk_half``)
     - 2
   * - word in the partition output register (``iw_*``)
     - 3
   * - word transferred into the transport register beside the partition
     - 4
   * - word at the head of its port queue beside the banks, its bank request
       registered
     - 5
   * - word 3 granted into the input register of bank ``(g,3)``, its eop event
       registered
     - 6
   * - word 3 written into the macro, pick register loads
     - 7 (P)
   * - head advances, slot cleared, words 0 and 1 and the address granted into
       their bank input registers
     - 8 (P+1)
   * - words 0 and 1 read in the macros, words 2 and 3 granted, broadcast
       registers load (``hb_valid`` high for one cycle)
     - 9 (P+2)
   * - words 2 and 3 read, beat 0 written into the delivery buffer, every
       partition writes its head copy, ack register loads (``ack_valid`` high
       in the next cycle)
     - 10 (P+3)
   * - beat 0 in the output register (``dlv_valid`` high)
     - 11 (P+4)
   * - first delivery beat accepted
     - 12 (P+5)
   * - bank input registers
     - ``ce``, ``we``, ``addr`` and ``wdata`` of all ten banks, so every path
       across the SRAM band starts and ends at a register
   * - port queue beside the banks
     - 2 words (a head register and a spare), plus the transport register
   * - ``iw_ready``
     - a registered credit count beside each partition, two credits, returned
       one per queue entry freed
   * - claim unit
     - one sop at a time per group, at most one claim per group every two
       cycles
   * - delivery beat buffer
     - 6 beats behind the output register, address, flow and sequence kept
       once per write, at most 4 writes picked and not yet fully accepted
   * - ``CTRL.pick_enable`` write to the head scan
     - registered at the first core edge after the ``clk_quarter`` edge that
       ends the data phase. The pick register can still load at that edge and
       no new pick loads from the next one.

Latency
~~~~~~~

Latency is counted on ``clk_core`` edges, from the edge that captures the last
link beat in the partition's input register to the edge at which the first
delivery beat is accepted. Both ends are capture edges, so one monitor sampling
``lnk*`` and ``dlv*`` on ``clk_core`` measures it. The table above gives 12
cycles against the specification's limit of 13, and the latency run of the
top testbench measures 12 (``latency_cycles``, *Top datapath pipelined for the
SRAM band*). Before the bank input registers were added it measured 10 (*Top
testbench against mutants and coverage*).

Single flow
~~~~~~~~~~~

One flow alone must deliver a write every two core cycles over eight links.
Its window holds 16 writes, so write S+16 can only be sent once S is acked, and
its beat 0 must be captured within 32 core cycles of the capture of S's beat 0.

We count from beat 0 of S at edge 0. Beat 7 is captured at edge 14. Let
``L_pick`` be the edges from the last beat to the pick register and ``L_ack``
the edges from the pick register to the ack register, both from the table
above. The sender registers the ack on ``clk_core`` at edge
R = 14 + ``L_pick`` + ``L_ack`` + 1 and launches beat 0 on the next
``clk_half`` edge after R, which is captured two core cycles later.

Since ``clk_half`` rises only at even edges, the capture is at edge
2 * floor(R / 2) + 4, and the loop closes in 32 cycles when
``L_pick`` + ``L_ack`` is at most 14. With ``L_pick`` = 7 and ``L_ack`` = 3,
R is 25 and beat 0 of S+16 is captured at 28, so 4 core cycles are spare. The
head copies of the flow hold S+1 from the edge that loads the ack register, so
S+16 is in window at the filter. The single-flow run of the top testbench
measures 2.000 core cycles per write (``single_flow_cycles_per_write``, same
record).

Throughput
~~~~~~~~~~

Each link at line rate brings one write per 16 core cycles, so eight links
offer 16 writes per 32 core cycles. Delivery takes two cycles per write, so at
most 16 leave per 32 cycles. The specification's floor of 15 leaves one write
in 16 for bank conflicts and scan bubbles.

The groups split the writes by ``seq[0]``, so each group takes 8 writes per
32 cycles. Each write costs one write and one read on each of its group's four
data banks and on its address bank, so each bank is busy 16 of 32 cycles on
average. A delivery read always wins its bank, and a delayed ingress word waits
in its port queue. The workload run of the top testbench, all ports at line
rate over 32 flows, delivers 16.00 writes per 32 core cycles
(``writes_per_32_cycles``, same record).

Protocol models
---------------

The window, duplicate, claim, abort, head-broadcast and ack rules were checked
in two Murphi models before their RTL, at the smallest size at which requests
collide (one flow, a window of 2, sequence numbers mod 8, three writes):

* The message model has two senders' copies of one flow, two ports, the top,
  the acks and the broadcast. A message that a state does not expect is an
  error.
* The slot-state model follows the claim, valid and pick pipeline cycle by
  cycle, with its tables and only the stalls and bypasses given above.

Both check ownership of a slot, data, order and deadlock, and both pass with
every cover hit (1,158,091 and 95,832 states). With the window check at the
claim removed, both find DR-1, across two ports and back to back on one port.
With the ack sent before the broadcast has landed, the message model finds a
sender whose next write is dropped as out of window. *Protocol models* gives
the runs and what each model leaves out.

The models settled these points, and the RTL follows them:

* ``d`` = 15 is in window and 16 is out of window, 2047 is out of window and
  2048 is a duplicate. No port head copy is ever ahead of the top's head, so a
  copy ahead of the window cannot reach the top. The top still drops one and
  counts it as late.
* The claim is made only when word 0 is written to bank ``(g,0)``. Of two sops
  for one slot, one claims and the other is checked after the claim has entered
  the tables, so it is a held duplicate. Which port wins is free.
* Claimed, valid and the heads are read at the start of a cycle and written at
  its end, for a claim, an eop, an abort and a pick in the same cycle.
* The claim uses ``head + 1`` when a pick of that flow commits in the same
  cycle. The only copy this affects is a late copy of the head write checked
  in the cycle of its own pick, which is then counted as late, not as a held
  duplicate.
* There is no bypass for a free. A sop checked in the cycle that its slot is
  freed by a bad CRC or an abort is a held duplicate, and the write waits for
  a retry.
* A bad eop word is still written to its bank, so the bank schedule does not
  depend on the CRC. The old words stay in the banks and are overwritten by the
  next claimer before valid is set.
* Delivery reads take their banks before ingress words, so the next occupant of
  a slot cannot overwrite a word before it is read.
* The ack may leave once the write's reads are issued and every partition's
  head copy holds the new head. Acked writes are delivered unless
  ``rst_core_n`` intervenes, which the models leave out.

The DR-1 counterexamples became the late-copy sweep of the ``errors`` run of the
top testbench.

Floorplan
---------

The die is about 3:1 with the partitions in a row along the south edge. The
main sizes follow from the cell estimates and the utilization targets.

Partition outline
~~~~~~~~~~~~~~~~~

The plan estimated a partition at about 3,500 flops (a 12-entry FIFO alone is
12 x 195 bits) at 0.29 um\ :sup:`2` (``DFFHQNx1``) and about 15,500 other
cells at about 0.08 um\ :sup:`2`. That is about 0.12 um\ :sup:`2` per cell, or 2,280
um\ :sup:`2` for 19,000 cells. At 54% the core needs 4,220 um\ :sup:`2`. The
width is fixed at 54 um by the row of eight below, so the height is 78.2 um,
rounded up to 292 rows of 0.27 um (78.84 um). The planned outline is about
54 x 79 um.

The partition has 317 pins on its north edge (``iw_*`` 198, egress in 72,
``hb_*`` 18, ``st_*`` 19, clocks, resets, test and scan 10) and 205 on its
south edge (link 131, credits 2, egress out 72). On M5 (0.048 um pitch) the
north pins use one track in three over 46 um of the 54 um edge. The clock pins
sit in the middle of the north edge.

Die
~~~

The top's utilization is counted as sign-off counts it, as top cells, SRAMs
and partition outlines over the top's core. The plan sized the top's own logic
at 19,000 cells of 0.12 um\ :sup:`2` (2,280 um\ :sup:`2`) and derived the die
from that estimate. Synthesis of the frozen RTL gives 48,852 cells, 11,513 of
them registers, with 7,118 um\ :sup:`2` of cell area, or 0.146 um\ :sup:`2`
per cell. That is 2.6 times the estimate in cells and 3.1 times in area.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (um\ :sup:`2`)
   * - eight partitions, 54 x 78.84 um
     - 34,060
   * - eight data banks, 16.72 x 84 um
     - 11,240
   * - two address banks, 16.72 x 42 um
     - 1,400
   * - 48,852 top cells as synthesized
     - 7,118
   * - total
     - 53,818

At 52% this needs 103,500 um\ :sup:`2`, which at 3:1 is a die of about
557 x 186 um. The plan took 530 x 177 um from the estimate of 94,200
um\ :sup:`2`. The die as built is given in "Floorplan as built".

The figures come from the top's synthesized netlist, written after the RTL
freeze (commit ``6297e9c``). With the eight partitions and ten SRAMs it has
48,870 instances and 11,513 registers, the figures of run ``core-pipeline``
(*Top datapath pipelined for the SRAM band*). The RTL and the synthesis script
have not changed since the freeze, and the netlist was not synthesized again
for this count. Cell areas are the kit's LEF sizes, which equal its Liberty
areas for all 116 cells in use. The SRAMs (12,640 um\ :sup:`2`) and the
partitions are not counted as cells.

Most of the top is the crossbar and the tables beside the SRAMs:

.. Generated by checks/cell_breakdown.py from build/rob_top/synth/rob_top.v, areas from the LEF sizes in $FLOW_HOME/platforms/asap7/lef.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Share of area
   * - crossbar, transport registers (rob_core_transport)
     - 3,440
     - 1,600
     - 667.9
     - 9.4%
   * - crossbar, port queues (rob_core_port)
     - 14,440
     - 3,704
     - 1,994.5
     - 28.0%
   * - bank input registers (rob_core_bank, rob_core_bank_select)
     - 7,789
     - 1,300
     - 1,138.5
     - 16.0%
   * - claim units (rob_core_claim)
     - 3,520
     - 326
     - 423.3
     - 5.9%
   * - slot tables (rob_core_slot_state)
     - 8,006
     - 2,030
     - 1,235.3
     - 17.4%
   * - head scan (rob_core_head_scan)
     - 1,744
     - 83
     - 217.3
     - 3.1%
   * - delivery buffer (rob_core_delivery)
     - 7,803
     - 2,122
     - 1,154.7
     - 16.2%
   * - ack and head broadcast (rob_core_ack)
     - 582
     - 180
     - 80.5
     - 1.1%
   * - status (rob_core_status)
     - 1,147
     - 98
     - 156.8
     - 2.2%
   * - AHB registers (rob_ahb_regs)
     - 331
     - 56
     - 42.7
     - 0.6%
   * - clock unit (rob_clock_unit)
     - 42
     - 14
     - 6.3
     - 0.1%
   * - other
     - 8
     - 0
     - 0.3
     - 0.0%
   * - top logic in total
     - 48,852
     - 11,513
     - 7,118.0
     - 100%

The table was generated by ``checks/cell_breakdown.py`` from the synthesized
netlist. Synthesis keeps the hierarchy only in register names, so registers
are counted by their instance names, and a combinational cell is counted with
the unit whose registers, SRAM pins or clock pins it feeds. The 4,259 cells
that feed more than one unit, mostly inverters on register outputs read by two
neighbouring stages, are counted with the unit they feed most. The eight cells
under "other" are the tie cells that hold the top's scan outputs low until the
layout stitches the chains.

Note that the port queues store the 64-bit header with every word, although
only word 0 carries one: 1,024 header registers in the queues of the eight
ports. One header register per port would save about 512 registers. This is
an area recovery for after the release, not a change now.

The plan took a die of 530 x 177 um from the first estimate. Its height
divided as follows, south to north:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Band
     - Height (um)
   * - south strip for the top's south port buffers (11 rows)
     - 3
   * - partitions
     - 79
   * - channel for transport registers and head broadcast copies
     - 6
   * - SRAM band
     - 84
   * - delivery and ack registers along the north edge
     - 5

The die height is set by the partitions, the south strip and the 84 um SRAM
column, so the top's logic lies beside the SRAMs.

Channels and partition positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions are placed west to east in port order, all in R0. The
specification allows channels of at most 12 um. Eight partitions and seven
12 um channels take 516 um, which leaves 7 um at each end of a 530 um die, so
partition ``n`` starts at x = 7 + 66n um. The channels carry the top's M1 to M6
routes that cannot pass over a partition (the south strip's supply and feeds,
and the spread of ``hb_*``, ``st_*`` and reset nets between neighbours).

SRAM band
~~~~~~~~~

The ten macros are unrotated and placed in mirrored pairs whose M4 pin edges
face a shared logic channel. Group 0 and ``u_addr_g0`` are on the west half,
group 1 and ``u_addr_g1`` on the east half. A pair channel holds the 8-to-1
write-data mux and the read-data registers of its two banks, about 440
um\ :sup:`2` at 50%, so it is planned at 8 um. Each half is then two pairs
(2 x 41.4 um), the address bank with its pins toward the centre, and 2 um
halos, about 104 um. A 40 um centre column holds the bank-side crossbar
stage, the slot state, the head scan and the clock unit at the die centre.
The band is about 248 um wide, centred on the die. The macros block M1 to M4
only.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Clock
     - Pins
   * - south
     - ``clk_half``
     - ``lnk<n>_*`` and ``lnk<n>_credit`` below partition ``n``, and
       ``egr<n>_out``
   * - north
     - ``clk_half``
     - ``egr<n>_in`` directly above partition ``n``, routed straight south on
       M5 and M7 with no flops in the top
   * - north
     - ``clk_core``
     - ``dlv_*``, ``ack_*`` and ``dlv_ready`` above the centre of the band
   * - west
     - ``clk_quarter``, static and async
     - AHB-Lite, ``clk_core``, ``div_sync``, the resets, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The AHB registers sit on the west side. Partitions route on M1 to M6 and the
top on M1 to M7, with M7 as the only top layer over the partitions.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The plan above did not route. With an 8.64 um channel between the partitions
and the SRAM band, global routing of the first top left 163,460 tracks of
overflow (run ``top-groute-1``, *Top routing capacity*). Every port sends
words to both bank groups and the delivery reads all eight banks, so a few
thousand nets cross the centre of the die from east to west. Over the
partitions the top has only M7, which runs north to south, and over the SRAMs
only M6. The cuts through the SRAMs next to the centre are the narrowest.

The die is sized from the outline goal of 117,000 um\ :sup:`2` less rounding
(116,600 um\ :sup:`2`), not from a utilization. The width is the row of eight
partitions, and the channel between the partitions and the band takes the
height that the budget leaves. A narrower partition makes the die narrower and
the channel wider, and each micrometre of channel adds about 46 tracks to the
cuts beside the centre. We took the partition at the width that gives the
lowest aspect of the goal with some margin:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Item
     - As built
   * - partition
     - 65.34 x 73.71 um
   * - partition pitch and channels between them
     - 70.85 um, 5.5 um
   * - die
     - 565.92 x 206.01 um
   * - area and aspect
     - 116,585 um2, 2.75:1
   * - south strip
     - 2.16 um (8 rows)
   * - channel between partitions and SRAM band
     - 41.82 um
   * - SRAM band along the north edge
     - 316.2 um wide, 84 um tall, 2.16 um below the core's edge
   * - pair channels, centre channel
     - 16.2 um, 75.6 um

At 2.95:1 (partitions of 68.04 x 70.74 um) the channel was 37.5 um and global
routing was 2,281 tracks short, at 2.75:1 it was 1,048 tracks short (runs
``top-fp-a4`` and ``top-fp-a5``, *Top floorplan at 3:1*).

Fences by function were tried first: each port's transport registers above
its partition, its queue at the foot of the band, each bank's input registers
along its SRAM's write pins, the slot tables, claim and head scan between the
address banks, delivery above them, and the AHB registers at the west pins,
each region sized from its cells' area at 60%. A port's queue must take its
grant in the cycle of its request from arbiters near the centre, which above
the outer partitions took 1.9 ns, and each queue sends 200 bits to every bank.
Every arrangement of fences that we tried packed those nets into one channel
or strip, and global routing was 12,681 to 80,351 tracks short (runs
``top-fp-a1`` to ``top-fp-a3``). Only the clock unit is fenced now. It sits on
the die's centre line just above the partitions' clock pins, off the band's
foot where the crossbar's routes run east to west. The other regions stay in
the flow with their sizing, left to placement by a setting.

Each link and egress pin lies straight across from the partition pin that it
feeds, so that its route runs north or south on M5 without a jog. The delivery
and ack pins lie over the address banks and the channel between them. Every
port that meets the top's own logic has a buffer beside its pin, the clock
ports aside, whose trees start with root buffers there.

Clock structure
---------------

The ``clk_core`` pin on the west edge feeds a buffered trunk to the clock unit
at the die centre. The divider registers hang on an early branch there, exempt
from the 595 ps target, at about 210 ps. The divider stage (clock-to-output and
mux) adds about 140 ps, so the divided roots start at about 350 ps and have
364 ps left to reach the far registers at 714 ps.

Each partition's internal tree is budgeted at 150 ps for both clocks, so the
top delivers ``clk_core`` to the partition pins at 445 ps and ``clk_half`` at
564 ps. From the centre that is 235 ps of core tree and 214 ps of divided tree
over the same distance. The offset between the two pins of each partition is
held within 30 ps of 119 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - ``clk_core``
     - divided clocks
   * - insertion at register clock pins
     - 595 ps
     - 714 ps
   * - arrival at partition pins
     - 445 ps
     - 564 ps
   * - partition internal tree
     - 150 ps
     - 150 ps
   * - skew inside a partition
     - 50 ps
     - 50 ps
   * - spread of arrivals over the top's sinks and partition pins
     - 50 ps
     - 50 ps
   * - offset between the pins of one partition
     - 119 ps within 30 ps
     -

The skew of 100 ps per domain is split evenly between the partition tree and
the top's delivery. At crossing registers the offset stays within 100 ps of
119 ps.

The branches are brought to their targets at SS with LVT buffers at their
roots, the cell of the tree and of the partitions' own trees, so that they
keep their places at FF. Each branch aims below its target by the error of
the cts stage's wire estimate on that branch, measured against the extracted
wires (9 ps at the ``clk_core`` registers, 22 to 25 ps at the partition pins,
run ``hold-budget-1``). The SRAMs are clocked from the input of the nearest
``clk_core`` leaf through a buffer of their own, which puts them with the
registers. One level lower they came 59 ps (SS) and 31 ps (FF) late, which
cost their inputs about 3,800 hold buffers against the SRAMs' 50 ps hold
time.

In shift, ``scan_clk`` reaches the three muxes together, and the divided
trees lose the divider stage that they have in func. Their registers and the
partitions' ``clk_half`` pins would then be clocked about 80 ps (SS) before
the ``clk_core`` side, while each partition's shift constraints take both of
its pins as one clock. The cts stage therefore puts a chain of buffers on the
scan clock's way into the ``clk_half`` and ``clk_quarter`` muxes, until the
divided side, taken on early arrivals at SS, is no longer ahead of the
``clk_core`` side. It must not be ahead, because the shift budgets of the
ports are referred to the ``clk_core`` side. The functional clocks do not pass
the chains.

Offsets at crossing registers as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``top-checks-3`` measured the offset at every register pair between
``clk_core`` and a divided clock, in both directions, on the routed top of run
``top-route-10`` with the routed partition of run ``port-signoff-65`` and its
own parasitics in every instance (``checks/crossing_offsets.tcl``), and
``checks/offset_table.py`` made the table below from its pair files. The offset
is the divided clock's arrival less ``clk_core``'s, each midway between early
and late. SS is held to 119 ps and FF to 65 ps, each within 100 ps and inside
the core period. All 31,516 pairs pass at both corners. The worst pair of each
unit, counted by its capture register, is:

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 16 42

   * - Unit
     - Pairs
     - SS offset (deviation)
     - FF offset (deviation)
     - Worst pair at SS
   * - ``u_ahb``
     - 57
     - 125.4 (+6.4) ps
     - 58.8 (-6.2) ps
     - ``u_core.u_status.reg_rdata[9]$_DFF_P_`` to ``u_ahb.read_data[9]$_SDFFE_PP0P_``
   * - ``u_core.u_head_scan``
     - 1
     - 122.6 (+3.6) ps
     - 60.8 (-4.2) ps
     - ``u_ahb.pick_enable$_SDFFE_PP1P_`` to ``u_core.u_head_scan.enable_q$_SDFF_PP0_``
   * - ``u_core.u_slot_state``
     - 1
     - 118.0 (-1.0) ps
     - 59.6 (-5.4) ps
     - ``scan_lockup_0_0`` to ``u_core.u_slot_state.valid[319]$_SDFF_PP0_``
   * - ``u_core.u_status``
     - 225
     - 123.6 (+4.6) ps
     - 57.1 (-7.9) ps
     - ``u_ahb.reg_addr[6]$_SDFFE_PP0P_`` to ``u_core.u_status.reg_rdata[9]$_DFF_P_``
   * - ``u_port0``
     - 3,904
     - 98.7 (-20.3) ps
     - 47.4 (-17.6) ps
     - ``u_port0/u_fifo.entry[2][194]$_DFFE_PP_`` to ``u_port0/u_read_control.iw_data[127]$_DFFE_PP_``
   * - ``u_port1``
     - 3,904
     - 98.6 (-20.4) ps
     - 47.4 (-17.6) ps
     - ``u_port1/u_reset.half_run$_DFF_P_`` to ``u_port1/u_read_control.flag_select[8]$_DFFE_PP_``
   * - ``u_port2``
     - 3,904
     - 108.3 (-10.7) ps
     - 56.0 (-9.0) ps
     - ``u_port2/u_reset.half_run$_DFF_P_`` to ``u_port2/u_read_control.flag_select[8]$_DFFE_PP_``
   * - ``u_port3``
     - 3,904
     - 103.9 (-15.1) ps
     - 51.8 (-13.2) ps
     - ``u_port3/u_reset.half_run$_DFF_P_`` to ``u_port3/u_read_control.flag_select[8]$_DFFE_PP_``
   * - ``u_port4``
     - 3,904
     - 104.8 (-14.2) ps
     - 53.8 (-11.2) ps
     - ``u_port4/u_reset.half_run$_DFF_P_`` to ``u_port4/u_read_control.flag_select[8]$_DFFE_PP_``
   * - ``u_port5``
     - 3,904
     - 104.3 (-14.7) ps
     - 53.4 (-11.6) ps
     - ``u_port5/u_reset.half_run$_DFF_P_`` to ``u_port5/u_read_control.flag_select[8]$_DFFE_PP_``
   * - ``u_port6``
     - 3,904
     - 104.3 (-14.7) ps
     - 53.3 (-11.7) ps
     - ``u_port6/u_reset.half_run$_DFF_P_`` to ``u_port6/u_read_control.flag_select[8]$_DFFE_PP_``
   * - ``u_port7``
     - 3,904
     - 102.0 (-17.0) ps
     - 53.3 (-11.7) ps
     - ``scan_lockup_7_0`` to ``u_port7/u_fifo.entry[4][17]$_DFFE_PP_``

Inter-clock uncertainty of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition run, the partition sees ``clk_half`` at its pin with an ideal 119 ps
offset, and OCV acts only on the two 150 ps internal trees. With 5% OCV that is
0.05 x (150 + 150) = 15 ps. Flat, we assume only about 30 ps of the two paths
is credited as common, because pessimism removal may not follow a path through
the divider register. OCV then acts on 565 and 684 ps, giving
0.05 x (565 + 684) = 62.5 ps. The difference is 47.5 ps, which we round to
50 ps.

The partition constraints therefore add 50 + 30 = 80 ps of setup and hold
uncertainty between ``clk_core`` and ``clk_half`` (the 30 ps being the pin
offset tolerance), so that its crossings also hold in the flat design. With
this uncertainty the routed partition meets both directions (run
``port-route-d14``, *Partition crossings with the inter-clock uncertainty*).
The worst core-to-half hold slack is 36.0 ps at the fast corner, on the
head-copy path into the filter, and the worst half-to-core setup slack is
134.8 ps at the slow corner. Flat timing across the hierarchy has not been run
yet, so the check that these paths are no worse flat is still open.

Pin offset per corner
~~~~~~~~~~~~~~~~~~~~~

The offset between the two clock pins of a partition is the difference of the
top's two insertion delays, which are almost all cell delay. It therefore
shrinks with the cell delays at the faster corners. On the routed top of run
``top-route-6`` the offsets at FF were 63 to 74 ps where SS gave 119 ps, and
flat timing found four partition crossings up to 7.5 ps worse than the
partition run, which had assumed 119 ps at FF too. The partition constraints
now take the offset of each corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - SS
     - TT
     - FF
   * - planned offset at the partition pins
     - 119 ps
     - 90 ps
     - 65 ps

FF and TT follow from the SS offset with the ratio of the buffer delays of the
three corners (about 0.55 and 0.75). Each keeps the 30 ps tolerance. The
clock report holds the routed top to these values.

Sign-off and the partition's timing views read one corner a session, and take
that corner's offset. The layout flow loads both corners in one session, where
the timer has one source latency per clock in each mode, so it gives each
corner a mode of its own with that corner's offset and uncertainties. Release
1.0 still loaded both corners under one set of constraints, with the SS offset
and 54 ps more hold uncertainty from ``clk_half`` to ``clk_core``. That asked
every ``clk_core`` to ``clk_half`` path for 54 ps more delay at FF than sign-off
does, which cost about 71 hold buffers in each instance (run
``hold-budget-1``). An early and late range of 65 to 119 ps was tried before
that and cost both checks of every ``clk_core`` to ``clk_half`` crossing 54 ps,
since the timer then takes the wrong end of the range at each corner.

Hold repair margins
~~~~~~~~~~~~~~~~~~~

Each stage repairs hold to a margin above the constraints' own uncertainty,
which covers what the next stage's wires take away. Only ends below the margin
are repaired. The margins come from the loss of hold slack between each
estimate and the extracted wires, over the ends estimated within 70 ps, on the
routed release 1.0 (run ``hold-budget-1``):

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Stage
     - loss at p99.9
     - margin
     - reason
   * - top, clock tree
     - 18.0 ps
     - 10 ps
     - global routing repairs again
   * - top, global route
     - 10.2 ps
     - 20 ps
     - the ECO's 10 ps plus the loss
   * - top, ECO on extracted wires
     - 0
     - 10 ps
     - kept from release 1.0
   * - partition, clock tree
     - 7.6 ps
     - 10 ps
     - global routing repairs again
   * - partition, global route
     - 6.1 ps
     - 12 ps
     - the loss plus about 6 ps that a partition's hold loses in the flat
       design

Scan enable budget
~~~~~~~~~~~~~~~~~~

``scan_en`` is static in functional operation, and the partition times it only
so that its tree is bounded and buffered. The top drives it from its west pin
to all eight partitions, so the far partition sees it last. On the routed top
of run ``top-route-6`` it reached ``u_port7`` 456 ps after the mean
``clk_half`` arrival at SS, against the 400 ps that the partition had assumed.
The budget is therefore 500 ps after the mean ``clk_half`` arrival. It is
referred to ``clk_half``, so that the ``clk_half`` flops see no hold check at
the edge that they share with ``clk_core``. The ``clk_core`` flops then have
881 ps less the budget, the 110 ps of inter-clock uncertainty and their setup
time for the partition's own enable tree of about 140 ps. A budget of 600 ps
left them 52 ps short, and a budget of 700 ps referred to ``clk_core`` left the
``clk_half`` flops 31 ps short at setup and 26 ps at hold. Flat timing checks
that the top delivers within the budget.

Power
-----

The partition grid is M1/M2 rails, M5 straps and M6 straps, which are the
partition's supply pins. The top grid is rails, M5 and M6 straps, and M7 straps
that cross the partitions' M6 pins and form the top's supply pins. M5 straps
over the macros reach the SRAM supply stripes on M4.

The static IR-drop limit is 3% per rail, or 18.9 mV at 0.63 V. The drops of the
two levels add, because a partition's supply pins sit at the voltage that the
top grid delivers, so the limit is shared out:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Level
     - Share
     - Drop at 0.63 V
   * - partition grid
     - 1%
     - 6.3 mV
   * - top grid
     - 2%
     - 12.6 mV

The top takes the larger share because it carries the current of all eight
partitions, the SRAMs and its logic across 530 um. The SRAMs are analysed
at 3 mW per 256x128 and 2 mW per 256x64 macro, 28 mW in all, or about 44 mA.
The logic power comes from the sustained-workload activity (planned).

Cell and utilization targets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Partition
     - Top
   * - utilization at the floorplan, from the scan-inserted netlist
     - 54%
     - 52%
   * - SLVT cells, at most
     - 25% (4,750 of 19,000)
     - 25%
   * - channels between partitions, at most
     -
     - 12 um

The SLVT limit applies at each level and is counted over its standard cells.
The sizes above are first estimates and are redone after the first synthesis.

Targets
-------

Each target above is measured as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Measured by
   * - setup and hold in both modes at SS with OCV, hold also at FF
     - sign-off timing of each level, flat timing across the hierarchy
   * - insertion delay
     - clock tree reports of the top
   * - skew per domain and the offset at crossing registers
     - sign-off skew check, and the routed report of the offset at every
       crossing register
   * - uncontended latency (``latency_cycles``)
     - latency run of the top testbench
   * - one flow alone (``single_flow_cycles_per_write``)
     - single-flow run of the top testbench
   * - all ports at line rate over 32 flows (``writes_per_32_cycles``)
     - sustained run of the top testbench, which also gives the power activity
   * - divider phase within eight core cycles of a reset or a pulse, with no
       short phase
     - four-state divider simulation

The utilization and channel targets are held by the floorplan check in CI, and
the SLVT share by our own SLVT check and the IR drop by sign-off. Every figure is planned until a run
has measured it, and the run records name the run that made each figure.

RTL freeze
----------

The RTL is frozen at commit ``6297e9c``. The first full pass of both levels
(runs ``port-signoff-1`` and ``top-route-6``) called for one round of RTL
change, the pipelining of the top datapath for the SRAM band (*Top datapath
pipelined for the SRAM band*). Its remaining misses are in the flow and the
constraints, and the testbench meets the coverage bars on this RTL (99.7% of
lines and 98.9% of branches, with 27 of 30 and 20 of 20 mutants caught,
*Coverage and mutants at RTL freeze*).
From here on an RTL change needs a reason from a run report, a review or a
failing test, and the change names it.

Two such changes came after release 1.0, both from failing cases worked
through the RTL (faults F-1 and F-2 of the design review). The partition's
write control returns link credits by the sender's beat positions, so that a
sop or eop flipped on the link no longer loses or gains credits (*Link credits
after a flipped sop or eop*). The clock unit loads the ``clk_quarter`` divider
of a full reset one core edge later, so that the load can no longer cut a
phase (*Divider simulation without the full-reset exemption*). Both levels
were laid out again with both changes in one run (*Layout of the link credit
and divider load changes*).

