Top testbench against mutants and coverage
==========================================

Runs ``bench``, ``mutants`` and ``coverage`` of ``signoff/rob_top.toml`` and
``design,bench`` of ``signoff/rob_port.toml``, on the working tree after
``173d4db`` with the top datapath RTL as it stood at 23:15 (unchanged through
the last run).

The testbench as received passed all eight runs, but the mutant check failed
its bar over all modules. Five mutants survived there and three in control
logic. We answered them in four rounds, each a full mutant run with the same
draw, and we added one run (``saturation``), so the bench now has nine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Round
     - Bench change
     - All modules (at least 26 of 30)
     - Control logic (at least 14 of 20)
     - Lines
     - Branches
   * - 1
     - as received
     - 25 of 30, fail
     - 17 of 20
     - 620 of 624 (99.36%)
     - 227 of 232 (97.84%)
   * - 2
     - ``clk_quarter`` edge monitor around ``div_sync``, new ``saturation`` run
     - 27 of 30
     - 18 of 20
     - not run
     - not run
   * - 3
     - senders start from a random port, scan clock check
     - 27 of 30
     - 18 of 20
     - 622 of 624 (99.68%)
     - 229 of 232 (98.71%)
   * - 4
     - free and held duplicate sweep
     - 27 of 30
     - 19 of 20
     - 622 of 624 (99.68%)
     - 229 of 232 (98.71%)

Two mutants of each draw were proved equivalent and replaced, and one control
mutant (a RAM write enable) was set aside by rule. The sign-off bench passes
all nine runs. The figures did not move:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Target
   * - ``writes_per_32_cycles``
     - workload
     - 16.00
     - at least 15
   * - ``latency_cycles``
     - latency
     - 10
     - at most 13
   * - ``single_flow_cycles_per_write``
     - single_flow
     - 2.000
     - at most 2.0

The nine runs take about 4.7 s of simulation together (``saturation`` 2.3 s
for 70,455 core cycles, ``errors`` 1.2 s for 25,135), and the sign-off bench
check about 30 s including the build.

Survivors and what caught them
------------------------------

* Divider load stuck at 1 (``rob_clock_unit.sv:70``) and the full-reset
  synchronizer output inverted (``rob_sync.sv:21``). Both let a ``div_sync``
  pulse outside a full reset load the dividers and cut a ``clk_quarter``
  phase. The ``div_sync`` run now holds a back-to-back read of ``ID`` on the
  bus through each pulse, so ``ahb_hreadyout`` toggles at every ``clk_quarter``
  edge. It checks that no two edges are closer than 4 core cycles and that
  every edge from 8 core cycles after the pulse is in the new phase. Caught by
  ``div_sync``:

  ::

     BENCH FAIL cycle 1563: div_sync 2 core cycles off the phase: clk_quarter edges at 1537 and 1540, a short phase

* ``write_clear`` stuck at 1 (``rob_ahb_regs.sv:187``), so that any write with
  bit 0 set cleared the top counters. The ``saturation`` run writes 1s to
  ``CTRL``, the read-only registers and ``COUNTER_CLEAR`` bit 1, then reads
  the saturated ``FREED``.
* Head copy reset value inverted for one flow entry of one partition
  (``rob_head_copy.sv:20``, flow 19 in ``u_port2``). The senders always
  started from port 0, so each flow crossed one partition only. They now take
  turns from a random port, and the workload run's zero counters and its
  missing-delivery check catch a stale entry in any partition.
* ``freed_last`` without its flow match (``rob_core_claim.sv:110``). The
  ``errors`` run frees slot {21, g} by a bad CRC while a copy of the valid
  write in slot {20, g} arrives 0 to 12 ``clk_half`` cycles later, alone or
  behind another claim. With the scan stopped, every copy must count as a held
  duplicate. The mutant lets two of the 52 copies claim a valid slot:

  ::

     BENCH FAIL cycle 19335: free meets duplicate: HELD_DUP went up by 74, expected 76

  This mutant was caught by chance in round 1, which is why the control count
  did not rise in round 3.

The ``saturation`` run also checks the window edges of every partition just
out of reset (seq 15 accepted, 16 out of window, 4095 duplicate), and sends
8,193 cut writes on each port (sop, one beat, then the next sop). Each claims a
free slot and is freed by its abort, so ``FREED`` saturates at 0xFFFF and stays
there, each port counts exactly 8,193 protocol errors, and no slot is left
claimed. This covers the top counter's saturation branch, which no run reached
before.

The scan clock check in ``div_sync`` sets ``test_mode`` inside a full reset and
checks that the egress stages move once per ``scan_clk`` cycle, then ends the
reset with a ``div_sync`` pulse. It covers the clock mux's scan branch.

What still survives
-------------------

* ``rob_filter.sv:32``, bit 4 of ``distance`` stuck at 1 in
  ``distance >= 2048``. This is equivalent, since the compare only reads bit
  11, but the proof over the whole top did not finish in time.
* ``rob_core_round_robin.sv:24`` (bank g0w3) and ``rob_core_bank.sv:28``
  (bank g1w2, the arbiter advancing on reads). Both change only which port a
  bank serves first. The interface leaves the order between ports free, and at
  the designed bank load of one half no port waits long enough to show at the
  ports.
* ``rob_read_control.sv:89``, the next value of ``rd_open`` inverted in
  ``u_port2``. ``rd_open`` then toggles, so the partition still sends the abort
  at rest, sends some aborts with no write open (which the top ignores), and
  may send a sop word without the abort before it. The top frees an open claim
  on a sop by itself, so nothing differs at the top's ports.

Coverage left
-------------

* ``rob_credit.sv:52``, ``:54``, ``:55`` and ``:62``, the branch for a core side
  that runs while the half side's own synchronizer already shows
  ``rst_core_n``. The core side stops one cycle before the half side can see
  the reset, so in zero-delay simulation the two change together. Only the
  layout's offset (the ``clk_half`` register taking the old ``core_run``)
  reaches it.
* ``rob_credit.sv:86``, the clamp of the owed credit count. The count never
  exceeds the FIFO depth plus two slot returns, well under the clamp.

Notes
-----

* The mutant model (the RTL as Yosys reads it) missed one ``clk_core``
  falling edge when a sequencer delay ended in the same time step, which
  broke the egress check in ``errors``. ``wait_cycles(0)`` now returns at
  once, and the scan clock check waits 1.25 ns after each ``scan_clk`` edge so
  that it never wakes on a core edge.
* The interface says that a word that finds the FIFO full gets no credit back,
  while the partition returns one for it. The cut writes fill the FIFOs, but no
  run sends a word without a credit into a full FIFO, so this is not checked.
* ``designs/rob_port.json`` runs the workload only, and its bench file list
  lacks ``rob_core_claim.sv`` and ``rob_core_slot_state.sv`` (the simulator
  found them by search). Its ``design,bench`` check passes, with
  ``bench_writes_per_32_cycles`` at 16.
* The gate-level and four-state runs were not made here. The ``saturation``
  run is the longest at about 70,000 core cycles.
