Hand-off views of the final layouts
===================================

Run ``handoff-2`` is ``make handoff HANDOFF_RUN=handoff-2`` on the routed top
of run ``top-route-10`` (commit ``c7465c8``) and the signed-off partition of
run ``port-signoff-65`` (commit ``a4e640a``), in a checkout of commit
``c7465c8``. Both layouts were in place, so only the views were written. The
24 files were written within about 1 min 40 s, in eight router sessions of 4
threads, one at a time. The manifest names the commit as::

   # commit c7465c86f079-dirty
   # run handoff-2

The checkout had one uncommitted change, a comment in the partition's flow
settings, which alters no view. ``sha256sum -c manifest.sha256`` passed on
all 24 files.

.. list-table::
   :header-rows: 1

   * - View
     - ``rob_port`` (bytes)
     - ``rob_top`` (bytes)
   * - GDS
     - 28,315,114
     - 285,721,528
   * - LEF
     - 79,581
     - 418,491
   * - Liberty SS, TT, FF
     - 1,419,501, 1,459,026, 1,474,592
     - 7,369,865, 7,391,775, 7,523,477
   * - routed netlist
     - 2,246,241
     - 10,702,305
   * - power-aware netlist
     - 2,795,313
     - 13,348,017
   * - SPEF, each corner
     - 25,648,845
     - 210,037,706 to 210,037,842
   * - SDC func, shift
     - 6,213, 2,304
     - 7,505, 3,882

What was found
--------------

Read back in KLayout, the top's GDS is 565.92 x 206.01 um and holds eight
instances of ``rob_port`` (65.34 x 73.71 um, 198,765 shapes and 105 cells
below it). ``fakeram_256x128`` (8 instances) and ``fakeram_256x64`` (2) are
empty cells, as in run ``handoff-1``.

The slow and fast SPEF files of the top differ in 30 of 93,333 nets, each
split into other nodes or rounded differently, with the same total
capacitance. The Liberty views follow their corner. The clock-to-output of
``dlv_valid`` at the smallest load and slew is 865.5 ps at SS, 619.0 ps at TT
and 480.4 ps at FF. The partition's views take the ``clk_half`` pin offset of
their own corner (119, 90 and 65 ps), which run ``handoff-1`` had listed as
missing.

The sessions that wrote the shipped SDC read the committed files with the
sign-off helper at SS and logged these worst slacks:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - ``handoff-1`` setup / hold (ps)
     - ``handoff-2`` setup / hold (ps)
   * - ``rob_port`` func
     - -69.87 / +28.37
     - +9.00 / +50.56
   * - ``rob_port`` shift
     - +902.45 / +53.97
     - +931.14 / +49.79
   * - ``rob_top`` func
     - +31.54 / +49.35
     - +5.85 / +46.40
   * - ``rob_top`` shift
     - +3,312.96 / -67.26
     - +322.09 / +46.39

The top's view sessions, which read the SDC without driving cells, logged:

::

   clocks: slow registers clk_core 592.0 ps, clk_half 727.6 ps, clk_quarter 715.4 ps
   clocks: slow partition pins clk_core 452.3 ps, clk_half 579.0 ps
   worst slack max 15.60
   worst slack min 46.40

TT gave +131.48 ps setup and +27.32 ps hold, FF +190.84 ps and +12.44 ps. The
pin offsets of the eight partitions were 122.3 to 130.2 ps at SS and 59.9 to
67.4 ps at FF. The router warned again that the timing models leave out the
exceptions that end on a pin.

What was not checked
--------------------

* The shipped SDC files were not read back on their own, and the views were
  not read by OpenROAD alone, as they were in run ``handoff-1``.
* ``make handoff`` was not run from a clean checkout.
* No view was placed in another design, and neither power-aware netlist was
  compared with the GDS.
* The top is not signed off. Its whole sign-off is run ``top-signoff-4``.
