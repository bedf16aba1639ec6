Partition crossings with the inter-clock uncertainty
====================================================

Run ``port-route-d14``, from the placement stage to the extracted routed partition.

The partition constraints add 80 ps to the uncertainty between ``clk_core`` and
``clk_half`` in both directions, for the OCV of the unshared top part of the
two trees and the tolerance on the pin offset. The paths below are the worst
register-to-register paths of each direction, setup at the slow corner and hold
at the fast corner. At placement the clocks are ideal, with ``clk_half`` at its
pin 119 ps after ``clk_core``. After the tree the clocks are propagated and the
paths are read before timing repair. The routed figures are on extracted wires,
after repair.

.. list-table::
   :header-rows: 1

   * - Direction
     - Check
     - Inter-clock uncertainty (ps)
     - Placement (ps)
     - After the tree (ps)
     - Routed (ps)
   * - core to half
     - setup
     - 140
     - 407.1
     - 385.8
     - 143.7
   * - core to half
     - hold
     - 90
     - -152.8
     - -162.6
     - 36.0
   * - half to core
     - setup
     - 110
     - 130.8
     - 107.3
     - 134.8
   * - half to core
     - hold
     - 90
     - 120.4
     - 107.5
     - 105.1

The core-to-half hold check at the shared edge is the one that needs repair.
At the fast corner the data arrives about 54 ps after the launch edge, against
a capture edge at 119 ps plus 90 ps of uncertainty, so each of these paths
needs about 160 ps of added delay. The tree does not change that much, since the two trees are
balanced to the same mean insertion. The hold buffers on the head-copy paths
also sit on their long mux paths into the filter, which is why the core-to-half
setup slack falls from 386 ps to 144 ps after repair.

Core to half, hold, at placement (fast corner):

::

   Startpoint: u_reset.core_run$_DFF_P_ (clk_core)
   Endpoint: u_credit.core_run_sample$_DFF_P_ (clk_half)
     0.00    0.00   clock network delay (ideal)
    53.75           data arrival time
   119.00  119.00   clock network delay (ideal)
    90.00  209.00   inter-clock uncertainty
  -152.76           slack (VIOLATED)

Core to half, hold, after the tree (fast corner, before repair):

::

    74.16           clock network delay (propagated), launch
   131.52           data arrival time
   200.60           clock network delay (propagated), capture
    90.00           inter-clock uncertainty
  -162.55           slack (VIOLATED)

Core to half, hold, routed and extracted (fast corner):

::

   Startpoint: u_head_copy.head[14][7]$_DFFE_PP_ (clk_core)
   Endpoint: u_filter.head_sample[7]$_DFFE_PP_ (clk_half)
    73.59           clock network delay (propagated), launch
   329.78           data arrival time
   208.09           clock network delay (propagated), capture
    90.00           inter-clock uncertainty
    35.99           slack (MET)

Flat timing of the partition inside the top has not been run, so the check that
the crossings are no worse flat than here is still open.
