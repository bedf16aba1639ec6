Integration notes
=================

These notes are for the chip team that places Lobster-ROB. The behaviour at
each port is given in *Lobster-ROB interface*, and the clocking and reset
rules in *Lobster-ROB specification*.

Clocks and sync
---------------

``clk_core`` comes from the shared PLL at the west edge. The insertion delay
at SS, from the ``clk_core`` pin to register clock pins, is 595 ps for
``clk_core`` and 714 ps for ``clk_half`` and ``clk_quarter``, the same as the
neighbouring blocks on that PLL. The divided clocks are made inside, so the
chip supplies only ``clk_core``, ``div_sync`` and, for test, ``scan_clk``.

``div_sync`` must be high for one core cycle and come from the chip's sync
generator, in the phase of the neighbours (their ``clk_quarter`` rises on the edge that
samples the pulse and on every fourth core edge after it). We need:

* one pulse within each full reset, sampled at least 2 core edges after all
  three resets are low and at least 8 core cycles before the first of them is
  released,
* any later pulse in the same phase. Outside a full reset, a pulse in another
  phase realigns the dividers by stretching their phases, and the block's slow
  interfaces are then out of step with the neighbours until the next pulse.

Inside a full reset the pulse loads the dividers directly. If their count was
out of phase, as after a scan shift, one ``clk_quarter`` phase can be cut to a
single core cycle. All functional registers are held in reset at that time, and
the direct load is the only way out of an unknown count.

``test_mode`` and ``scan_en`` must be 0 in functional operation.

Reset sequencing
----------------

A full reset is needed at power-up and after each scan shift:

#. Assert ``rst_core_n``, ``rst_half_n`` and ``rst_quarter_n`` (low) while
   ``clk_core`` runs.
#. At least 2 core cycles later, send one ``div_sync`` pulse.
#. Keep all three low for at least 14 core cycles after the pulse and for the
   minimum lengths in *Lobster-ROB specification*, section "Minimum lengths".
   The 14 cycles give ``rst_half_n`` its 7 ``clk_half`` cycles when the
   dividers start from an unknown count.
#. Release the resets in any order. ``rst_quarter_n`` is released
   synchronously to ``clk_quarter``.

Each reset can also be used alone. The dividers keep running, so the block
keeps the neighbours' phase. What the neighbours see:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Seen outside
   * - ``rst_core_n``
     - Delivery and acks stop. All writes held in the top are lost, including
       acked writes not yet delivered. The heads return to 0, so the transmit
       side must restart all flows at sequence number 0. The links keep
       their credits, and only the entries that the reset discarded are
       credited back. Core registers answer ERROR.
   * - ``rst_half_n``
     - Writes on the links are lost, and open writes are aborted so that their
       retries succeed. The link senders must be reset with it. The full
       credit depth is returned afterwards. Port counters are cleared and
       answer ERROR during the reset. The egress bus keeps passing.
   * - ``rst_quarter_n``
     - The registers return to their reset values and ``pick_enable`` to 1.
       The top counters can be cleared once. ``ahb_hreadyout`` stays 1.

Link sender
-----------

The link sender of each port must:

* send a write as eight beats, with the header and CRC as given in
  *Lobster-ROB interface*, section "Link protocol",
* spend a credit before beats 0, 2, 4 and 6, and send only with credits in
  hand,
* reset its credit count to 0 with ``rst_half_n`` and wait for the credits
  that the partition returns after the reset,
* keep its credits through ``rst_core_n`` alone. Only the discarded entries
  are credited back, so it cannot hold more than the FIFO depth.

The FIFO depth is 14 entries.

Transmit side and acks
----------------------

An ack is a one-cycle pulse with no ready, and the transmit side must take one
in any cycle. It is cumulative. After an ack of sequence number S for a flow,
all writes of that flow up to S are taken, and the sender can send writes up
to S+16. A write beyond the window is dropped. Unacked writes can be resent on
any link at any time, and a copy of a write that is already held or delivered
is dropped, so retries are safe. A write whose claiming copy fails its CRC gets
no ack until a retry succeeds, so the transmit side needs a retry timer.

To keep one flow at one write every two core cycles, the sender must register
each ack on ``clk_core`` and launch beat 0 of the next write on the next
``clk_half`` edge.

Egress pass-through
-------------------

Slice ``n`` of the 576-bit egress bus enters at ``egr<n>_in`` on the north edge
above partition ``n`` and leaves at ``egr<n>_out`` on the south edge after
two ``clk_half`` cycles (4 ns), both stages in the partition. The slice
crosses the SRAM band on M5 and M7 with no flops in the top. It has no reset,
so it passes during all functional resets. Its value is not defined in
``shift``.

Hand-off
--------

Both levels are handed off once both are signed off (planned).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``rob_port``
     - GDS, LEF abstract, Liberty timing views at SS and FF, gate netlist,
       SPEF, SDC for ``func`` and ``shift``
   * - ``rob_top``
     - GDS with the eight partitions and the ten SRAMs merged, LEF abstract,
       Liberty timing views at SS and FF, gate netlist with the partitions as
       instances, SPEF, SDC for ``func`` and ``shift``

The partition views are needed with the top views for flat timing. The SRAM
macros are ``fakeram_256x128`` and ``fakeram_256x64`` from the PDK, so figures
that rest on their abstract or typical-only timing model are estimates.

Scan
----

The top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, and each
partition has two (``scan_in[1:0]``, ``scan_out[1:0]``). Chains are stitched
by location and grouped by clock tree, with a lockup latch (``DLLx1``) where a
chain changes tree and after the divider registers. Each top chain is planned
to pass through one partition's two chains and the top registers near it.
Inside a partition the ``clk_core`` chain has 627 flops and the ``clk_half``
chain 3,340, and neither needs a lockup latch (run ``port-route-d14``). The
lengths of the top's chains are set when the top is stitched.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and the divided clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 100 MHz on every register

Only these two modes are timed. After a shift, a full reset with its
``div_sync`` pulse is required before functional use.
