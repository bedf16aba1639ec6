Top scan chains and clock trees
===============================

Runs ``top-cts-1`` and ``top-cts-2``, the first top netlist (50,016 cells)
from its placement through scan stitching, the clock trees and repair at both
corners. They were run to shake out the new stages before the datapath was
reworked, so their setup figures rest on the old datapath.

Scan
----

The 10,776 top flops become scan flops of the same drive and Vt after the
floorplan. After the first global placement they are cut into eight shares
from west to east, one above each partition, and chain ``n`` runs from
``scan_in[n]`` through its share, then through both chains of partition
``n``, to ``scan_out[n]``. The AHB registers on ``clk_quarter`` start chain 0,
and the three divider flops start chain 4, beside the clock unit. A
``DLLx1`` lockup latch follows every change of tree: after the AHB registers,
after the dividers, and between the two chains of every partition. The three
``clk_half`` flops of the clock unit end chain 4 in their synchronizer order.

::

   stitch: chain 0 holds 1396 top flops, both chains of u_port0 and 2 lockup latches
   stitch: chain 4 holds 1346 top flops, both chains of u_port4 and 2 lockup latches
   PASS scan  8 chains of 1396 1340 1340 1340 1346 1340 1340 1334 flops, 10776 of 10776 scan flops
              and 16 of 16 partition chains on a chain, 0 flops without scan

Clock trees
-----------

Each clock mux output drives separate branches: the ``clk_core`` registers,
the partitions' ``clk_core`` pins, the dividers (an early branch with no
tree), the ``clk_half`` registers, the partitions' ``clk_half`` pins and the
``clk_quarter`` registers. The SRAM clock pins are off the tree while it is
built, and each SRAM then gets a buffer of its own fed by the nearest leaf of
the register tree. The divider flops, their output inverters and the three
mux gates are LVT. As built, every branch came out early:

.. list-table::
   :header-rows: 1

   * - Sinks (SS, from the ``clk_core`` pin)
     - Target (ps)
     - Built (ps)
     - Balanced (ps)
   * - ``clk_core`` registers
     - 595
     - 441
     - 596
   * - ``clk_core`` partition pins
     - 461
     - 374
     - 460
   * - ``clk_half`` partition pins
     - 583
     - 536
     - 587
   * - ``clk_half`` registers
     - 714
     - 420
     - 709
   * - ``clk_quarter`` registers
     - 714
     - 524
     - 709

Buffers at the root of each branch (``BUFx2`` RVT in whole steps of about
27 ps, then ``BUFx4f`` LVT) bring the mean to the target. The port branches are
balanced on their latest pin, and single buffers then delay the earlier pins,
so that the offset between the two pins of each partition is 113 to 140 ps at
SS. The partition pins' targets are the register targets less the partition's
own mean latency at SS (133.8 ps on ``clk_core`` and 130.7 ps on ``clk_half``,
from *Partition clock tree, routing and sign-off*).

Two faults of the first tree are mended in the stage script:

* The divider and port branches were first taken from the register branch's
  net, so the dividers sat behind the 10,722-sink tree at 547 ps and every
  divided clock was 150 ps late. The register branch is now made last.
* An SRAM hung straight on the leaf of the nearest flop dragged 30 um of wire
  onto that leaf, whose flops then saw a 350 ps clock slew and 119 ps of skew.
  With a buffer of its own at each SRAM the skew is 27 to 34 ps.

Port budgets
------------

``scan_en`` into the partitions missed setup on ``clk_half`` after the tree:

::

   u_port7/scan_en (rob_port)           1965.95 2160.21 -194.26 (VIOLATED)
   u_port6/scan_en (rob_port)           1970.60 2136.09 -165.49 (VIOLATED)

The top timed ``scan_en`` on ``clk_core``, so the enable had one core period,
less the partition's own 510 ps enable tree, to cross 560 um from the west
pin, and repair strung 17 LVT inverters on it. The partition's constraints
refer ``scan_en`` to ``clk_half``, and the top now does the same, with the
chain ends (``scan_out``), which all end on ``clk_half`` flops. The worst
``clk_half`` endpoint is then a partition scan input at +187 ps.

The bound on ``rst_quarter_n`` into the full-reset synchronizer (2800 ps,
ignoring clock latency) missed by 192 ps after the tree, because its input
delay then counts from the ``clk_quarter`` registers. The bound now adds
their 714 ps target once the tree is built.

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - ``top-cts-1``
     - ``top-cts-2``
   * - WNS after repair (ps)
     - -222.6
     - -206.3
   * - TNS (ns)
     - -194.6
     - -188.7
   * - hold WNS (ps)
     - 1.2
     - 13.1
   * - ``scan_en`` to ``u_port7`` (ps)
     - -194.3
     - met
   * - cell area (um2)
     - 61,490
     - 61,456

The remaining misses of both runs are the three datapath paths (bank write
data, ``iw_ready`` and the delivery count), which the reworked datapath
removes (*Top routing capacity*).
