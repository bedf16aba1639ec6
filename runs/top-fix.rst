Top port buffers and shift hold
===============================

Run ``top-route-7`` took the top of ``top-route-6`` again from placement, to
settle the two sign-off items that it left open: 600 ports that meet logic
with no buffer, and shift-mode hold on one path. Both changes worked up to
global routing, but detailed routing left four shorts in the centre of the
SRAM band and extraction refused the layout. We put the flow files and the
build back as ``top-route-6`` had them, so the changes below are not in the
flow yet.

Port buffers
------------

Placement buffered the ports after the chains were stitched and before design
repair, as the partition does. buffer_ports leaves out inputs under case
analysis, so ``test_mode`` got its buffer from insert_buffer.

::

   [INFO RSZ-0027] Inserted 1658 BUFx3_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 974 BUFx3_ASAP7_75t_L output buffers.

The buffers cost 200 um2. They delay the ports by one stage, which shows on
two paths at global route: ``scan_en`` into ``u_port0`` (-3.8 ps after repair)
and the output ``ahb_hresp`` (+6.3 ps).

Shift-mode hold
---------------

In shift the divided trees skip the dividers, so their registers are clocked
up to 170 ps before the ``clk_core`` registers. The clock-tree and routing
stages loaded shift as a second mode beside func, with a slow and a fast
scene of its own, and repaired hold once more. The func scenes stayed
loaded, so that a hold buffer could not take setup slack that func needs. The first
set_mode drops the constraints read so far, so func was read again.

At the clock tree, the extra repair found the path that sign-off had failed
and met it with the others:

::

   [INFO RSZ-0046] Found 89 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -77.198 | -77.198 | u_core.u_status.toggle_sampled$_DFF_P_/D
       final |     150 |     270 |            0 |    +0.0% |  17.363 |   0.000 | u_clock.u_div_quarter.count\[1\]$_DFFE_PP_/SI

Results
-------

Slacks are at SS in ps, and (6) and (7) stand for the two runs. From the
clock tree on, the hold of run 7 covers both modes at both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (6)
     - WNS (7)
     - TNS (7)
     - Hold WNS (6)
     - Hold WNS (7)
     - Cell area, 7 (um2)
   * - placement
     - -717.9
     - -717.8
     - -1,163,001
     - 45.6
     - 45.6
     - 61,524
   * - clock tree and repair
     - 5.8
     - 4.8
     - 0
     - 17.5
     - 17.4
     - 61,890
   * - global route
     - -44.0
     - -86.1
     - -8,440
     - 2.0
     - -1.4
     - 61,890
   * - global route and repair
     - 17.3
     - -3.8
     - -7.0
     - 18.3
     - 18.5
     - 62,341

Global routing left 531 tracks of overflow (566 in ``top-route-6``). The
first detailed route ended with four shorts where the band is most crowded
(two on M6, one each on M2 and M5, between x = 261 and 288 um and y = 119 and
130 um), and the same four came back when the stage was run again.

Two more calls of detailed_route in the same session, going on from these
wires, ended with the same four and the same DEF. Two trials on the routed
database did no better. Another router seed left the same four shorts, and
removing the wires of the eight shorted nets and routing them again left 11
violations elsewhere in the band. Extraction refuses a layout with shorts, so
no SPEF, GDS or sign-off came from this run.

Open
----

* Routing must close with the new cells. The four knots lie in the centre
  channel and need more room there (padding or a lower density).
* Func setup at global route is 3.8 ps short on ``scan_en`` and must be
  checked on extracted wires, where the last run gained 15 ps.
* Not run: extraction, GDS and every sign-off check.
