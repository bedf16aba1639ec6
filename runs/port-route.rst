Partition clock tree, routing and sign-off
==========================================

Run ``port-route-d14``, the depth-14 netlist from placement to the routed,
filled partition, its GDS and its views.

Figures per stage are at the slow corner for setup and at the worse of the two
corners for hold, with the locked uncertainties and 5% OCV. The placement and
tree stages are on estimated wires, the global route on global routes, and the
routed partition on its extracted SPEF. Cells exclude taps and fillers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - placement
     - 0
     - 0
     - -81.7
     - not routed
     - not routed
     - 16,992
     - 2,715 (58%)
   * - clock tree and repair
     - 0
     - 0
     - 20.0
     - not routed
     - not routed
     - 17,903
     - 2,823 (61%)
   * - global route and repair
     - 0
     - 0
     - 20.0
     - 0
     - not routed
     - 18,027
     - 2,826 (61%)
   * - detailed route, extracted
     - 0
     - 0
     - 16.7
     - 0
     - 0
     - 18,027
     - 2,826 (61%)

The worst setup slack of the routed partition is 126.8 ps on ``clk_core`` and
143.7 ps on ``clk_half``.

Clock trees
-----------

Both trees are built on LVT buffers, with ``BUFx16f`` at the root and a skew
bound of 40 ps. ``clk_half`` has 3,340 sinks and three levels, and ``clk_core``
has 627 sinks and two. The tree builder gave these latencies:

::

   clk_core  Latency 88.2 - 93.8 ps, skew 5.6 ps, largest slew at a register 28.1 ps
   clk_half  Latency 134.6 - 143.8 ps, skew 9.2 ps, largest slew at a register 39.7 ps

With ``clk_core`` 45 ps ahead, the offset at the crossing registers would have
been 164 ps in place of the 119 ps at the pins, and ``clk_core`` would have
reached its registers well before the top's insertion target. Three
``BUFx4f`` ahead of the ``clk_core`` root bring the mean arrivals together:

::

   balance: clk_half registers 45.1 ps behind clk_core after 0 buffers
   balance: clk_half registers 30.2 ps behind clk_core after 1 buffers
   balance: clk_half registers 13.8 ps behind clk_core after 2 buffers
   balance: clk_half registers -2.5 ps behind clk_core after 3 buffers

Sign-off reads the same balance on the routed partition (mean arrival 133.8
ps on ``clk_core`` and 249.7 ps on ``clk_half`` including the 119 ps source
latency, at SS). Repair after the tree added 1,157 hold buffers, most of them
on the core-to-half crossings (see *Partition crossings with the inter-clock
uncertainty*).

Extraction in the same session
------------------------------

Timed straight after extraction in the same session, the routed partition put
the ``clk_half`` registers about 30 ps early, and hold missed by 4.9 ps on a
scan path. The SPEF that the same session wrote, read into a fresh session,
gives the balance above and matches sign-off, as does an extraction of the DEF
in OpenROAD. The final report now reads the written SPEF back before it times
the partition.

Shift-mode hold on the reset pins
---------------------------------

The first sign-off run failed hold in shift mode on the raw reset pins:

::

   fail hold/shift/TT: -0.003596 ns (at least 0), rst_half_n to u_reset.u_core_half_reset_sync.chain[0]$_DFF_P_/D
   fail hold/shift/FF: -0.005082 ns (at least 0), rst_half_n to u_reset.u_core_half_reset_sync.chain[0]$_DFF_P_/D

The shift constraints timed ``rst_core_n`` and ``rst_half_n`` as inputs on
``scan_clk``, and the layout, which is repaired in functional mode, never saw
that hold check. The pins are asynchronous in every mode and reach only the D
pins of their synchronizers, which take SI while ``scan_en`` is 1. The shift
constraints now bound them as the functional ones do, with a 1000 ps maximum
delay and no hold check. The second run passed slack in both modes.

Sign-off
--------

The first run also failed the bench and every check that runs it, because the
testbench still held the FIFO depth at 12 (``port 7 holds 14 credits, above the
FIFO depth of 12``). The testbench now takes the depth of 14. The second run
is on the layout rebuilt by the final scripts, with the shift constraints
above.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First run
     - Second run
   * - setup slack, func SS (ns)
     - 0.107
     - 0.133
   * - hold slack, func FF (ns)
     - 0.016
     - 0.014
   * - hold slack, shift FF (ns)
     - -0.005
     - 0.014
   * - clock arrival, clk_core and clk_half at SS (ns)
     - 0.135, 0.252
     - 0.134, 0.250
   * - clock skew (ns)
     - 0.012
     - 0.013
   * - port skew (ns)
     - 0.007
     - 0.007
   * - clock slew (ps)
     - 28.6
     - 28.4
   * - cell area (um2), utilization
     - 2,804.8, 60.8%
     - 2,797.8, 60.7%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - power (mW), IR drop
     - not run
     - 5.13, 0.31%

The second run passes every check but two. ``mutants`` catches 22 of 30
mutants (73.3%, at least 85%), which is a matter for the testbench and stands
in ``signoff/pending``. ``record`` needs a row for the partition in
``runs/signoff.csv``. A third whole run with ``--record`` wrote it, with the
same figures as the second, and ends ``SIGNOFF OPEN`` with only ``mutants``
open.

Not run: flat timing of the partition inside the top, and the check that its
crossings are no worse flat than in the partition run.
