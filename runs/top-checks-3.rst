Own checks on the routed 2.75:1 top
===================================

Run ``top-checks-3`` is ``make signoff-checks`` on the routed top of run
``top-route-10`` and the partition of run ``port-signoff-65``, from commit
``c7465c8``. Every check passed::

   signoff-checks: all passed

Run ``top-checks-2`` was the same on ``top-route-9``. It failed flat timing on
one item, shift-mode hold at FF inside ``u_port2`` (-9.2 ps), which led to the
shift clock delay of ``top-route-10``. Its first attempt also read 374 nets
without parasitics: the netlist writer had renamed the logic's nets of the
buffered outputs, which kept the ports' names in the database (*Top routed at
2.75:1*, "Net names").

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``top-route-10``
   * - flat timing, func SS / FF
     - setup +6.9 / +184.7 ps, hold +46.4 / +17.2 ps; every partition crossing
       within 5 ps of the partition's own run
   * - flat timing, shift SS / FF
     - setup +211.8 / +596.6 ps, hold +46.4 / +17.2 ps
   * - clock insertion at SS, mean
     - ``clk_core`` 600.7 ps, ``clk_half`` 705.8 ps, ``clk_quarter`` 725.9 ps
       (targets 595 and 714 ps within 50 ps)
   * - spread of register arrivals at SS
     - 21.9, 39.8 and 2.7 ps
   * - offsets at crossing registers
     - 31,516 pairs at each corner; worst SS deviation -20.4 ps (``u_port1``),
       worst FF deviation -17.6 ps (planned 65 ps)
   * - scan shift
     - 2 partition chains and 8 top chains shifted through
   * - floorplan and outline
     - utilization 51.8%, die 116,585 um2, aspect 2.747
   * - SLVT share
     - 0 of 66,933 cells
   * - control outputs in four states
     - 553 samples, none unknown
   * - divider alignment, RTL and routed netlist
     - aligned within 2 core cycles of a pulse and 0 after a full reset
       (limit 8), shortest phase 1,000 ps
