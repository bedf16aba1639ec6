Top routed at 2.75:1
====================

Run ``top-route-8`` takes the floorplan of ``top-fp-a5`` (*Top floorplan at
3:1*) through detailed routing, fill and the final ECO stage, from commit
``23b8183`` and the partition of run ``port-signoff-65``. Synthesis was not run
again: the top's netlist is that of ``top-route-6``, from the same RTL and
script.

Routing
-------

Global routing left 1,048 tracks of overflow, which the detailed router
cleared in its own passes (0 violations in 352 s). The fill stage adds fillers
only.

ECO stage
---------

The final stage reads the filled layout, extracts its parasitics and reads
them back, and repairs setup and then hold with both modes loaded. It reroutes
the nets of every cell that was added, resized or moved, and fills again. Its
first two versions were wrong and their layouts were dropped:

* Timed straight after extraction in the same session, the registers' clocks
  came out early, so hold read -37.3 ps where the final report gave +14.0 ps,
  and setup +57.5 ps where it gave -21.2 ps. The parasitics are now written
  and read back first, as the final report does.
* With the shift scenes loaded after the parasitics were read, they were timed
  without wires. They are now loaded first.

::

   eco: before
   worst slack max -21.18
   worst slack min 13.95
   [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 5 down, 0 VT
   [INFO RSZ-0032] Inserted 4889 hold buffers.
   eco: 10199 nets rerouted

The router cleared the rerouted nets with no violation. The setup repair moved
the worst slack from -21.2 to -13.8 ps and could go no further: the path runs
from ``dlv_ready`` (550 ps input budget) through the delivery's read-pointer
logic, and its capture register sits 96 ps before the mean ``clk_core`` arrival
that the budget counts from once both clock paths carry the 5% derates. The
4,889 hold buffers are for shift mode, which the stage's own report does not
show.

Net names
---------

The first sign-off of this layout failed its structure check with 373 loops
and 374 nets with drivers that can fight. Placement had put each buffered
output port on a new net, and left the port's name on the logic's net, which
a netlist built by name joins to the port again. The 374 nets were renamed on
the routed database (``port_logic_`` and the port's name), and the DEF,
netlist, parasitics and GDS were written again. Placement now renames the net
when it inserts the buffer, so a new build needs no such step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (flow's final report, SS unless noted)
   * - die
     - 565.92 x 206.01 um, 2.75:1, 116,585 um2
   * - instances in the routed netlist
     - 87,094 (fill and taps left out)
   * - setup, func
     - -13.75 ps (TNS -68.5 ps)
   * - hold, func
     - +13.96 ps (FF)
   * - mean insertion at registers
     - ``clk_core`` 572.5 ps, ``clk_half`` 696.3 ps, ``clk_quarter`` 690.8 ps
       (targets 595 and 714 ps)
   * - skew at registers
     - 12.9, 0.1 and 3.9 ps
   * - partition pins, ``clk_core`` / ``clk_half``
     - 437.6 / 550.7 ps (targets 461.2 and 583.3 ps)
   * - pin offset per partition
     - 109.0 to 118.1 ps at SS, 56.5 to 59.9 ps at FF
   * - router violations
     - 0
