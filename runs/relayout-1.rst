Layout of the link credit and divider load changes
==================================================

Run ``relayout-1`` lays out both levels again after two RTL changes that came
after release 1.0 (faults F-1 and F-2 of the design review): the partition's
write control returns link credits by the sender's beat positions (*Link
credits after a flipped sop or eop*), and the clock unit loads the
``clk_quarter`` divider of a full reset one core edge later (*Divider
simulation without the full-reset exemption*). Both changes went into this one
layout. Flow scripts, settings, constraints and floorplan are those of run
``hold-fix-3``; the partition's grid stage now also checks every supply pin
and both grids, which changes no layout.

We ran ``make -j2 gds-top final-top gds-port final-port`` from synthesis on a
build folder under ``/var/cache``, then ``make signoff-checks`` and
``make hold-count`` on it. The whole flow took about eight minutes, the own
checks about six. The final ECO of the top found no hold violation, so it
inserted no buffer and rerouted no net. Detailed routing ended with 0
violations at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hold-fix-3``
     - ``relayout-1``
   * - partition final report, setup / hold (ps)
     - 0 WNS / +10.09
     - 0 WNS / +11.93
   * - top final report, setup / hold (ps)
     - +29.20 / +11.80
     - +31.25 / +12.44
   * - flat timing, worst setup / hold over both modes, SS and FF (ps)
     - +29.2 / +10.1
     - +36.8 / +5.6
   * - ``clk_core``, ``clk_half``, ``clk_quarter`` insertion at SS (ps)
     - 599.7, 687.2, 707.1
     - 596.2, 698.5, 715.1
   * - skew per clock at SS (ps)
     - 37.6, 33.6, 1.9
     - 38.1, 15.2, 1.5
   * - worst offset deviation at 31,516 crossing pairs, SS / FF (ps)
     - -35.4 / -19.3
     - -15.3 / -14.0
   * - hold cells, top + 8 x partition
     - 4,465 + 8 x 261 = 6,553
     - 5,366 + 8 x 276 = 7,574
   * - final ECO of the top, hold cells / rerouted nets
     - 0 / 0
     - 0 / 0
   * - placed cells, top / partition
     - 70,903 / 17,283
     - 72,381 / 17,243
   * - global route overflow of the top (tracks)
     - 721
     - 612
   * - SLVT share, top utilization at the start
     - 0%, 51.8%
     - 0 of 69,503, 51.8%

The flat hold minimum moved from inside a partition to the top's egress
output: shift mode at FF, ``u_port3/u_egress.egr_out[0]`` to the port
``egr3_out[0]``, +5.6 ps. In func mode at FF the worst hold is +12.0 ps inside
``u_port5`` (FIFO entry to entry at SI). The worst flat setup is +36.8 ps at
SS, ``dlv_ready`` to ``u_core.u_delivery.credits[2]``. The partitions'
crossings are no worse flat than in the partition's own run at either corner.
The shift-mode offset between each partition's two clock pins is +8.1 to
+15.5 ps at SS and +0.1 to +6.3 ps at FF.

The top gained 901 hold cells and the partition 15 against ``hold-fix-3``,
with the same margins; the netlists changed and the repair took other paths.
The count stays well under the release 1.1 objective of 17,500.

Own checks
----------

``signoff-checks: all passed``: flat timing (8 of 8 mode and corner runs),
clock trees (8 of 8), scan shift through 2 chains in the partition and 8 at
the top, floorplan and outline, SLVT share, four-state control outputs (553
samples, none unknown), the crossing offsets, and the divider simulation on
the RTL and on the routed top. The netlist divider run judged 42,849
``clk_half`` phases at 9 taps and 2,150 ``clk_quarter`` phases, with the
128-case sweep::

   shortest phase 1000 ps on clk_half (9 taps, 42849 phases), 2000 ps on clk_quarter (1 taps, 2150 phases)
   sweep of 128 full resets from 32 start states with the pulse at core edge 3 to 6: 0 with a short clk_half phase, 0 with a short clk_quarter phase, shortest 1000 ps on clk_half and 2000 ps on clk_quarter
   DIVIDER SIM PASS

Layout files
------------

The sha256 of this run's layout files, for the whole sign-off run to compare
with:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``rob_port/final.def``
     - ``b473a1b05e681d77b495e47dafef6464512070a3c734a74e6aa0ce640a039f25``
   * - ``rob_port/final.v``
     - ``80d3676739d62a686950e86b49d7be37d5a5a3e4f46152d2f72dfdf5abfb1794``
   * - ``rob_port/final.spef``
     - ``b42039a98bc5f9536f0fb1c07c45907b45813663b2053db0e6749996254a21f2``
   * - ``rob_top/final.def``
     - ``2fd0948b7950dcf0dbb0515ea77a4222fd3bd7c6507cb6a4d7bc07b161af5176``
   * - ``rob_top/final.v``
     - ``956bf1c11c341e2d1951a12943f0e7ec747b16c615c458e772d28104e3038524``
   * - ``rob_top/final.spef``
     - ``2f674f13a97c51c5f6f0b5e55fab225c5408d52f97ed0328e5ebf3addabc4b6d``

Not run here: the sign-off command on the new layout (run
``signoff-record-3`` does that, from a clean clone), the hand-off views and
the GDS compare.
