Design review
=============

The plan of Lobster-ROB was reviewed before design work against the
requirements alone. The reviewers worked concrete cases through it and
reported the faults that they could show. The fixes are now part of the
design, as described in *Lobster-ROB specification* and
*Lobster-ROB interface*.

Each finding names the check that covers it. The testbench runs are the
eleven runs of the top testbench (``workload``, ``latency``, ``single_flow``,
``errors``, ``ahb``, ``resets_alone``, ``resets_all``, ``div_sync``,
``saturation``, ``overrun`` and ``link_faults``), which all pass on the RTL
(*Top testbench against mutants and coverage*, *Words sent without a credit
into a full FIFO* for ``overrun``, and *Link credits after a flipped sop or
eop* for ``link_faults``). The message and pipeline models pass as given in *Protocol
models*. The divider simulation is the four-state simulation of the clock unit
alone, and it passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 22 12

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
     - ``errors`` run (a second copy on another port and on the same port,
       beat 0 at every cycle from 0 to 16 after the first copy's last beat).
       Message and pipeline models, which find the fault when the check is
       removed.
     - passes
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
     - ``resets_alone`` and ``resets_all`` runs (each reset at its minimum
       length at every core cycle of a write, all ports in traffic, every flow
       reaching its last sequence number after retries). Protocol errors in
       the ``errors`` run, and 8,193 cut writes per port in ``saturation``
       with no slot left claimed.
     - passes
   * - DR-3
     - Dividers that are never reset keep an unknown count in a four-state
       simulation, so the divided clocks never toggle and their domains never
       leave reset.
     - serious
     - During a full reset the ``div_sync`` pulse loads the ``clk_quarter``
       divider count one core edge after the phase counter takes it, when the
       hold rule has already aligned any known count. The one-bit
       ``clk_half`` divider always follows its target. A full reset, with its
       pulse, is required after scan shift.
     - Divider simulation from time zero with all resets low and no pulse,
       then one pulse, and again after a scan shift of random data. Both
       divided clocks are known and in the sync phase within eight core
       cycles.
     - passes
   * - DR-4
     - With the ack released after the second delivery beat is accepted, four
       transport stages and a registered sender, the single-flow loop is 34
       cycles, or 2.125 cycles per write against 2.
     - serious
     - The ack leaves once the bank reads are issued and the head broadcast has
       reached every partition. One transport stage is added. The loop is
       derived in the specification (28 of 32 cycles).
     - ``single_flow`` run with a registered sender,
       ``single_flow_cycles_per_write`` 2.000.
     - passes
   * - DR-5
     - ``rst_quarter_n`` through a two-flop synchronizer makes the first AHB
       write after reset meet registers still in reset, and it is answered
       OKAY and lost. Accesses to a domain in reset were also answered OKAY.
     - serious
     - ``rst_quarter_n`` is synchronous to ``clk_quarter`` with a timed
       removal and no synchronizer. An access to a core or half register whose
       domain is in reset gets ERROR.
     - ``ahb`` run (a write in the first quarter cycle after
       ``rst_quarter_n``, then a readback, and accesses during each reset),
       and an access in the first cycle after each reset in ``resets_alone``
       and ``resets_all``.
     - passes
   * - DR-6
     - The latency table started at a capture edge and ended at the launch of
       ``dlv_valid``, one edge before the first beat is accepted. Four
       transport stages then give 14 cycles against 13.
     - serious as budgeted
     - Latency is counted from the edge that captures the last link beat to
       the edge at which the first delivery beat is accepted. The table is
       counted that way (12 cycles with one transport stage and the bank input
       registers).
     - ``latency`` run, with one monitor sampling ``lnk*`` and ``dlv*`` on
       ``clk_core``, ``latency_cycles`` 12 (*Top datapath pipelined for the SRAM
       band*).
     - passes
   * - DR-7
     - On the balanced tree the divider registers would sit about 385 ps
       before the other ``clk_core`` registers. Phase enables taken from their
       count would carry that skew, ``div_sync`` would fail the port-register
       clock check, and a scan chain through them would have 400 ps of shift
       hold.
     - serious
     - The divider registers sit on an early branch, exempt from the
       ``clk_core`` target, and drive only the clock muxes. ``div_sync`` is
       captured once in a balanced register that feeds them and the phase
       counter. No crossing uses phase enables. A lockup latch follows the
       divider registers in the chain, and the clock unit sits at the die
       centre.
     - Timing reports of the divider branch after the top's clock tree
       (latency at the divider clock pins, ``clk_core`` skew, min-delay paths
       from the divider registers, which reach clock pins only), and flat
       timing.
     - passes: on the routed top the dividers sit at 211.8 ps on their early
       branch, the ``clk_core`` registers at 585.0 ps with 29.9 ps of skew,
       and the scan chains put a lockup latch after them (run
       ``top-checks-1``, *Own checks on the first routed top*)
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
     - Routed crossing report of the partition with the added uncertainty (run
       ``port-route-d14``, *Partition crossings with the inter-clock
       uncertainty*). Flat timing at SS and FF with each instance's
       parasitics.
     - partition passes. Flat (run ``top-checks-1``) the two directions of
       this finding are better than in the partition's own run, but at FF
       two other crossings lose up to 7.5 ps against it, because the
       partition's constraints keep the 119 ps offset at FF. Open.
   * - DR-9
     - The broadcast can write the head copy on the core edge that coincides
       with a ``clk_half`` edge. A multicycle hold exception on that path would
       let the filter read a mix of old and new bits and drop a good write.
     - minor
     - Core-to-divided hold on the head-copy path is a true check with no
       exception.
     - The constraints of both levels have no exception between functional
       clocks. The head-copy path into the filter is the worst core-to-half
       hold path of the routed partition, met by 36.0 ps (run
       ``port-route-d14``).
     - passes

Second review
-------------

A second review of the plan found five more cases, all in the clocks and the
resets. Each held against the plan, and each is fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 22 12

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
       pulse sets them, by holding, and in a full reset also by a load one
       core edge later that finds the count aligned. One pulse is required in
       every full reset, at least 2 core edges after all three resets are low
       and at least 8 core cycles before the first is released.
     - Divider simulation (pulses at each of the four phase offsets, each
       reset alone and two together with the counts running, a full reset with
       a pulse from a wrong phase). ``resets_all`` run, each full reset with a
       new divider phase, and ``div_sync`` run.
     - fixed, passes
   * - R2-2
     - ``rst_half_n`` falls alone just before a core edge. The write pointer
       clears slightly before the read pointer, so the running read side sees
       a non-empty FIFO and takes a stale last-word entry with a good verdict.
       A write of three new words and one old word is delivered and acked.
     - serious
     - Both edges of ``rst_core_n`` and ``rst_half_n`` are synchronized. On a
       single reset the running side blocks its crossing first, and the
       resetting side clears 7 core or 2 half cycles after it stops. The
       minimum reset lengths include this delay.
     - ``resets_alone`` and ``resets_all`` runs, each reset at its minimum
       length in each core cycle of a write. Zero-delay simulation cannot show
       the race of the two clears itself. The fixed delay removes it, and the
       run flags that carry the block are timed paths of the partition.
     - fixed, passes
   * - R2-3
     - ``rst_half_n`` alone clears the FIFO and the link-side record of an open
       write, so no abort can follow. The top is not reset, the slot of the
       write stays claimed, each retry is a held duplicate, and the flow stops
       until ``rst_core_n``.
     - serious
     - The read side keeps ``rd_open``, which ``rst_half_n`` does not clear.
       When that reset clears the FIFO while ``rd_open`` is set, the read side
       sends the top an abort and the slot is freed.
     - ``resets_alone`` run (``rst_half_n`` alone in each cycle of a write,
       every flow reaching its last sequence number after retries).
     - fixed, passes
   * - R2-4
     - The link is idle with all credits at the sender when ``rst_core_n`` is
       pulsed alone. The partition then returns its full depth again, so the
       sender holds twice the depth, and under bank contention a legal beat
       overwrites an unread word.
     - serious
     - After ``rst_core_n`` alone only the credits of the entries and words
       that the reset discarded are returned, counted on ``clk_half``. The full
       depth is returned only after ``rst_half_n``, with which the sender's
       credit count is reset.
     - ``resets_alone`` run, with the testbench check that the sender's
       credits plus the occupied entries never exceed the depth of 14.
     - fixed, passes
   * - R2-5
     - An abort written as a FIFO entry uses an entry that no credit paid for.
       Each framing error then leaves the sender one credit more, and with a
       full FIFO the abort has no room and is lost, leaving the slot claimed.
     - serious
     - An abort uses no FIFO entry and returns no credit. The read side sends
       it when it reads the next sop while ``rd_open`` is set, or when the FIFO
       is empty, ``rd_open`` is set and the write side reports no open write.
     - ``errors`` run (framing errors and a write sent without credits, with
       a draining FIFO) and
       ``saturation`` run (cut writes that fill the FIFOs, every slot freed),
       with the same credit check, and the ``overrun`` run (words sent with
       no credit left into a full FIFO, run ``bench-overflow-1``).
     - fixed, passes

Review of the routed 2.4:1 top
------------------------------

A review of what had landed with the routed top of run ``top-route-6`` raised
eleven findings on the floorplan, the clocks and the open items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 38 22

   * - ID
     - Finding
     - What was done
     - Runs and status
   * - F1
     - No logic is placed by function. The crossbar, head scan and delivery
       form one cloud in the band's centre, and lower density was the remedy.
     - Regions that find their registers by name and take the logic that
       feeds only them, sized from their cells' area at 60%: transport
       registers above each partition, queues at the band's foot, bank input
       registers along the SRAMs' write pins, slot tables and delivery between
       and above the address banks, AHB registers at the west pins. Each
       arrangement overflowed global routing by 12,681 to 80,351 tracks, and
       queues over their partitions missed the request and grant loop by
       1,028 ps. Only the clock unit stays fenced. The regions stay in the flow
       behind a setting.
     - ``top-fp-a1`` to ``top-fp-a4``. Not adopted, with the runs as the
       reason.
   * - F2
     - The clock unit is fenced on the crossbar's main east-west cut.
     - Moved onto the die's centre line just above the partitions' clock pins.
       At the band's foot the divided branch reached the pins 45 ps late.
     - ``top-fp-a1``. Fixed; the trees meet their targets (see F6 and the
       clock report).
   * - F3
     - Only one run was near 3:1.
     - Five runs at 2.75:1 and 2.95:1 within the outline goal, each judged at
       global routing with the overflow by layer and a congestion map.
     - ``top-fp-a1`` to ``top-fp-a5``. The die is 2.75:1 (within the goal of
       2.7 to 3.3).
   * - F4
     - Placement timed ideal clocks (-718 ps), so its repairs worked on paths
       that the tree then changed.
     - Before the tree the constraints give every sink its planned insertion
       delay (595 and 714 ps, partition pins 461 and 583 ps, dividers 210 ps).
     - ``top-fp-a5``: -881.9 ps after placement's design repair against
       -909.7 ps after the tree and its balance, 28 ps apart.
   * - F5
     - buffer_ports put 2,632 buffers on the ports where sign-off flagged 600.
     - A buffer beside the pin for each port that meets the top's own logic
       (410), none on ports that reach only partition pins, none on the clock
       ports, whose trees start there.
     - ``top-signoff-4b``: electrical 13 of 13 items pass on
       ``top-route-10``. Fixed.
   * - F6
     - Hold was repaired in functional mode only.
     - The shift mode's scenes are loaded beside the functional ones for the
       hold repairs after the tree and on global routes.
     - ``top-signoff-3``: shift hold +40.0, +21.8 and +13.5 ps at SS, TT
       and FF on ``top-route-9``. Fixed.
   * - F7
     - The partition kept the 119 ps pin offset at FF, where the trees give
       63 to 74 ps.
     - The partition's constraints take the offset per corner (SS 119, TT 90,
       FF 65 ps), derived in the specification (*Pin offset per corner*).
     - ``port-signoff-65``. Fixed.
   * - F8
     - ``scan_en`` reached ``u_port7`` 456 ps after the mean ``clk_half``
       arrival against a 400 ps budget.
     - The budget is 500 ps, derived in the specification (*Scan enable
       budget*).
     - ``port-signoff-65``; flat timing of the routed top settles the top's
       side.
   * - F9
     - No run sends a word without a credit into a full FIFO.
     - The ``overrun`` run.
     - ``bench-overflow-1``. Behaves as specified; closed.
   * - F10
     - The project's test inputs lie outside ``tests/cases``.
     - Moved to ``tests/cases``.
     - Closed.
   * - F11
     - The specification sized the top at 19,000 cells.
     - The measured size by unit replaces the estimate, with the header
       registers noted as an area recovery for later.
     - Closed.

Review of the 3:1 floorplan script
----------------------------------

Before the floorplan went on past its first placements, a reviewer who had
only the requirements, the specification's floorplan and clocking sections and
the new scripts with their logs worked twelve cases with numbers. The scripts
were then those of run ``top-fp-a1``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 32 22

   * - ID
     - Case
     - Outcome
     - Runs
   * - P1
     - The cuts through ``u_bank_g0w3`` and ``u_bank_g1w0`` carry about 2,960
       tracks for 2,100 to 2,350 nets, and more if the placement spreads the
       crossbar's nets as in the old run. At risk.
     - Confirmed. The overflow of every run sat at these cuts. The channel
       grew to 41.8 um.
     - ``top-fp-a1`` to ``top-fp-a5``
   * - P2
     - The queues' request and grant loop cannot close in one cycle if the
       queues sit apart from the arbiters. At risk.
     - Confirmed at placement (-1,028 ps). The queues are left to placement.
     - ``top-fp-a1``
   * - P3
     - The 2.16 um bank strips hold one scan flop per row, 95% of their rows.
     - Widened to 2.916 um, then left to placement.
     - ``top-fp-a1``, ``top-fp-a4``
   * - P4
     - Regions at 55 to 60%. The queue fences reach 0.054 um into the SRAM
       halo. The clock fence is 4% full.
     - The queue fences were dropped. The clock fence stays as it is, since the
       tree met its targets.
     - ``top-fp-a4``
   * - P5
     - Pins have room on every edge. The egress inputs are not held to M7.
     - The link and egress pins now lie straight across from their partition
       pins on M5, after the egress inputs jogged along the north edge.
     - ``top-fp-a3``
   * - P6
     - Insertion at SS is reachable, with 33 to 83 ps of margin on the
       divided clock at the outer partition pins.
     - Holds. The trees met 603.7, 716.8 and 708.3 ps at the registers and
       466.8 and 586.3 ps at the pins.
     - ``top-fp-a1``
   * - P7
     - Padding near sinks may spread the arrivals at FF by about 40 ps.
     - The pin offsets at FF were 60.9 to 66.5 ps against the planned 65 ps.
     - ``top-fp-a1``
   * - P8
     - Die area 116,580 um2 and aspect 2.95:1 meet the goals.
     - Holds (2.75:1 and 116,585 um2 as built).
     - ``top-fp-a5``
   * - P9
     - Utilization at the floorplan is 50.7% against 52%.
     - The floorplan check measures 51.8% with the taps and the scan flops,
       within its tolerance.
     - ``top-fp-a4``
   * - P10
     - The 12 um bound, read for every channel, fails the wide ones.
     - It bounds the gaps between partitions (5.5 um), as the check reads it.
     - none needed
   * - P11
     - The power grid was not run.
     - The grid and IR drop are checked by sign-off on the routed top.
     - sign-off of the routed top
   * - P12
     - The specification still describes the old floorplan and size.
     - Rewritten (*Floorplan as built*, *Die*).
     - none needed

Review of the build rules
-------------------------

In a clean clone of commit ``d8487de``, ``make -j2 signoff`` stopped at
once (``No rule to make target 'build/rob_top/final.def'``). Four findings on
the build rules followed, fixed with no change to the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 32 22

   * - ID
     - Case
     - Outcome
     - Runs
   * - R1
     - A top stage declared only its database, so ``final.def``, which
       sign-off, the GDS and the checks read, had no rule.
     - Every file that a stage writes and another rule or the sign-off
       configuration reads is an output of that stage (grouped target), at
       both levels.
     - ``make-graph-1``, ``signoff-clean-2``
   * - R2
     - The partition's views were a parse-time wildcard, empty in a clean
       checkout, so the top could be synthesized and floorplanned on the
       stand-in, and under ``make -j`` before the views existed.
     - The views are real prerequisites of the top's synthesis and of every
       stage, and are hashed; a missing view stops the stage. The stand-in
       lives only in ``standin-floorplan-top`` and ``early-top-standin``.
     - ``signoff-clean-2``
   * - R3
     - CI did not check the sign-off graph.
     - CI runs ``make -n release`` on an empty build folder and fails when
       make fails (``check-release-dry-run``). On the rules of ``d8487de`` it
       stops (no release target; ``make -n signoff`` stops with "No rule to
       make target build/rob_top/final.def").
     - ``make-graph-1``
   * - R4
     - No command gave the release verdicts.
     - ``make release`` builds as ``make signoff`` does and passes
       ``--release`` to each level's sign-off; the README states the command
       with its ``-j``.
     - ``signoff-clean-2``

Review of the hold-buffer recovery
----------------------------------

The plan to cut release 1.0's 35,009 hold buffers was reviewed once by
reading, before work on it began, for faults that appear when it is carried
out. The plan was fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-10
     - The partition's buffers are charged to the flow's 20 ps margin and the
       119 ps lag, and the quickest cut is DR-8's 80 ps. The partition's own
       sign-off still passes, but flat timing fails in all eight instances,
       while the real excess, the SS offset that the flow loads at FF, is
       missed.
     - serious
     - The constraints' uncertainties stay, DR-8's 80 ps among them. The
       breakdown gives the partition's hold requirement by corner, and the
       flow's corner and offset set-up was checked first.
     - Run ``hold-budget-1`` (every partition buffer classed by cause); flat
       timing of all eight instances at SS and FF in each routed attempt
       (``hold-fix-2``, ``hold-fix-3``).
     - passes in ``hold-fix-3``
   * - DR-11
     - An attempt removes partition buffers or moves the scan-clock delay into
       the cts stage. Both global routes look clean, and flat shift hold then
       fails at FF inside the partitions, found only in the record run.
     - serious
     - Each attempt that changes the partition or the scan-clock delay runs
       the flat timing check, both modes at SS and FF, on its routed layout
       before it is judged.
     - The attempt records give the worst path that ends inside a partition
       in each mode and corner, and the shift-mode offset between each
       partition's two clock pins (``INFO inside`` lines of the flat check).
     - failed in ``hold-fix-2`` (shift hold -29.6 ps at FF inside every
       partition), passes in ``hold-fix-3``
   * - DR-12
     - A crossing register is qualified with a phase enable that is true in
       the core cycle that ends at an aligned edge, so it launches on the edge
       that a multicycle hold assumes never launches. An assertion written
       with the same enable agrees with it, and every check passes while the
       filter can read a mix of old and new head bits.
     - serious
     - No timing exception is added between functional clocks. The
       specification's rule and DR-9 stand.
     - The exception list against the crossing list, in the record of the
       release 1.1 run.
     - open until that run
   * - DR-13
     - Three attempts reach 20,000 buffers and sign-off passes at both levels,
       but a pending row for the hold-buffer figure stops the release.
     - minor
     - The hold-buffer and ECO figures stand in the README's targets table and
       the run records, never in ``signoff/pending``.
     - none needed
     - done
   * - DR-14
     - A record run fails, its fix is committed with the rows of the run
       before it, and the release run on that commit builds a new layout whose
       record check fails against the old rows.
     - serious
     - The release commit holds only the rows of a whole record run that
       passed, on the same tree. After a failure the record and the fix are
       committed apart and the whole record run is repeated.
     - The record check of the release run.
     - open until that run

Faults found after release 1.0
------------------------------

These faults were found in the signed-off design after release 1.0, each with
a failing case worked through the RTL. Both fixes change RTL after the freeze
and are laid out together in one new layout of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F-1
     - The link flips eop onto beat 3 of a write. The partition cuts the write
       and takes beats 4 to 7 as beats with no open write, so the credits of
       beats 4 and 6 never come back. After seven such faults the sender
       holds no credit and the port stops until ``rst_half_n``. A sop flipped
       onto beat 1 opens a write on the sender's odd beats and returns five
       credits for four, so the sender holds 15 for 14 entries.
     - serious
     - Credits follow the beat positions at which a sender that keeps the
       link rules spends them. The partition frames the beats in eights, a
       cut write keeps its frame to beat 7 and returns the credits of its
       later words, and a sop on an odd beat of an open write starts nothing.
     - Testbench run ``link_faults`` (every single flip of sop or eop, then
       24 faults and 24 writes at line rate, with the sender's credits
       against the depth). It fails on the previous write control.
     - fixed, passes
   * - F-2
     - Phase counter 0 and both divider counts 0, as a scan shift can leave
       them, then a full reset whose pulse is sampled at the 3rd core edge.
       The load at the edge after the capture ends a ``clk_quarter`` phase
       after one core cycle. Over 128 such start states 64 give a 1 ns
       phase, and the divider simulation let it pass inside a full reset.
     - serious
     - The ``clk_quarter`` load comes one core edge later, when the hold rule
       has already aligned any known count, and the one-bit ``clk_half``
       divider always follows its target.
     - Divider simulation with every phase held to its nominal length and the
       128-case sweep, on the RTL and the routed top. It fails on the
       previous clock unit.
     - fixed, passes

