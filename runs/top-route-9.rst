Top routed at 2.75:1 with its clock targets met
===============================================

Run ``top-route-9`` is ``top-route-8`` again from placement, from commit
``d0e452e`` with the partition of run ``port-signoff-65``. Three changes came
from ``top-route-8`` and its first checks:

* Placement renames the logic's net of each buffered output, so no net but the
  port's own carries a port's name (*Top routed at 2.75:1*, "Net names").
* The clock trees aim 30 ps above each target. In ``top-route-8`` routing took
  18 to 36 ps off every branch, and the divided clocks' registers came out at a
  mean of 665.7 ps against 714 ps, outside the clock report's 50 ps.
* The final ECO stage gives a port buffer that still drives a path short of
  setup the LVT cell of its size. Only ``port_buffer_dlv_ready`` took it.

::

   [INFO GRT-9038] Overflow: 1186 tracks on 1176 gcell edges, 0 edges short of tracks.
   eco: before
   worst slack max -7.59
   worst slack min 13.69
   eco: port_buffer_dlv_ready now BUFx2_ASAP7_75t_L, slack was -7.588379
   [INFO RSZ-0032] Inserted 4402 hold buffers.
   eco: 11264 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, SS unless noted)
     - ``top-route-8``
     - ``top-route-9``
   * - setup, func
     - -13.75 ps
     - +0.53 ps
   * - hold, func, FF
     - +13.96 ps
     - +13.70 ps
   * - mean insertion at registers, ``clk_core`` / ``clk_half`` / ``clk_quarter``
     - 572.5 / 696.3 / 690.8 ps
     - 616.9 / 727.1 / 717.3 ps
   * - partition pins, ``clk_core`` / ``clk_half`` (targets 461.2 / 583.3 ps)
     - 437.6 / 550.7 ps
     - 465.8 / 586.2 ps
   * - pin offset per partition, SS / FF
     - 109.0 to 118.1 / 56.5 to 59.9 ps
     - 108.0 to 133.9 / 58.4 to 71.9 ps
   * - skew at registers
     - 12.9 / 0.1 / 3.9 ps
     - 13.2 / 0.1 / 4.0 ps
   * - overflow at global routing, wire length
     - 1,048, 1,659,595 um
     - 1,186, 1,671,600 um
   * - router violations after the ECO
     - 0
     - 0
   * - instances in the routed netlist (fill and taps left out)
     - 87,094
     - 84,833

The ECO's 4,402 hold buffers are for shift mode, which the final report does
not time. Sign-off of this layout is run ``top-signoff-3``.
