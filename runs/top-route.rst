Top routing
===========

Run ``top-route-6``, the reworked datapath (50,005 cells after synthesis,
11,356 flops) from synthesis to the routed, filled and extracted top, its GDS
and a first sign-off run. The floorplan is that of *Top routing capacity*,
with one more change.

Cause and fix
-------------

With a placement density of 0.60 the logic of the crossbar, the head scan and
the delivery piled up in one cloud around the centre of the SRAM band. Global
routing still left 20,479 tracks of overflow there, and detailed routing gave
up:

::

   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (32430 to 28855 in 16 passes).
   [WARNING DRT-9976] 2 start(s) in a row left 31882 violations or more, and the router rests.

At a density of 0.45 the cloud spreads over the channel below the band and
the free ends of the die. Global routing then closes with 566 tracks of
overflow left, at most four on any gcell edge, and detailed routing ends
with no violation after 145 s.

.. list-table::
   :header-rows: 1

   * - Stage (SS, ps)
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - placement
     - -717.9
     - -1,145,473
     - 45.6
     - not routed
     - not routed
     - 61,325 (54.0%)
   * - clock tree and repair
     - 5.8
     - 0
     - 17.5
     - not routed
     - not routed
     - 61,733
   * - global route
     - -44.0
     - -1,223
     - 2.0
     - 566
     - not routed
     - 61,921
   * - global route and repair
     - 17.3
     - 0
     - 18.3
     - 566
     - not routed
     - 62,397
   * - routed, extracted
     - 32.9
     - 0
     - 11.0
     - 566
     - 0
     - 62,397 (55%)

The area counts the partition outlines and the SRAMs (51,132 um2). The routed
top holds 83,349 standard cells besides taps and fillers. Hold is the worse
of the two corners.

Clock trees on the extracted top
--------------------------------

.. list-table::
   :header-rows: 1

   * - Sinks (from the ``clk_core`` pin)
     - Target at SS (ps)
     - SS (ps)
     - FF (ps)
     - Skew at SS (ps)
   * - ``clk_core`` registers
     - 595
     - 588.6
     - 344.8
     - 20.8
   * - ``clk_half`` registers
     - 714
     - 708.4
     - 389.4
     - 0.1
   * - ``clk_quarter`` registers
     - 714
     - 710.0
     - 409.8
     - 3.4
   * - ``clk_core`` partition pins
     - 461
     - 444.4
     - 271.4
     -
   * - ``clk_half`` partition pins
     - 583
     - 572.2
     - 340.1
     -

The offset between the two clock pins of each partition is 115.4 to 138.4 ps
at SS, inside 119 +/- 30 ps, and 62.8 to 73.6 ps at FF. The partition pins
arrive 11 to 17 ps earlier than on the estimates that the branches were
balanced on, so the partitions' registers sit at about 578 ps (``clk_core``)
and 703 ps (``clk_half``).

``scan_en`` reaches ``u_port7`` 456 ps after the mean ``clk_half`` arrival at
SS, with 779 ps of slack against the partition's view. The partition's
constraints budget 400 ps for it.

Sign-off
--------

We ran sign-off in groups, without the decks and the bench-based checks. The
first logic run failed three checks, which the configuration now settles:

* ``structure`` found 59 unread AHB inputs (``haddr[31:12]``, ``hburst``,
  ``hprot``, ``htrans[0]`` and ``hwdata[31:1]``), which the register map does
  not use. They are listed with that reason.
* ``crossings`` found the raw resets on the partitions' pins, which are no
  flip-flops. The partitions synchronize them inside, and the entry says so.
* ``equiv`` and ``rtl`` found the 16 partition scan inputs that the chains
  rewire (``u_port7/scan_in[0]`` and 15 more). Both designs now hold them at 0
  with ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, crossings, equiv, rtl
     - pass
   * - placement, power
     - pass
   * - setup, func SS (ns)
     - 0.031
   * - hold, func FF and SS (ns)
     - 0.017, 0.049
   * - hold, shift SS, TT and FF (ns)
     - -0.064, -0.051, -0.046
   * - electrical
     - 600 ports without a port buffer
   * - parasitics, corners
     - pass

Shift-mode hold fails on one endpoint (``u_ahb.counter_clear_toggle`` to
``u_core.u_status.toggle_sampled``). In shift the divided trees take
``scan_clk`` past the dividers, so their registers are clocked up to 170 ps
before the ``clk_core`` registers, and the flow repairs hold in func only. The
top also lacks the port buffers that the partition places on every switching
port. Both stand in ``signoff/pending``.

The partitions' typical view, which the top's configuration names, did not
exist. The layout and timing checks ran on one written for this run from the
routed partition with the TT libraries; the partition's flow does not make it
yet. Not run: the sign-off decks, the bench-based checks, and flat timing
across the hierarchy.
