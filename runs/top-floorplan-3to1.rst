Top floorplan at 3:1
====================

Runs ``top-fp-a1`` to ``top-fp-a5`` replace the 2.4:1 top of ``top-route-6``
with a die at the specification's "about 3:1" within the outline goal of
117,000 um\ :sup:`2`. Each was judged at global routing, with the overflow by
layer, the congestion map and the worst paths. The first four share one
outline at 2.95:1, and the fifth trades aspect for a wider channel at 2.75:1.
``top-fp-a5`` went on to detailed routing.

Outline
-------

The partition became 68.04 x 70.74 um (4,813 um\ :sup:`2`),
so that eight of them at a pitch of 73.44 um with 5.4 um channels fill a row of
582.1 um. The core is that row plus 1.08 um at each end. The die height is
what the area budget of 116,600 um\ :sup:`2` leaves, and the channel between
the partitions and the SRAM band takes the rest of the height:

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-route-6``
     - ``top-fp-a1`` to ``a4``
   * - die
     - 523.2 x 220.3 um
     - 586.66 x 198.72 um
   * - area, aspect
     - 115,261 um2, 2.37:1
     - 116,580 um2, 2.95:1
   * - partition, channels between partitions
     - 54 x 89.1 um, 10.4 um
     - 68.04 x 70.74 um, 5.4 um
   * - channel between partitions and band
     - 40.5 um
     - 37.5 um
   * - SRAM band, centre channel
     - 289 um, 48.4 um
     - 316.2 um, 75.6 um, along the north edge

Registers are fenced by function in regions that find their instances by
name. A logic cell joins a region when every load of its outputs is already in
it (13,300 to 27,109 cells, by run), except for the bank selects. Each region
is sized from its cells' area at 60%. The regions of ``top-fp-a1`` are in the
placement log (``regions:`` lines).

top-fp-a1: every unit fenced
----------------------------

The first placements put the port queues above their own partitions. Their
request goes to the claim and bank arbiters near the centre and the grant comes
back in the same cycle, which took 1.9 ns from port 0 (12 buffers of wire)::

   u_core.g_port[0].u_port.spare_hdr[44]$_DFFE_PP_/D  927.65 1955.26 -1027.61 (VIOLATED)

The queues then went in port order along the foot of the band. With the AHB
registers beside the clock unit, the bus reset gated ``ahb_hreadyout`` from
one west pin to another across the die (-364 ps after the tree), so they went
back to the west pins. With the clock unit at the foot of the band, the divided
branch reached the partition pins at 628 ps against 583 ps, so it went to the
centre line just above the partitions. A buffer on the ``clk_core`` port left
an unbuffered wire to the clock unit (487 ps of slew at the clock muxes), so
the clock ports keep the trees' root buffers instead.

With these, the tree met its targets (registers 603.7, 716.8 and 708.3 ps,
partition pins 466.8 and 586.3 ps at SS, pin offsets 117.2 to 123.2 ps at SS and
60.9 to 66.5 ps at FF), and setup was -53.2 ps after repair. Global routing was
far from routable::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2      1726677    401988   23.28%      4 / 0 / 19440
   M4      1895202    568734   30.01%      2 / 0 / 10431
   M6      1392270    517284   37.15%      3 / 0 / 14308
   Total  11684539   3049717   26.10%      9 / 7 / 80351
   [INFO GRT-9011] Tightest area (329.5, 96.9) (331.7, 99.2) um: 149% of what detailed routing can fill; 10.8% of the die is above 100%.

The hot spot is the row of queue fences. Each queue sends 200 bits to every
bank, and all of it left through the 12 um strip under the band.

top-fp-a2: queues, slot tables and delivery free
------------------------------------------------

With the queues, the slot tables and delivery left to placement, they formed
one cloud in the channel below the west half of the band. Overflow fell to
12,681 tracks (M2 5,107, M4 3,617, M6 3,326), with the tightest gcell at
(217.7, 110.6) um, 141%, and 12.3% of the die above 100%. Setup after the
repair on global routes was -220.7 ps, hold +18.1 ps. The map
(``flow/congestion_map.py``, tracks short in bins of 14.7 x 16.6 um) shows the
channel from x 154 to 359 um and a column over ``u_bank_g0w3``, where only M6
runs east to west::

    190.4 |  .    .    .   44  506    .    .    .    .    .    .    .    2    .
    140.8 |  .    7    .   13   26  212    6    2    .    .    1    .    2   12
    124.2 |  .   13    3   89   84  229    6    5   10    5   19    8   18   26
    107.6 |  1  111   80  212  385  289   12   44   46   41   58   54  118   59
     91.1 |  4  245  231  448  736  310   78  109   95   35   60  119  150  104
     74.5 |  4  177  147  357  713  284   59   51   51   20   52   76   84   60
            139  154  169  183  198  213  227  242  257  271  286  301  315  330

The row at 190 um is the egress inputs of port 3, which the pin placer put
within the partition's span but not above its pins, so they jogged east to west
along the north edge over the SRAMs.

top-fp-a3: queues free, pins straight across
--------------------------------------------

The slot tables and delivery went back into the band's centre channel, the
queues stayed free, and each link and egress pin was placed straight across
from its partition pin. The crossbar's hub then sat in and below the centre
channel, and overflow rose to 42,032 tracks (M2 10,158, M3 6,727, M4 5,675,
M5 4,532, M6 7,722, M7 7,218), with the tightest gcell at (288.4, 111.7) um,
145%. The status counters were left behind the AHB registers at the west pins,
and their read path from ``clk_quarter`` to ``clk_core`` missed by 284 ps
after the tree.

top-fp-a4: only the clock unit fenced
-------------------------------------

Without fences, as in ``top-route-6``, the crossbar formed one cloud around the
centre of the band and spread at the placement density of 0.45. Overflow fell
to 2,281 tracks, 1,708 of them on M6, and the wire length from 1,856,746 um to
1,677,902 um. Setup was -46.0 ps after the tree and -17.1 ps after the repair on
global routes, hold +18.6 ps. What is left lies in two columns over
``u_bank_g0w3`` and ``u_addr_g1``, the cuts next to the centre where only M6
runs east to west::

    190.4 |   15  234   57    .    .    .    .    .    .  105  144
    173.9 |   11   93   18    .    .    .    .    .    .   66  106
    140.8 |   11   26   11    4    .    .    2    .    8   92   29
    107.6 |  118   35    3   23    .    .    .    .   26   31   62
     91.1 |   68   23    3    8    1    .    .    .   10    5   27
            213  227  242  257  271  286  301  315  330  345  359

top-fp-a5: 2.75:1 with a 41.8 um channel
----------------------------------------

Each micrometre of channel adds about 46 tracks to those cuts. The partition
became 65.34 x 73.71 um (run ``port-signoff-65``), eight at a pitch of 70.85 um,
and the die 565.92 x 206.01 um (116,585 um\ :sup:`2`, 2.75:1) with a channel of
41.82 um. Overflow fell to 1,048 tracks (M6 777, M4 123, M2 117), with the
tightest gcell at (339.7, 168.7) um, 120%, and 5.6% of the die above 100%.
Setup was -77.0 ps after the tree and -31.5 ps after the repair on global
routes, on ``dlv_ready`` into the delivery read pointer, whose 550 ps input
budget leaves 450 ps less the 5% derates on both 600 ps clock paths. Hold was
+13.9 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Aspect
     - Fenced
     - Overflow (tracks)
     - Wire length (um)
     - Setup after the tree (ps)
     - Setup at global route, repaired (ps)
   * - ``top-route-6``
     - 2.37
     - clock unit
     - 566
     - 1,619,396
     - +5.8
     - n/a
   * - ``top-fp-a1``
     - 2.95
     - every unit
     - 76,670
     - 2,006,963
     - -53.2
     - not repaired
   * - ``top-fp-a2``
     - 2.95
     - all but queues, slots, delivery
     - 12,681
     - 1,874,974
     - -80.2
     - -220.7
   * - ``top-fp-a3``
     - 2.95
     - all but queues
     - 42,032
     - 1,856,746
     - -284.5
     - not repaired
   * - ``top-fp-a4``
     - 2.95
     - clock unit
     - 2,281
     - 1,677,902
     - -46.0
     - -17.1
   * - ``top-fp-a5``
     - 2.75
     - clock unit
     - 1,048
     - 1,659,595
     - -77.0
     - -31.5

The fences by function never routed: each kept the crossbar's nets in one
channel or strip that the crossbar's 8 x 200 bits to every bank overfilled. We
kept the regions and their sizing in the flow, with every unit but the clock
unit left to placement by a setting, so that the finding can be repeated.
