Top datapath pipelined for the SRAM band
========================================

Runs ``top-place-r1`` (placement of the first top netlist) and
``core-pipeline`` (the re-pipelined datapath, testbench and synthesis
estimate), commits ``18513cd`` and ``146facd``.

The first placement of the top missed ``clk_core`` at the slow corner by far,
with ideal clocks, 5% OCV and 30 ps uncertainty. Three paths in the datapath
were at fault, and each crossed the SRAM band (265 um) in one cycle:

::

   Startpoint: u_core.u_delivery.commit_valid$_SDFF_PP0_
   Endpoint: u_core.g_port[7].u_port.iw_ready$_SDFF_PP0_
                               -1712.4   slack (VIOLATED)

- The delivery commit took its banks first, the bank grants decided the port
  pops, and the pops decided the queue count and ``iw_ready`` of every port,
  all in one cycle and through 29 buffers of wire.
- The bank write data went from the claim candidate or queue pointer through
  the arbiter and a 128-bit mux to the macro's ``wd_in``, 400 to 530 ps of
  logic and 500 to 650 ps of wire buffering against 920 ps.
- ``dlv_ready`` (550 ps input delay) enabled 1,284 delivery buffer bits.

We changed the RTL, not the floorplan:

- ``iw_ready`` comes from a credit counter beside each partition. The queue
  beside the banks returns one registered credit per entry freed.
- Every bank has an input register stage for ``ce``, ``we``, ``addr`` and
  ``wdata``. Address and data load from a source chosen before the grant, so
  the grant reaches only ``ce`` and ``we``.
- The port queue is two registers deep and its bank request is registered.
- ``dlv_ready`` enables only the output register of a six-beat buffer.
- The round-robin arbiters search in logarithmic depth, the claim unit keeps
  its own copy of the candidate flow's head, and ``reg_rdata`` is registered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``latency_cycles`` (limit 13)
     - 10
     - 12
   * - ``writes_per_32_cycles`` (at least 15)
     - 16.00
     - 16.00
   * - ``single_flow_cycles_per_write`` (at most 2.0)
     - 2.000
     - 2.000
   * - top synthesis, cells (partitions as abstracts)
     - 49,969
     - 48,870
   * - top synthesis, registers
     - 10,776
     - 11,513
   * - ``rob_core`` alone with half-cycle budgets at the macro pins, synthesis
       estimate
     - missed by 308 ps
     - met, 4 ps to spare

All nine testbench runs pass on the new RTL in Verilator and in four-state
simulation. The slot-state order that the protocol models checked is kept: the
claim is made at the word-0 grant, the macro write and the claimed bit follow
one edge later, and reads keep priority at every bank, so S+16 cannot overwrite
S before S is read. The synthesis estimate does not model distance on the die,
so only a new placement shows whether the band crossings fit. That placement
is recorded with the top's clock tree run.

The top is still 2.6 times the specification's estimate of 19,000 cells. Most
registers are the crossbar's two stages per port, the bank input registers and
the slot tables.
