SRAM clocks with the registers, and the shift delay on early arrivals
=====================================================================

Run ``hold-fix-3`` adds two changes to run ``hold-fix-2`` and is the layout
that lands:

* The SRAMs are clocked from the input of the nearest ``clk_core`` leaf
  through their own buffer, not from its output. Their clock pins came 59 ps
  (SS) and 31 ps (FF) after the registers, and their inputs took 3,803 hold
  buffers in release 1.0 against the SRAMs' 50 ps hold time. Reads kept
  110 ps of setup slack on global routes, writes 296 ps, so both can give up
  that much.
* The cts stage measures the shift-mode offsets on early arrivals, and delays
  the scan clock into each divided mux until that side is no longer ahead of
  the ``clk_core`` side at SS.

It was built in a clean clone from an empty build folder, started at commit
``8b8dc99`` and taken on through the fixes of "Clean build" below to commit
``ddfcf8d``, with each stage run again wherever the content of its inputs had
changed, so every stage stands on ``ddfcf8d``'s files. No flow file changed
after that commit. The partition equals that of the first build of this run
byte for byte (sha256 of ``final.def``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``hold-fix-2``
     - ``hold-fix-3``
   * - partition hold cells
     - 1,285
     - 261
     - 261
   * - top hold cells: cts, groute, ECO
     - 15,127, 5,065, 4,537
     - 4,511, 3,069, 0
     - 2,747, 3,019, 1
   * - hold cells, top + 8 x partition
     - 35,009
     - 9,668
     - 7,855
   * - ECO: nets rerouted
     - 13,545
     - 0
     - 47 (2 by the repair, 45 around one open net)
   * - shift delay at cts, ``clk_half`` / ``clk_quarter`` mux
     - none (five BUFx2 in the ECO)
     - none
     - 4 / 3 BUFx2
   * - placed cells, top / partition
     - 88,171 / 18,301
     - 72,146 / 17,283
     - 69,919 / 17,283
   * - standard-cell area, top / partition (sign-off placement check)
     - 11,284 / 2,820 um2
     - not run / 2,735.8 um2
     - 9,707.8 / 2,735.8 um2
   * - overflow after global routing
     - 197
     - 226
     - 215
   * - top final report, setup / hold
     - +3.95 / +17.16 ps
     - +15.67 / +11.86 ps
     - +12.34 / +13.19 ps

``make hold-count`` on the build::

   INFO placed     rob_top: 69919 placed cells, 5767 of them hold buffers, 64152 others
   INFO placed     rob_port: 17283 placed cells, 261 of them hold buffers, 17022 others
   HOLD COUNT top 5767, partition 261, top + 8 x partition 7855

The hold cells are now mostly the kit's hold cells (top: 2,060 HB1xp67,
1,799 HB2xp67, 1,543 HB3xp67, 265 HB4xp67, 59 BUFx2, 41 BUFx4; partition:
139 HB4xp67, 60 HB1xp67, 30 HB3xp67, 22 HB2xp67, 10 BUFx2).

The shift offsets at the partitions' pins, early arrivals at the first cell
behind each pin (flat check): +15.7 to +21.0 ps at SS, +4.6 to +8.2 ps at FF
(``hold-fix-2``: -74 to -87 and -39 to -50 ps).

Own checks
----------

``make -k signoff-checks`` on the build passed every check but the flat
timing: clock trees (insertion 594.1, 705.9 and 726.3 ps at SS against 595
and 714 ps, skew within 26 ps, every crossing offset within 100 ps), crossing
offsets, scan shift through all 2 + 8 chains, floorplan, SLVT (0 of 66,203),
four-state control outputs and divider alignment. The flat timing passed in
both modes at SS and in func at FF, and failed in shift at FF on the egress
outputs::

   FAIL hold         shift fast WNS -4.9 ps, TNS -248.4 ps, worst path -4.9 ps from u_port0/u_egress.egr_out[23]$_DFF_P_/QN to egr0_out[23]

The port budget's reference pin in that session was an SRAM's clock pin
(``u_bank_g1w3.u_sram/clk``, 400.0 ps late), where the layout's own timing
of the same path takes a register (377.9 ps) and gives +17.5 ps with the same
data arrival (393.7 ps). The sign-off helper leaves macros out of the
registers that set the port reference, but the SRAM views carry no macro
attribute, and the flat session links the netlists rather than the layout,
so it took the SRAMs for registers. With the SRAMs clocked beside the
registers, one of them came nearest the mean arrival. The checks now read
run-time copies of the two SRAM views with the macro attribute
(``checks/checks.mk``, "SRAM views"); see "Flat timing again" below.

Flat timing again
~~~~~~~~~~~~~~~~~

With the SRAM views marked as macros, the flat check, the clock trees and
the crossing offsets were run again on the same layout, and all passed::

   PASS setup        func slow WNS 16.0 ps, TNS 0.0 ps, worst path 16.0 ps from dlv_ready to u_core.u_delivery.dlv_data[177]$_DFFE_PP_/D
   PASS hold         shift fast WNS 10.1 ps, TNS 0.0 ps, worst path 10.1 ps from u_port1/u_fifo.entry[4][100]$_DFFE_PP_/QN to u_port1/u_fifo.entry[3][129]$_DFFE_PP_/SI
   FLAT PASS rob_top shift fast

The worst top hold is now the partition's own (+10.1 ps at FF in both modes),
and the worst flat setup +16.0 ps (release 1.0: +6.9 ps).

Inside the partitions the flat check passed in every mode and corner (worst
hold +10.1 ps at FF, +47.3 ps at SS), which is what DR-11 asked of this run.

Sign-off on the build
---------------------

``signoff run --only`` on this build's layout, with its own output folder a
level:

* partition: placement, slack (30 of 30), electrical, clocks (13 of 13),
  power and IR drop pass; setup +14.5 ps, hold +9.4 ps, 5.093 mW (5.17 mW in
  release 1.0), cell area 2,735.8 um2.
* top: placement passes, cell area 9,707.8 um2.

Clean build
-----------

The clean build found three faults of the flow, each fixed in a commit of its
own before the build went on:

* ``make final-top`` from an empty folder stopped at the top's floorplan,
  whose settings stop without the partition's fast view, which was not a
  prerequisite there (``c57f0a3``).
* The ECO's router left a net to its new hold cell open where the crossbar is
  densest, and extraction refused the layout (``RCX-0570``). The ECO now
  spreads the cells around what its route leaves, as the route stage does
  (``8e7351d``), and cleared it in one round (``ddfcf8d``).
* The spreading read the router's report with no space inside the box's
  brackets, which the ECO's report has, and so passed over the open net. It
  now reads both and stops on a violation that it cannot read.

Two more trials on the first build of this run, before the clean build:

* ECO margin 15 ps in place of 10 ps: 14 ends below it, 5 hold cells and 30
  nets rerouted, but the ECO's route then left 1,264 M1 spacing violations at
  the pins of existing hold cells, and the margin stayed at 10 ps.
* Three buffers on the scan clock into the ``clk_half`` mux (the loop then
  stopped within half a buffer below zero) left that side 6 ps ahead at SS.
  The stop rule is now "no longer ahead", which gave four.

Not run
-------

The whole sign-off of either level, the top's sign-off slack at the time of
writing, DRC and LVS of the new layout, and the hand-off views.
