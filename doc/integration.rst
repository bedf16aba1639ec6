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
samples the pulse and on every fourth core edge after it). It is timed as a
``clk_core`` input with up to 550 ps of input delay, the budget of
``dlv_ready``. We need:

* one pulse within each full reset, sampled at least 2 core edges after all
  three resets are low and at least 8 core cycles before the first of them is
  released,
* any later pulse in the same phase. Outside a full reset, a pulse in another
  phase realigns the dividers by stretching their phases, and the block's slow
  interfaces are then out of step with the neighbours until the next pulse.

Inside a full reset the pulse also loads the ``clk_quarter`` divider, one core
edge after the phase counter takes it. By then the divider has already taken
the sync phase by holding, so the load cuts no phase. It only ends an unknown
count in a four-state simulation.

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

Each pin has a minimum low time, whether it is asserted alone or in a full
reset. The lengths are derived in *Lobster-ROB specification*, section
"Minimum lengths", and the testbench applies each reset at that length.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low time
   * - ``rst_core_n``
     - 13 core cycles
   * - ``rst_half_n``
     - 7 ``clk_half`` cycles (14 core cycles)
   * - ``rst_quarter_n``
     - 1 ``clk_quarter`` cycle, with the pin low at a ``clk_quarter`` edge
   * - full reset
     - 14 core cycles after the core edge that samples the ``div_sync``
       pulse, and each pin's own minimum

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

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/rob_port/``
and ``build/handoff/rob_top/``. Beside them, ``build/handoff/manifest.sha256``
lists every file with its sha256, the commit of the checkout and the name of
the run, which is given as ``make handoff HANDOFF_RUN=<name>``. The files can be
checked with ``sha256sum -c manifest.sha256`` in that folder. The target builds
what is missing through the flow's own targets, so it runs from a clean
checkout as well as after ``make signoff``.

The partition's GDS, abstract and Liberty views are those of its own flow,
copied as they are. The top's abstract, Liberty, SPEF and power-aware netlist
are written by the scripts in ``flow/handoff/``, and each Liberty view in a
session of its own corner, because with several corners loaded the fast view
gets the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - ``rob_port``
     - ``rob_top``
   * - GDS
     - ``rob_port.gds``
     - ``rob_top.gds``, with the layouts of the eight partitions merged
   * - LEF abstract
     - ``rob_port.lef``
     - ``rob_top.lef``
   * - Liberty at SS, TT and FF
     - ``rob_port_slow.lib``, ``rob_port_typical.lib``, ``rob_port_fast.lib``
     - ``rob_top_slow.lib``, ``rob_top_typical.lib``, ``rob_top_fast.lib``
   * - routed netlist
     - ``rob_port.v``
     - ``rob_top.v``, with the partitions and SRAMs as instances
   * - power-aware netlist
     - ``rob_port.pg.v``
     - ``rob_top.pg.v``
   * - SPEF at SS, TT and FF
     - ``rob_port_slow.spef`` and so on
     - ``rob_top_slow.spef`` and so on
   * - SDC
     - ``rob_port.func.sdc``, ``rob_port.shift.sdc``
     - ``rob_top.func.sdc``, ``rob_top.shift.sdc``

The partition's views are needed with the top's for flat timing: link
``rob_port.v`` into every ``u_port<n>`` and read ``rob_port_<corner>.spef``
with ``-path u_port<n>``. Taps and fillers are left out of both netlists, as
they have supply pins only.

Run handoff-5
~~~~~~~~~~~~~

The views of release 1.0 are those of run ``handoff-5``: ``make handoff`` on
the build of the release run ``signoff-clean-4``, a clean checkout of commit
``da7ce67`` in which one ``make -j2 release`` built both levels, ran the own
checks and signed off each level with the release bars. 22 of its 24 files
are the same bytes as those of runs ``handoff-4``, ``handoff-3`` and
``handoff-2``, and the two GDS files differ only in the dates of their
headers; its sessions logged the same figures, which are given below from
run ``handoff-3``. When a layout is replaced, ``make handoff`` is run again
under a new run name, and the figures below are taken from its logs in
``build/handoff/logs/``.

Pins and supplies
~~~~~~~~~~~~~~~~~

The top is 565.92 x 206.01 um (2.75:1) in run ``handoff-3``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Layers
     - Pins of ``rob_top``
   * - west
     - M4
     - AHB-Lite, ``clk_core`` (y = 82.4 um), ``scan_clk``, ``div_sync``, the
       resets, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
   * - north
     - M5, and M7 for part of ``dlv_*`` and ``ack_*``
     - ``egr<n>_in`` above partition ``n``, and ``dlv_*``, ``ack_*`` and
       ``dlv_ready`` from x = 231.9 to 316.9 um
   * - south
     - M5
     - ``lnk<n>_*``, ``lnk<n>_credit`` and ``egr<n>_out`` below partition
       ``n``

``VDD`` and ``VSS`` are M7 straps running north to south over the whole die,
0.544 um wide, with a strap of each net every 8.64 um. The abstract blocks M1
to M7 over the whole die, so chip wires cross the block on M8 and above, and
the chip grid joins the M7 straps from M8.

The partition is 65.34 x 73.71 um in run ``handoff-3``, with every pin on M5.
The north edge has ``iw_*``, ``hb_*``, ``st_*``, ``egr_in``, ``clk_core``
(x = 31.7 um), ``clk_half`` (x = 33.6 um), the resets, ``test_mode`` and the
scan pins. The south edge has ``lnk_*``, ``credit`` and ``egr_out``. ``VDD`` and
``VSS`` are M6 straps running east to west, 0.288 um wide, with a strap of each
net every 6.48 um, and the top's M7 straps cross them.

Clock arrivals
~~~~~~~~~~~~~~

The chip must deliver ``clk_core`` to the pin with the same arrival as at the
neighbours' pins, since the insertion delay inside is matched to theirs:
595 ps for ``clk_core`` and 714 ps for the divided clocks at SS (see "Clocks
and sync"). Flat, with the partitions' registers counted, run
``top-checks-3`` measured 600.7 ps, 705.8 ps and 725.9 ps. The view sessions
of run ``handoff-3`` give these mean arrivals at the top's own registers and
at the partition pins, from the ``clk_core`` pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core``
     - ``clk_half``
     - ``clk_quarter``
     - partition ``clk_core`` pins
     - partition ``clk_half`` pins
   * - SS
     - 592.0 ps
     - 727.6 ps
     - 715.4 ps
     - 452.3 ps
     - 579.0 ps
   * - TT
     - 440.4 ps
     - 521.6 ps
     - 524.6 ps
     - 343.6 ps
     - 429.9 ps
   * - FF
     - 354.6 ps
     - 403.4 ps
     - 416.1 ps
     - 281.7 ps
     - 346.1 ps

The offset between the two pins of a partition is 122.3 to 130.2 ps at SS,
81.8 to 89.5 ps at TT and 59.9 to 67.4 ps at FF. These sessions read the SDC
without its driving cell. With the BUFx4 driver on the ``clk_core`` pin, as
sign-off reads it, the registers come about 10 ps later (``clk_core``
602.5 ps at SS).

In the Liberty views of the top, ``clk_core`` carries the clock-tree arcs
from the pin to the registers (206 to 750 ps at SS on the rising edge for the
fastest input slew, the low end being the dividers on their early branch).
Every port is timed from ``clk_core``, because the divided clocks are made
inside. A port on ``clk_half`` or ``clk_quarter`` is launched and captured
only on the core edges of its clock, whose phase ``div_sync`` sets. Paths to
and from those ports therefore need a multicycle of 2 or 4 core periods for
setup, with hold checked at the launch edge (``set_multicycle_path 2 -setup``
and ``1 -hold`` on ``clk_half`` ports, 4 and 3 on ``clk_quarter`` ports), and
the neighbours must run their divided clocks in the same phase.

In the partition's views, ``clk_core`` and ``clk_half`` each carry their own
clock-tree arcs, and ``clk_half`` is taken to reach its pin 119 ps after
``clk_core`` at SS, 90 ps at TT and 65 ps at FF. At SS the partition's
registers lie 115 to 143 ps behind the ``clk_core`` pin and 93 to 123 ps
behind the ``clk_half`` pin on the rising edge (run ``port-signoff-65``).

Constraints
~~~~~~~~~~~

The shipped SDC files are the committed constraints of each level and mode
with one change. In the committed files every port budget counts from the
register nearest the mean arrival of its clock, which a helper of the sign-off
command finds while the SDC is read. An integrator may not have that helper,
so the shipped files name the register that it found on the hand-off layout at
SS (``-reference_pin`` on each ``set_input_delay`` and ``set_output_delay``)
and no longer read it. A comment in place of the helper lists the registers.

* Set ``::clock_tree_built`` to 1 before reading the files, or the clocks stay
  ideal and the budgets count from the clock edge.
* The partition's ``func`` file takes the ``clk_half`` pin offset of one corner
  from ``::timing_corner`` (``SS``, ``TT`` or ``FF``). Without it the offset
  spans all three corners.
* The Liberty views were written from the ``func`` file without its
  ``set_driving_cell`` lines, because the driving cell's delay would otherwise
  count into every arc.

In the sessions of run ``handoff-3`` that wrote the shipped files, the
committed files with the helper gave these worst slacks at SS:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup (ps)
     - Hold (ps)
   * - ``rob_port`` func
     - +9.00
     - +50.56
   * - ``rob_port`` shift
     - +931.14
     - +49.79
   * - ``rob_top`` func
     - +5.85
     - +46.40
   * - ``rob_top`` shift
     - +322.09
     - +46.39

The shipped files of runs ``handoff-4`` and ``handoff-5`` have not been read back on their own.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have no drawn layout in the PDK, so the top's GDS holds
  ``fakeram_256x128`` and ``fakeram_256x64`` as empty cells, to be replaced by
  the memories' own layout. Their timing is a typical-only model that serves
  every corner under a doubled derate, so every figure through an SRAM is an
  estimate. That model has no supply pins, so a timer that links
  ``rob_top.pg.v`` warns that the SRAMs' ``VDD`` and ``VSS`` are not found.
* The PDK's extraction rules hold one RC model, so a level's three SPEF files
  carry the same parasitics. The top's are extracted once a corner. In run
  ``handoff-3`` the slow and fast files differ in 30 of 93,333 nets, only in
  how a net is split into nodes and in rounding, with the same total
  capacitance on each. The partition's files are copies of its one
  extraction.
* The Liberty views are of ``func`` mode. Shift timing needs the netlists,
  the SPEF and the ``shift`` constraints.
* The Liberty views leave out path exceptions that end on a pin. The top's
  bound on ``rst_quarter_n`` into the full-reset synchronizer is therefore
  timed in the view as an ordinary path into a ``clk_core`` register, which
  is tighter (setup 624 to 658 ps and hold 565 to 570 ps against
  ``clk_core`` at SS for the fastest slews).
* The LEF abstracts carry no antenna data, and there is no IR-drop or
  electromigration view. The top's IR drop is checked in its whole
  sign-off: 0.47% in the release run ``signoff-clean-4``.
* Both levels are signed off with the release bars in run
  ``signoff-clean-4`` of commit ``da7ce67`` (``runs/signoff-clean-4.rst``),
  with ``SIGNOFF PASS rob_port`` and ``SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``; the sign-off's own
  notes on what it estimates (the SRAMs' timing, power and layout among
  them) hold for these views too.

Scan
----

The top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, and each
partition has two (``scan_in[1:0]``, ``scan_out[1:0]``). Chains are stitched
by location and grouped by clock tree, with a lockup latch (``DLLx1``) where a
chain changes tree and after the divider registers. Each top chain is planned
to pass through one partition's two chains and the top registers near it.
Inside a partition the ``clk_core`` chain has 627 flops and the ``clk_half``
chain 3,340. Each top chain holds 1,427 to 1,488 top flops and one
partition's two chains, 5,394 to 5,455 flops in all (run ``top-checks-3``).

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
