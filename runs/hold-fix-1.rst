Hold repair at the partition's true offset, with hold cells and the shift delay at cts
======================================================================================

Run ``hold-fix-1`` is the first attempt on the causes that run
``hold-budget-1`` found. It changed three things against release 1.0, and
rebuilt both levels from the partition's clock tree on:

* The partition flow loads each corner as a scene with a mode of its own
  (``flow/rob_port/corners.tcl``), so that the FF scene takes the FF pin offset
  of 65 ps and the 90 ps uncertainty from ``clk_half`` to ``clk_core``, as
  sign-off does, in place of the SS offset of 119 ps with 144 ps.
* Hold repair at both levels may use the kit's hold cells HB1xp67 to HB4xp67,
  which the flow's ``*xp*`` dont-use pattern had barred. They are freed for hold
  repair alone (``repair_hold`` in both flows).
* The top's cts stage measures the shift-mode offset at the partitions' pins
  and between the ``clk_quarter`` and ``clk_core`` registers, and builds a
  delay on the scan clock's way into each divided mux until the offset at SS
  is within half a buffer of zero. The ECO builds no clock cell. Both modes are
  loaded for one hold repair at cts.

Margins stayed at 20 ps (cts, groute, partition) and 10 ps (ECO).

Partition
---------

Each change was tried alone at the partition's cts first:

.. list-table::
   :header-rows: 1

   * - cts hold repair
     - endpoints
     - hold buffers
   * - release 1.0
     - 1,318
     - 1,204
   * - a mode per corner
     - 1,318
     - 1,163
   * - a mode per corner, hold cells
     - 1,318
     - 821

The offset alone saved 41 buffers an instance, in line with the 71 that the
budget put on it. The hold cells cut a third, mostly as HB1xp67 in place of
BUFx2 (563 HB1xp67, 114 HB3xp67, 91 HB4xp67, 53 HB2xp67). The routed
partition holds 895 hold cells, and its extracted worst hold is +12.39 ps (was
+10.51 ps).

Top
---

The shift delay came out as no buffer at all, and wrongly so::

   shift: u_mux_half scan clock delayed by 0 buffers, offset 37.1 ps at SS
   shift: u_mux_quarter scan clock delayed by 0 buffers, offset 20.2 ps at SS

The measure took each pin's mean of early and late arrival. In shift,
``scan_clk`` also reaches the divided trees as data, through the divider
registers and the muxes' consensus term, and the late arrival at a
``clk_half`` pin is that data's (592 ps against 311 ps for the clock at SS).
The clock itself came 77 ps early at SS. Run ``hold-fix-2`` found it with the
flat check, and run ``hold-fix-3`` measures on early arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``hold-fix-1``
   * - hold buffers after cts
     - 15,127 (650 + 12,356 + 2,121)
     - 7,189 (491 + 6,698)
   * - hold buffers added at groute
     - 5,065
     - 6,466
   * - hold buffers after groute
     - 20,192
     - 13,655
   * - worst hold after groute repair, both modes
     - +17.0 ps
     - +16.5 ps
   * - worst setup after groute repair
     - -34.5 ps
     - +13.2 ps
   * - overflow after global routing
     - 197 tracks
     - 251 tracks
   * - movable cell area after groute
     - 10,851 um2
     - 10,153 um2
   * - router violations after route
     - 0
     - 4

The global route added more hold cells than before. It repaired 225 endpoints
in its first scene, yet put in 6,432 cells: the router's repair also pads
ends that already meet the margin, and the cts stage still balanced and
repaired on the platform's wire values (run ``hold-budget-1``).

Route
-----

Detailed routing left violations where the crossbar's muxes are densest, south
of the SRAM band's centre (x 250 to 300 um, y 108 um)::

   violation type: Short
       srcs: net:_008492_ net:_012652_
       bbox = (250.4850, 107.9040) - (250.5540, 107.9360) on Layer M6

The stage's two further passes did not clear them (19, 62, 19 and at last 4
violations), and the ECO stage stopped at extraction::

   [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

The cell counts in that area equal release 1.0's within 1% (12,746 logic cells
against 12,647), so this is a fragile spot of the floorplan rather than more
cells. Spreading the cells around each violation by a site on each side and
routing their nets again cleared all four in two rounds (4, then 2, then 0), on
a copy of this run's ``route.odb``. Run ``hold-fix-2`` takes that into the
route stage.

Not measured
------------

The ECO, the final hold-cell count, the flat timing and the sign-off of this
layout, since its route did not close.
