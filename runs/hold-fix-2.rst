Hold repair to measured margins, on the ends that miss them
============================================================

Run ``hold-fix-2`` adds to run ``hold-fix-1`` what run ``hold-budget-1``
measured, and rebuilds both levels from the partition's clock tree on:

* The top's cts stage reads the router's estimate settings again after each
  ``read_timing``, which had sourced the platform's ``setRC.tcl`` and dropped
  them. Each branch aims at its target less its measured estimate error
  (-9 ps at the ``clk_core`` registers, -11 and -16 ps at the divided
  registers, -22 and -25 ps at the partition pins), in place of the common
  +30 ps ``routing_gain``.
* Hold repair works only on ends below the margin (a router setting in
  ``tools/layout_settings.tcl``), and the margins follow the measured loss of
  slack: 10 ps at both trees, 20 ps on the top's global routes, 12 ps on the
  partition's, 10 ps at the ECO (*Lobster-ROB specification*, "Hold repair
  margins").
* The top's balance buffers are LVT (BUFx2 and BUFx4f), like its tree and the
  partitions' trees.
* Detailed routing of the top: where violations are left, the cells around
  each are spread by a site on each side and the nets of every moved cell are
  routed again, up to three times.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``hold-fix-1``
     - ``hold-fix-2``
   * - partition hold cells (cts + route)
     - 1,285
     - 895
     - 261 (245 + 16)
   * - top hold cells after cts
     - 15,127
     - 7,189
     - 4,511 (391 + 4,120)
   * - top hold cells added at groute
     - 5,065
     - 6,466
     - 3,069
   * - top hold cells added by the ECO, nets rerouted
     - 4,537, 13,545
     - not reached
     - 0, 0
   * - hold cells, top + 8 x partition
     - 35,009
     - not reached
     - 9,668
   * - placed cells, top / partition
     - 88,171 / 18,301
     - not reached
     - 72,146 / 17,283
   * - overflow after global routing
     - 197
     - 251
     - 226
   * - router violations: first call, then each round of spreading
     - 0
     - 4 (two further passes)
     - 3, 18, 10, 0
   * - top final report, setup / hold
     - +3.95 / +17.16 ps
     - not reached
     - +15.67 / +11.86 ps
   * - partition sign-off slack, setup / hold (``--only slack``)
     - +11.7 / +12.7 ps
     - not run
     - +14.5 / +9.4 ps

``make hold-count`` on the build::

   HOLD COUNT top 7580, partition 261, top + 8 x partition 9668

With no end below its margin on the extracted wires, the ECO changed
nothing (``eco: 0 nets rerouted``).

Flat timing
-----------

The flat check of both levels (``make check-flat-timing``) passed in func at
SS and FF (top setup +15.6 ps, hold +10.1 ps; inside a partition, hold
+10.1 ps at FF) and failed in shift, inside every partition::

   FAIL hold         shift slow WNS -12.8 ps, TNS -72.8 ps, worst path -12.8 ps from u_port3/u_reset.half_run$_DFF_P_/QN to u_port3/u_read_control.flag_select[0]$_DFFE_PP_/D
   FAIL hold         shift fast WNS -29.6 ps, TNS -693.4 ps, worst path -29.6 ps from u_port3/u_reset.half_run$_DFF_P_/QN to u_port3/u_read_control.read_select[0]$_DFFE_PP_/D

In shift the path's launch register sits on ``clk_half`` at 435.0 ps
(early), and its capture register on ``clk_core`` at 637.7 ps (late). Each
partition's ``clk_half`` pin is clocked 74 to 87 ps before its ``clk_core``
pin at SS and 39 to 50 ps before it at FF (early arrivals at the first cell
behind each pin; release 1.0 had +33 to +41 and +10 to +17 ps with its five
delay buffers). The partition's own shift constraints take both pins as one
clock, so its flow never saw this. The cts stage had measured +37 ps and built
no delay, because its measure mixed in the late arrival of ``scan_clk`` as
data through the dividers (``hold-fix-1``). This is the fault that the design
review's DR-11 foresaw, and the flat check found it before any sign-off run.

Run ``hold-fix-3`` measures the shift offset on early arrivals.

Not run
-------

The top's sign-off slack, the clock report (``make check-clocks`` stopped
behind the failing flat check) and power, on a layout that fails flat shift
hold.
