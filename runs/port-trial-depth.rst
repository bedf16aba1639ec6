Partition trial synthesis and FIFO depth
========================================

Runs ``port-synth-d12`` and ``port-place-d14``, commit after ``c57e4ea``.

We synthesized ``rob_port`` at full size with a FIFO depth of 12 and counted
cells against the specification's estimate of 19,000. The partition came out
well under the estimate, and the FIFO is the only sizing parameter, so we set
the depth to the largest accepted value and ran the flow through placement
again.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO depth
     - Cells (synthesis)
     - Registers
     - Cell area (um2)
     - Against 19,000
   * - port-synth-d12
     - 12
     - 13,516
     - 3,571
     - 2,012.8
     - 71%
   * - port-place-d14
     - 14
     - 14,919
     - 3,967
     - 2,222.9
     - 79%

Each entry holds 195 bits (word, header, sop, eop, verdict), so two more
entries cost about 1,400 cells. Depth 14 is the nearest to the estimate inside
the accepted range. The extra two entries also give the partition more room
for bank waits in the top, since the credit loop itself needs about three.

Placement of the depth-14 netlist at the slow corner, with scan flops, 5% OCV
and the locked uncertainties, ideal clocks:

::

   Design area 2715 um^2 58% utilization.
   wns max 0.00
   tns max 0.00
   worst slack min -81.66
   Startpoint: u_reset.core_run$_DFF_P_
   Endpoint: u_credit.core_run_sample$_DFF_P_

The worst setup path between registers on ``clk_core`` is the FIFO read
select into the ``iw_data`` register (+121 ps). The hold misses are the
core-to-half crossings at the shared edge, which are true checks with the
119 ps offset plus 90 ps of uncertainty. They wait for hold repair after the
clock tree. Routing, extraction and sign-off were not run here.
