Own checks on the first routed top
==================================

Run ``top-checks-1``: our own checks of ``make signoff`` on the routed top of
run ``top-route-6`` (commit ``3443ce8``) and the routed partition of run
``port-route-d14``. Flat timing links the partition's final netlist into
every ``u_port<n>`` with its own SPEF, one session per corner and mode.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - flat timing, func, SS
     - pass
     - setup +35.6 ps, hold +46.5 ps
   * - flat timing, func, FF
     - fail
     - setup +199.8 ps, hold +16.2 ps; four partition crossings worse than in
       the partition's own run by 0.8 to 7.5 ps
   * - flat timing, shift, SS and FF
     - fail
     - hold -67.3 ps (SS) and -61.9 ps (FF)
   * - clock insertion at SS from the ``clk_core`` pin
     - pass
     - ``clk_core`` 585.0 ps (target 595), ``clk_half`` 687.4 ps and
       ``clk_quarter`` 710.0 ps (target 714), dividers 211.8 ps
   * - skew per clock at SS
     - pass
     - 29.9, 35.8 and 3.4 ps (limit 100)
   * - offset at crossing registers
     - pass
     - worst deviation -25.8 ps at SS and -68.4 ps at FF (limit 100)
   * - scan shift through every chain
     - pass
     - 8 chains of 5,394 to 5,455 flops, 43,249 scan flops
   * - floorplan, SLVT, unknown control outputs, divider simulation
     - pass
     - SLVT 0%, no unknown control output in 553 samples

The failing flat crossings are at FF in ``u_port2`` and ``u_port3``:

::

   FAIL crossing     u_port2  half_to_core hold     97.6 ps, partition run   105.1 ps, least   100.1 ps
   FAIL crossing     u_port2  core_to_half setup   574.3 ps, partition run   581.8 ps, least   576.8 ps
   FLAT FAIL rob_top func fast: 4 items

The partition's constraints give ``clk_half`` a fixed 119 ps source latency at
both corners, while in the flat design the offset between the two trees
shrinks to about 50 ps at FF, because every delay of the tree scales with the
corner. The crossings that the design review's DR-8 was about (core to half
hold, half to core setup) are better flat than alone; the two that fail keep
97.6 ps and 574.3 ps of slack. The fix is to give the partition's constraints
the offset of each corner and close the partition again; this was not done in
this pass and stays open.

The shift-mode hold misses are the two paths that the top's sign-off also
reports: ``u_ahb.counter_clear_toggle`` to ``u_core.u_status.toggle_sampled``
(the divided trees skip the dividers in shift and clock their registers up to
170 ps before ``clk_core``'s) and ``rst_core_n`` to the first stage of the
partition's core reset synchroniser. The top's flow repaired hold in func only.
