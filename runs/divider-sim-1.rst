Divider simulation on the RTL and the routed top
================================================

Run ``divider-sim-1``: ``make check-divider-rtl check-divider-netlist
check-faults-divider`` at commit ``53d5a89``. The netlist run took
``build/rob_top/final.v`` of run ``top-route-6`` (83,349 cells), with the
partitions as empty modules, the kit's cell models and no delays.

Cause and change
----------------

The clock unit testbench ran on the RTL only. It loaded arbitrary values for a
scan shift by forcing the unit's RTL signals, so it could not run on a netlist,
and it held every divided-clock phase to its nominal length with full resets
exempt, which says nothing about a phase shorter than one core period there.
The testbench now reads the divided clocks at taps that exist in both views,
loads its start states through the registers' D pins in the netlist, and holds
every phase to one core period and every phase outside a full reset to its
nominal length. The alignment deadline counts from the latest pulse or the end
of the latest full reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (RTL)
     - RTL
     - Routed top
   * - taps (``clk_half``, ``clk_quarter``)
     - 1, 1
     - 1, 1
     - 9, 1
   * - pulses
     - 35
     - 70
     - 70
   * - start states loaded
     - 2 random
     - 32
     - 32
   * - whole phases judged (``clk_half``, ``clk_quarter``)
     - not counted
     - 1,543, 755
     - 13,887, 755
   * - slowest alignment after a pulse (limit 8)
     - 2 core cycles
     - 2 core cycles
     - 2 core cycles
   * - slowest alignment after a full-reset end
     - not checked
     - 0
     - 0
   * - shortest phase
     - not measured
     - 1000 ps
     - 1000 ps
   * - result
     - pass
     - pass
     - pass

The two runs print the same summary:

::

   pulses by offset 0 to 3 from the running phase: running 9 4 9 10, in a single reset 3 3 3 3, in a full reset 1 1 1 1
   pulses from an unknown or loaded start 33, start states 32, full-reset ends 37, cycles checked 1517
   slowest alignment 2 core cycles after a pulse and 0 after a full-reset end, limit 8
   shortest phase 1000 ps on clk_half (9 taps, 13887 phases), 1000 ps on clk_quarter (1 taps, 755 phases)
   DIVIDER SIM PASS

We simulate the whole flat top rather than a carved-out clock unit. Synthesis
keeps the names of the unit's registers and muxes but not of its gates, so a
carved copy would need a cone trace of its own, while the whole top runs in
about 3 s. The partitions are empty modules with the ports of their netlist,
because nothing of theirs reaches the clock unit, and the SRAMs are the
testbench models.

A trace of both clocks at every falling core edge was compared once between
the RTL and the netlist and matched in all 1,623 cycles, the loaded start
states included.

Bad inputs
----------

Both broken dividers fail, each on its own check:

::

   check-faults: divider without holding fails as it should
   FAIL phase: clk_quarter tap 0 low phase of 1000 ps outside a full reset, nominal 2000 ps (68500 ps, cycle 69)
   check-faults: divider without single steps fails as it should
   FAIL align: clk_half 0 clk_quarter 1, expected 1 0, 18 cycles after the pulse at E13 (31000 ps, cycle 31)

Not checked
-----------

* The netlist run has no delays, so it shows the unit's logic and its clock
  branches, not glitches from real delays or the 119 ps offset, which the
  timing checks cover.
* Scan shift is not simulated. The 32 loaded start states stand for what a
  shift can leave in the phase counter and the divider counts.
* No bad netlist was given to the netlist run, and only seed 1 was run.
* The top's next layout has not been simulated. ``make signoff`` runs both
  checks on it.
