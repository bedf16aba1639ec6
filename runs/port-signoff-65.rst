Partition at 65.34 um, signed off
=================================

Run ``port-signoff-65`` is the sign-off of the partition at its new outline,
65.34 x 73.71 um (4,816 um\ :sup:`2`), built from commit ``a4e640a``. The
width follows from the top's row of eight at 2.75:1 (*Top floorplan at 3:1*).
The same run also takes the two constraint changes of the review of the routed
2.4:1 top: the ``clk_half`` pin offset per corner and the ``scan_en`` budget of
500 ps (specification, *Pin offset per corner* and *Scan enable budget*).

::

   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port-signoff-1`` (54 x 89.1 um)
     - ``port-signoff-65``
   * - die area
     - 4,811 um2
     - 4,816 um2 (goal at most 4,900)
   * - setup slack, func SS
     - +133.4 ps
     - +11.7 ps
   * - hold slack, func FF
     - +13.5 ps
     - +12.7 ps
   * - IR drop
     - 0.31%
     - 0.48% (limit 1%)
   * - clock arrival at SS, ``clk_core`` / ``clk_half``
     - n/a
     - 134.0 / 244.7 ps
   * - cell area, utilization after routing
     - n/a
     - 2,819.5 um2, 60.9%
   * - DRC, LVS
     - clean
     - clean

The setup slack is now set by ``scan_en`` into the ``clk_core`` flops' scan
enables (+11.7 ps at SS), which the 500 ps budget leaves 881 - 500 - 110 ps,
less the setup time, for the partition's own enable tree. The data paths keep
more (the worst crossing from ``clk_core`` to ``clk_half`` is +39.3 ps at SS in
flat timing of run ``top-checks-2``).

Two earlier models of the offset were built and dropped. An early and late
range of 65 to 119 ps in the layout flow cost both checks of every
``clk_core`` to ``clk_half`` crossing 54 ps (setup -52.4 ps on ``scan_en``
with a 600 ps budget). A 700 ps ``scan_en`` budget on ``clk_core`` left the
``clk_half`` flops -31.3 ps at setup and -26.2 ps at hold. The layout flow now
takes the SS offset and adds the 54 ps by which FF is smaller to the hold
uncertainty from ``clk_half`` to ``clk_core``. Sign-off and the timing views,
one corner a session, take each corner's own offset.

The run's figures are recorded in ``runs/signoff.csv``.
