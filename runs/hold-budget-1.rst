Where the hold buffers of release 1.0 go, and why
==================================================

Run ``hold-budget-1`` lists every hold buffer (``hold<N>``) of both levels'
routed netlists of release 1.0 and sorts them by cause. The build is that of
run ``signoff-clean-4`` (commit ``da7ce67``), whose layouts ``make`` rebuilds
byte for byte. No layout was changed in this run. Two measurements were made:

* the hold-buffer budget, with ``make hold-budget`` (``checks/hold.mk``,
  ``checks/hold_buffers.tcl``, ``checks/hold_budget.py``)::

     make hold-budget HOLD_BUILD=<release build>

  Ten timer sessions, one a level, mode and corner, with the partitions linked
  flat into the top and each level's final SPEF. They took 1 min 47 s in all
  (top sessions 19 to 26 s and 1.6 GB each). ``make hold-count`` reads only
  the stage DEFs, the netlists and the stage logs, in 2 s.
* the agreement of each stage's wire estimate with the extracted wires, with
  ``make correlation-top correlation-port`` (``flow/correlation.mk``,
  ``flow/rob_top/correlation.tcl``, ``flow/rob_port/correlation.tcl``,
  ``flow/correlation.py``), in 2 minutes and 3.7 GB.

Both summary scripts fail on a missing or cut input, which ``make
hold-budget-faults`` and ``make correlation-faults`` show on kept bad inputs
under ``tests/cases/``.

Method
------

* **Stage.** A buffer's stage is the first stage DEF that holds it (``cts.def``,
  ``route.def``, else the final ECO). Within a stage the repair call comes from
  the log's ``RSZ-0032`` lines in order, with the names split in number order.
  The counts add up exactly at every stage, and the script fails where they do
  not.
* **Endpoints.** For each buffer the session finds the timing endpoints in its
  fan-out. The slack before repair is the slack now less the delay of the
  level's own hold buffers on the endpoint's worst hold path. It is an
  estimate on the final wires, which keeps their loads.
* **Mode.** A buffer is needed in a mode if a path through it had a slack
  before repair below the stage's margin in that mode, at either corner
  (20 ps at the top's cts and groute and in the partition, 10 ps at the ECO).
  "none" means that no path through it misses its margin on the final wires.

Counts
------

::

   rob_top cts call 1:     650 buffers, hold22304 to hold22953 (within setup repair, func scenes)
   rob_top cts call 2:   12356 buffers, hold22954 to hold35311 (hold repair, func scenes)
   rob_top cts call 3:    2121 buffers, hold35313 to hold37434 (hold repair, func+shift scenes)
   rob_top groute call 1:   12 buffers (within setup repair)
   rob_top groute call 2: 5053 buffers (hold repair, func+shift scenes)
   rob_top eco call 1:       1 buffers (within setup repair)
   rob_top eco call 2:    4536 buffers (hold repair, func+shift scenes)
   rob_port cts call 1:   1204 buffers, route calls 56 + 25 (four later taken back)
   HOLD COUNT top 24729, partition 1285, top + 8 x partition 35009

The top's buffers are 18,190 BUFx2 and 6,539 BUFx4, BUFx3 or BUFx6f; the
partition's 832 BUFx2 and 453 BUFx4.

Classes
-------

Slack before repair in ps, worst and median over the endpoints of each class
(the full tables are in the run folder's ``summary.txt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Endpoints
     - Buffers
     - SS worst / median
     - FF worst / median
     - Cause
   * - top
     - link inputs into the partitions (``lnk*`` port to ``clk_half`` pin)
     - 1,585
     - 7,356
     - -31.3 / -6.7
     - -41.5 / -26.9
     - minimum input delay of 0 taken at the reference register's early,
       derated arrival against the partition register's late arrival, and the
       top's ``clk_half`` registers 32 ps ahead of the partitions' at FF
   * - top
     - scan SI, ``clk_core`` to ``clk_core``
     - 6,829
     - 9,081
     - +18.7 / +57
     - -2.3 / +18
     - chain wires with no logic, padded to the margin and beyond it
   * - top
     - SRAM inputs
     - 999
     - 3,803
     - -38.4 / +59.5
     - -56.3 / -11.2
     - SRAM clocks one buffer behind a ``clk_core`` leaf, 59 ps (SS) and
       31 ps (FF) after the registers, and the SRAM's 50 ps hold
   * - top
     - partition ``clk_half`` pins to ``egr*_out``, func and shift
     - 593
     - 3,170
     - +77.8 / +108
     - +27.9 / +43
     - none on the final wires; put in with the shift scenes before the ECO
       delayed the scan clock into the ``clk_half`` mux
   * - top
     - partition ``clk_core`` pins to ``clk_core`` registers
     - 381
     - 542
     - +55.1 / +77
     - +23.8 / +35
     - none on the final wires
   * - top
     - ``dlv_ready`` and AHB inputs
     - 238
     - 304
     - -48.0
     - -36.0
     - minimum input delay of 0, as the link inputs
   * - top
     - AHB read of ``clk_core`` registers (``clk_core`` to ``clk_quarter``)
     - 29
     - 198
     - -62.7 / -53.0
     - -51.4 / -46.9
     - same-edge crossing with the divided clock's lag
   * - top
     - counter read ``st_data`` (partition to ``clk_quarter``)
     - 3
     - 20
     - -49.5
     - -37.6
     - same-edge crossing
   * - top
     - shift, out of ``clk_quarter``
     - 24
     - 95
     - -39.3
     - -53.6
     - ``clk_quarter`` is the earliest tree in shift
   * - partition
     - link inputs (port to ``clk_half``)
     - 203
     - 554
     - -27.5 / -19.2
     - -24.3 / -21.0
     - minimum input delay of 0 at the partition's mean arrival
   * - partition
     - scan SI, both trees
     - 535
     - 535
     - +34.5 / +52
     - +4.1 / +15
     - chain wires, padded to the margin
   * - partition
     - ``clk_core`` to ``clk_half`` (head copy into the filter, credit
       samples)
     - 18
     - 188
     - -104.7
     - -176.5 (flow) / -122.5 (sign-off)
     - same-edge crossing with the 119 ps offset and 90 ps uncertainty

Of the top's buffers, 10,527 serve no endpoint that misses its margin on the
final wires, 7,399 serve func alone, 6,715 both modes and 88 shift alone.

Causes checked
--------------

**Same-edge crossings.** In the partition the ``clk_core`` to ``clk_half``
crossings are the head copy into the filter (``u_filter.head_sample[0..11]``,
DR-9's true check) and the credit samples (``u_credit.read_sample``,
``core_run_sample``): 18 endpoints and 188 buffers an instance, 1,504 for the
chip. At the top they are the AHB read of core registers (198 buffers) and the
counter read (20). No top register crossing from ``clk_core`` to ``clk_half``
needed a buffer. The cts log gives the top's register offsets: 131.4 ps core to
quarter and 124.9 ps core to half at SS, 66.9 and 42.8 ps at FF. These are the
designed lag, and they cost about 1,700 buffers chip-wide, a twentieth of the
total.

**The partition's FF offset.** Timed with one corner at FF and 65 ps, every
partition ``clk_core`` to ``clk_half`` endpoint is exactly 54 ps better than
in the flow's view (-122.5 ps against -176.5 ps at worst), but all 188 buffers
are still needed. In proportion to each endpoint's deficit, about 71 of them
sit on the 54 ps, 570 for the chip, not the 10,280 of all partition buffers.
At SS the flow's 144 ps from ``clk_half`` to ``clk_core`` also costs 54 ps but
binds no buffer.

**The flow's margins.** Buffers whose paths met hold before repair and missed
only the margin: top cts 3,158 (2,508 endpoints), groute 1,450, ECO 111, and
544 in each partition (4,352 for the chip). Beyond the margins, the router's
hold repair also pads ends that already meet them. Run again on ``fill.odb`` up
to its hold repair, the ECO put in 4,469 buffers with one endpoint below its
10 ps margin, 4,484 without the five shift-delay buffers, and one when told to
leave ends that meet the margin alone (the option is named in ``tools/``). The
10,527 "none" buffers above are this padding.

**Global route against extraction.** The estimates of each stage against the
extracted wires of the same netlist (``groute.odb`` against ``fill.spef``, the
partition's ``route.odb`` against ``final.spef``), as mean (standard
deviation) of estimate less extraction in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - cts stage as run, SS / FF
     - cts database with the router's settings, SS / FF
     - Global route, SS / FF
   * - top ``clk_core`` registers
     - 11,464
     - +20.4 (2.6) / +15.7 (1.9)
     - -9.2 (1.3) / -7.7 (1.1)
     - +0.2 (0.9) / -0.2 (0.6)
   * - top ``clk_quarter`` registers
     - 56
     - +28.4 / +21.2
     - -10.6 / -8.4
     - +0.6 / +0.3
   * - top ``clk_half`` registers
     - 3
     - +9.5 / +9.5
     - -15.6 / -10.4
     - -10.6 / -5.1
   * - partition ``clk_core`` pins
     - 8
     - +30.1 / +21.6
     - -21.8 / -17.3
     - -2.0 / -2.9
   * - partition ``clk_half`` pins
     - 8
     - +28.6 / +22.7
     - -24.9 / -17.5
     - -7.5 / -3.5
   * - partition's own registers
     - 3,967
     - n/a
     - within 0.5
     - within 0.4

The hold slack lost from estimate to extraction, over the endpoints estimated
below 70 ps:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Endpoints
     - Mean
     - p99
     - p99.9
     - Largest
   * - top, global route, fast
     - 22,236
     - -0.2
     - +5.6
     - +10.2
     - +20.9
   * - top, global route, shift_fast
     - 21,254
     - 0.0
     - +5.2
     - +10.0
     - +20.9
   * - top, placement, fast
     - 22,199
     - +0.3
     - +13.7
     - +18.0
     - +22.6
   * - partition, global route, fast
     - 8,707
     - -0.1
     - +3.8
     - +6.1
     - +9.2
   * - partition, placement, fast
     - 8,725
     - -0.2
     - +4.4
     - +7.6
     - +9.7

The global-route estimate follows extraction closely: no endpoint of either
level that met 20 ps on global routes fell below 10 ps extracted. It is not
the source of the ECO's buffers. The cts stage is: each ``read_timing`` after
the tree sources the platform's ``setRC.tcl`` again and drops the router's
estimate settings, so balancing, trimming and both repairs ran on the
platform's layer values. The 30 ps ``routing_gain`` of ``cts.tcl`` made up
for that error, not for routing.

**Shift mode.** Flat register arrivals in shift at SS were 586.3 ps
(``clk_core``), 610.7 ps (``clk_half``) and 518.9 ps (``clk_quarter``), at FF
350.4, 365.9 and 306.7 ps. ``clk_quarter`` is the earliest, since only the
``clk_half`` mux got delay buffers. With them, a partition's ``clk_half``
pin is clocked 33 to 41 ps after its ``clk_core`` pin at SS and 10 to 17 ps
after it at FF (early arrivals at the first cell behind each pin, from the
flat check's ``INFO inside`` lines as run ``hold-fix-2`` added them); without
them it came 74 to 87 ps and 39 to 50 ps before it (run ``hold-fix-2``).
The cts call with the shift scenes had run before them, so the ECO repaired the
shift paths that they moved. Lockup latches took one buffer, not needed. The
scan SI buffers follow the chain order: QN to SI with wire only, within one
tree.

**Choice of cell.** BUFx4 has the input capacitance of BUFx2 and more delay, so
the repair used it as a larger delay step, most in the link-input, SRAM and
scan classes and 156 of the partition's 163 crossing buffers. The kit's hold
cells, which the flow's ``*xp*`` pattern bars, give more delay per area (ps at
20 ps input slew and 1 fF, RVT):

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - SS
     - FF
     - ps/um2 at FF
   * - BUFx2
     - 0.0729
     - 29.9
     - 16.9
     - 232
   * - BUFx4
     - 0.1021
     - 38.1
     - 21.6
     - 211
   * - HB1xp67
     - 0.0583
     - 35.4
     - 19.0
     - 326
   * - HB4xp67
     - 0.1021
     - 93.9
     - 46.1
     - 452

**Hold buffers on setup-critical paths.** ``hold38716`` (BUFx2, groute, inside
the setup repair) drives the ``dlv_ready`` fan-out to 219 endpoints in
``u_core.u_delivery``. The check that asked for it is func at FF, from the
input port ``dlv_ready`` to ``u_core.u_delivery.dlv_data[94]``, clk_core to
clk_core. Its slack is +41.1 ps now with 28.6 ps of hold buffers on the path,
so about +12.5 ps before repair: it was put in for the 20 ps margin alone. The
check is true as sign-off makes it, but pessimistic: the input's minimum delay
of 0 counts from the reference register's early, derated arrival (334.0 ps)
against the capture register's late one (388.3 ps), and most of those 54 ps
are the 5% derate on a 390 ps tree with no pessimism removal between the two.
In shift the port's minimum input delay is 1 ns, so shift never asked for it.
On the final wires 30 of the top's hold buffers drive paths with a func setup
slack below 20 ps, 7 below 10 ps and none below 0.

What follows
------------

* Build the partition's corners as one mode each, with that corner's pin
  offset.
* Free the kit's hold cells for hold repair alone.
* Read the router's estimate settings again after each ``read_timing`` at
  cts, and aim each branch by its measured estimate error.
* Repair only ends that miss the margin, with margins taken from the table
  above: 10 ps at cts, 20 ps on the top's global routes (the ECO's 10 ps plus
  10.2 ps at p99.9) and 12 ps on the partition's (6.1 ps at p99.9 plus about
  6 ps lost flat).
* Build the shift delay at cts from the measured offsets, with both modes
  loaded for one hold repair.
* LVT balance buffers, so that the top's registers keep their place against
  the partitions' at FF.

Runs ``hold-fix-1`` and ``hold-fix-2`` try these.

Not checked
-----------

* The slack before repair keeps the final wires and loads, with the buffers'
  delay taken out.
* The flow timed the partitions by their abstracts; these sessions time them
  flat. The partition's own constraints in the correlation run, not flat.
* Where the BUFx4 cells lie against wire length was not measured.
