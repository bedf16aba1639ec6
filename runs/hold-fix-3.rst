SRAM clocks with the registers, the shift delay on early arrivals, and a buffer at every port
=============================================================================================

Run ``hold-fix-3`` adds three changes to run ``hold-fix-2`` and is the layout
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
* Every top port gets a port buffer, also one that reaches only partition
  pins (see "Port buffers" below).

It was built in a clean clone from an empty build folder, started at commit
``8b8dc99`` and taken on through the fixes below to commit ``b95fc35``, with
each stage run again wherever the content of its inputs had changed, so every
stage stands on ``b95fc35``'s files. No flow file changed after that commit.
The partition equals that of the first build of this run byte for byte
(sha256 of ``final.def``).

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
     - 1,635, 2,830, 0
   * - hold cells, top + 8 x partition
     - 35,009
     - 9,668
     - 6,553
   * - ECO: nets rerouted
     - 13,545
     - 0
     - 0
   * - top port buffers
     - 410
     - 410
     - 2,633
   * - shift delay at cts, ``clk_half`` / ``clk_quarter`` mux
     - none (five BUFx2 in the ECO)
     - none
     - 3 / 4 BUFx2
   * - placed cells, top / partition
     - 88,171 / 18,301
     - 72,146 / 17,283
     - 70,903 / 17,283
   * - overflow after global routing
     - 197
     - 226
     - 721
   * - router violations after the first call, then spreading
     - 0
     - 3, 18, 10, 0
     - 0
   * - top final report, setup / hold
     - +3.95 / +17.16 ps
     - +15.67 / +11.86 ps
     - +29.20 / +11.80 ps

``make hold-count`` on the build::

   INFO placed     rob_top: 70903 placed cells, 4465 of them hold buffers, 66438 others
   INFO placed     rob_port: 17283 placed cells, 261 of them hold buffers, 17022 others
   HOLD COUNT top 4465, partition 261, top + 8 x partition 6553

The hold cells are mostly the kit's hold cells now (top: 2,191 HB1xp67,
857 HB2xp67, 1,069 HB3xp67, 251 HB4xp67, 49 BUFx2, 48 BUFx4; partition:
139 HB4xp67, 60 HB1xp67, 30 HB3xp67, 22 HB2xp67, 10 BUFx2). The new port
buffers on the link inputs also carry part of the delay that hold buffers
gave those paths before, so the hold cells of the top's cts fell from 2,747
to 1,635 with them.

The global route ended with more overflow than before (721 tracks, from the
port buffers in the south strip and along the north edge), and detailed
routing still closed in its first call (23 s, no violation).

Own checks
----------

``make -k signoff-checks`` on the build printed ``signoff-checks: all
passed``:

* flat timing of both levels in both modes at SS and FF: top setup +29.2 ps
  (func, SS, ``head_eop`` into the slot state), hold +10.1 ps (func and shift
  at FF, inside ``u_port7``); inside the partitions hold +10.1 ps at FF and
  +47.3 ps at SS;
* the partitions' clock pins in shift, early arrivals at the first cell
  behind each pin: ``clk_half`` 6.4 to 20.3 ps after ``clk_core``
  (``hold-fix-2``: 39 to 87 ps before it);
* clock trees: insertion 599.7, 687.2 and 707.1 ps at SS against 595 and
  714 ps, skew 37.6, 33.6 and 1.9 ps;
* offsets at all 31,516 crossing register pairs, worst deviation -35.4 ps at
  SS and -19.3 ps at FF;
* scan shift through 2 + 8 chains, floorplan and outline (starting
  utilization 51.8%), SLVT (0 of 69,117), four-state control outputs and
  divider alignment on the RTL and the routed netlist.

Sign-off on the build
---------------------

``signoff run --only`` on this build's layout, each level with its own
output folder:

* partition (unchanged since the first build of this run): placement, slack
  (30 of 30), electrical, clocks (13 of 13), power and IR drop pass; setup
  +14.5 ps, hold +9.4 ps, 5.093 mW (5.17 mW in release 1.0), IR drop 0.46%,
  cell area 2,735.8 um2 (2,819.5 um2).
* top, ``--only slack,electrical,placement,power,ir``, which printed::

     PASS  placement    4 of 4 items passed, 135 s
     PASS  electrical   13 of 13 items passed, 1854 s
     PASS  slack        36 of 36 items passed, 1855 s
     PASS  power        3 of 3 items passed, 2097 s
     PASS  ir           2 of 2 items passed, 2637 s
     figures: die_area_um2=1.1659e+05 core_area_um2=1.1492e+05 cell_area_um2=9786.7 power_mw=89.272 period_ns=1 setup_slack_ns=0.030288 hold_slack_ns=0.006995

  Setup +30.3 ps (func, SS, ``dlv_data[254]``), hold +7.0 ps (FF, both modes,
  ``u_bank_g1w2.u_sram/wd_in[0]``, an SRAM path that rests on the typical-only
  SRAM view), IR drop 0.53% (0.47% in release 1.0), cell area 9,786.7 um2
  (11,284.1 um2).

The top's power reads 89.27 mW against 132.06 mW. The top's own cells give
nearly what they gave before (internal 45.7 against 46.9 mW, switching 14.3
against 14.4 mW, leakage 1.31 against 1.32 mW). The fall is in the macro
share, 57.3 against 98.7 mW, which is the partitions' and SRAMs' power as
their views and the configured SRAM figures state it. The SRAM figures did not
change, so the partitions' views read less power at the top than before. We
have not found why; the partition's own sign-off gives 5.09 against 5.17 mW.
Both figures are estimates, as the sign-off notes.

Added after the whole record run ``signoff-record-2`` on this layout: there
the top's power is 130.02 mW with a macro share of 98.01 mW, and the power
check notes that each partition counts with the 5.093 mW of its own run. The
40.7 mW that this run's figure lacks is eight times that; this run's top
power check ran with ``--only`` while the partition's own sign-off run stood
in a folder of its own (see ``signoff-record-2``, section "Power").

Port buffers
------------

On the build before the last change (commit ``ddfcf8d``, 7,855 hold cells),
the top's sign-off failed one electrical item::

   FAIL  electrical   12 of 13 items passed, 1864 s
           fail port_buffers: 502 ports meet logic with no buffer or pad between: egr0_out[0], egr0_out[10], egr0_out[11], egr0_out[12], egr0_out[13] and 497 more

These are ports that reach only partition pins (485 egress outputs, 16 link
inputs and one scan port). The flow buffered them inside the partition only,
and the top's sign-off reads a partition as a block. Release 1.0 passed
because the hold repair had put buffers on every one of them. The top now
gives every port a buffer beside its pin (``flow/rob_top/place.tcl``). Setup
on those ports is far from binding (the link inputs' budget leaves the top
100 ps of a 2 ns period).

Flat timing and the SRAM views
------------------------------

On the first build of this run the flat check failed on the egress outputs
in shift at FF::

   FAIL hold         shift fast WNS -0.2 ps, TNS -0.3 ps, worst path -0.2 ps from u_port2/u_egress.egr_out[17]$_DFF_P_/QN to egr2_out[17]

and on the ``ddfcf8d`` build by -4.9 ps at ``egr0_out[23]``. The port
budget's reference pin in that session was an SRAM's clock pin
(``u_bank_g1w3.u_sram/clk``, 400.0 ps late), where the layout's own timing
of the same path takes a register (377.9 ps) and gives +17.5 ps with the same
data arrival (393.7 ps). The sign-off helper leaves macros out of the
registers that set the port reference, but the SRAM views carry no macro
attribute, and the flat session links the netlists rather than the layout,
so it took the SRAMs for registers. With the SRAMs clocked beside the
registers, one of them came nearest the mean arrival. The own checks now read
run-time copies of the two SRAM views with the macro attribute
(``checks/checks.mk``, "SRAM views"). On the ``ddfcf8d`` build the flat check,
the clock trees and the crossing offsets then all passed (worst flat setup
+16.0 ps, hold +10.1 ps).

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
  now reads both and stops on a violation that it cannot read (``ddfcf8d``).

Two more trials on the first build of this run, before the clean build:

* ECO margin 15 ps in place of 10 ps: 14 ends below it, 5 hold cells and 30
  nets rerouted, but the ECO's route then left 1,264 M1 spacing violations at
  the pins of existing hold cells, and the margin stayed at 10 ps.
* Three buffers on the scan clock into the ``clk_half`` mux (the loop then
  stopped within half a buffer below zero) left that side 6 ps ahead at SS.
  The stop rule is now "no longer ahead".

Not run
-------

The whole sign-off of either level, DRC and LVS of the new layout, the hand-off
views, and a classification of the remaining hold cells by ``make
hold-budget``.
