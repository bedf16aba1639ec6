Whole sign-off run that records the figures of release 1.1's layout
====================================================================

Run ``signoff-record-2`` is a whole sign-off of both levels with ``--record``,
made on commit ``1d2c5f2``, whose layout files are those of run
``hold-fix-3`` (commit ``9b0bca3``; ``1d2c5f2`` adds only the README's CI
line):

* a clean clone of the commit, with ``build/`` a link to an empty folder under
  ``/var/cache`` and ``signoff/pending`` empty, so the run is judged with the
  list that the release has; the lock beside the clone, so the lock check
  runs;
* the command ``make -j2 signoff SIGNOFF_FLAGS=--record``: both levels from
  RTL to GDS, our own checks (``signoff-checks``), and
  ``signoff run -j 10 --record`` on each level, without the release bars;
  nothing else ran on the machine but a one-minute log of the load, free
  memory and the run log's last line;
* started 2026-12-25 23:34:43 UTC, in the second minute of the session.

An earlier attempt
------------------

A first attempt of this run, on the same commit and with the same command,
started at 19:29 UTC the same day. It gave no verdict: the session's machine
was stopped while the top's shift-mode timing audit ran, and its build and
log went with the machine. No check had failed in it up to then. It is not
counted here; every line below is of the second attempt, which repeats the
whole run from an empty folder. Unlike the first attempt, this clone has the
lock beside it, so the lock check ran (in the first it was not applicable).

Why a whole run
---------------

The record check (``signoff help project``, section "record") holds the main
figures of a level within 2% of ``runs/signoff.csv`` and, in a whole run,
wants every recorded figure of the level listed. The top's figures of the
constrained and exceptions checks come only after both timing audits, so a
run with ``--only`` would leave them out. The layout on ``main`` changed
since release 1.0 (runs ``hold-fix-1`` to ``hold-fix-3``), so both levels'
rows are renewed from one whole run.

Partition
---------

The partition's layout was built from RTL in the clone from 23:34:43 UTC,
and its sign-off (``signoff run -j 10 --record signoff/rob_port.toml``) ran
from 23:35:31 to about 23:41:23 UTC. It printed, with the seconds since its
start::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 80 s
   PASS  equiv        5 of 5 items passed, 83 s
   PASS  crossings    3 of 3 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  slack        30 of 30 items passed, 103 s
   PASS  corners      11 of 11 items passed, 103 s
   PASS  routing      6 of 6 items passed, 134 s
   PASS  bench        13 of 13 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  rtl          6 of 6 items passed, 213 s
   PASS  clocks       13 of 13 items passed, 238 s
   PASS  constrained  19 of 19 items passed, 238 s
   PASS  exceptions   3 of 3 items passed, 238 s
   PASS  sdc          21 of 21 items passed, 239 s
   PASS  power        4 of 4 items passed, 304 s
   PASS  drc          3 of 3 items passed, 308 s
   PASS  gatesim      18 of 18 items passed, 309 s
   PASS  ir           2 of 2 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

With ``--record`` the record check only writes, so it is not applicable in
this run; the other 27 checks passed, the lock check among them (the
project's testbench and limits equal the locked ones).

Of the partition's 16 rows in ``runs/signoff.csv``, the run changed five
against release 1.0's (``git diff`` in the clone):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``signoff-record-1``)
     - this run
   * - ``cell_area_um2``
     - 2,819.52
     - 2,735.78
   * - ``hold_slack_ns``
     - 0.012716
     - 0.009406
   * - ``power_mw``
     - 5.17378
     - 5.09301
   * - ``setup_slack_ns``
     - 0.011678
     - 0.014508
   * - ``wire_length_um``
     - 144,166
     - 143,283

The other eleven (the three bench figures, core and die area, 20,413 timed
endpoints, 7 exceptions over 16 endpoints, max-delay constraints 1 ns, the
period and 14,919 cells after synthesis) are written unchanged. The hold
slack falls by 3.3 ps: the partition's hold repair now works only on ends
below its margin (run ``hold-fix-1``), with 261 hold cells against 1,285;
it stays positive at every corner.

Layout
------

The layout of both levels took eight minutes in the clone (23:34:43 to
23:42:06 UTC, when the top's GDS was written). Its figures equal those of
run ``hold-fix-3``: the top's final report gives worst setup slack +29.20 ps
and worst hold slack +11.80 ps, the partition's +10.09 ps hold; the own
checks below give the same lines as that run. The build folder of run
``hold-fix-3`` is not on this machine any more, so the two were not
compared by hash. The sha256 of this run's layout files, for the release
run to compare with:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``rob_port/final.def``
     - ``93fa9b2131084f1f09e55462b6aa111464fac619451e4cd6bde0cf83178bcd76``
   * - ``rob_port/final.v``
     - ``e0e440411e1961ededc49f72fcbe4a398fcbafe029ee6e02c0fce0a94c07ceaf``
   * - ``rob_port/final.spef``
     - ``111c5e26048b7b947c8dd8725e2c8e585b57018951f8f55f9d6d37baab4701ca``
   * - ``rob_port/abstract/rob_port_slow.lib``
     - ``062eddab1af2d3abd4f5f1f60b3d9bb9b051c22152409d109780670fb74aa6f8``
   * - ``rob_port/abstract/rob_port_typical.lib``
     - ``7bc9c215644b38f02a12da70c88383e61f22862a4b5cb6ede2ce472e5a792471``
   * - ``rob_port/abstract/rob_port_fast.lib``
     - ``91f1d58c95c734527c7346f71362499957e396d328e4df4f254547fc729595ec``
   * - ``rob_port/abstract/rob_port.lef``
     - ``c7b882d32f8f8a88b77d2814fff55c55b595750020c0c7dac662f5bed6025a2d``
   * - ``rob_top/final.def``
     - ``b285edea81cb1a0747cbc5b78b362c20480e676d246f068944f0394daf56fcb6``
   * - ``rob_top/final.v``
     - ``64d946b0076145e9a3751da264c87e28cf5a0adb356e9ebbd67977caee0f745a``
   * - ``rob_top/final.spef``
     - ``b63aa7e76e0e574976f31d8292cfe25ded94f89b4ec6102ef602f57876617dcc``

Hold cells
----------

``make hold-count`` on this run's build (run after the sign-off had ended, on
its build folder; the script reads the DEFs, the final netlists and the stage
logs) printed::

   INFO placed     rob_top: 70903 placed cells, 4465 of them hold buffers, 66438 others
   INFO placed     rob_port: 17283 placed cells, 261 of them hold buffers, 17022 others
   HOLD COUNT top 4465, partition 261, top + 8 x partition 6553
   HOLD COUNT PASS

the figures of run ``hold-fix-3``: at the top 1,635 from the cts stage, 2,830
from global route and none from the final ECO; in the partition 245 from cts
and 16 from the route stage.

Own checks
----------

All passed (``signoff-checks: all passed``, about 23:44 UTC), with the
figures of run ``hold-fix-3``:

* flat timing of both levels in both modes at SS and FF: the top's worst
  setup +29.2 ps (func, SS), worst hold +10.1 ps (func and shift, FF, inside
  ``u_port7``, ``u_fifo.entry[4][100]`` to ``u_fifo.entry[3][129]`` at SI);
  the shift-mode offset between each partition's two clock pins +18.2 to
  +20.3 ps at SS and +6.4 to +9.1 ps at FF;
* clock insertion at SS: ``clk_core`` 599.7 ps, ``clk_half`` 687.2 ps,
  ``clk_quarter`` 707.1 ps, spreads 37.6, 33.6 and 1.9 ps;
* the offset at all 31,516 crossing register pairs, worst deviation -35.4 ps
  at SS and -19.3 ps at FF;
* scan shift through 2 chains in the partition and 8 at the top; floorplan
  and outline (utilization 51.8%, die 565.92 x 206.01 um, 2.747:1); SLVT share
  0 of 69,117 cells; four-state control outputs (553 samples); divider
  alignment on the RTL and the routed netlist.

Top
---

The top's sign-off (``signoff run -j 10 --record signoff/rob_top.toml``)
started at 23:42:06 UTC, beside the own checks, as ``make -j2`` runs them,
and ended at about 04:13:12 UTC (16,266 s, 4 h 31 min); ``make`` exited 0 at
04:13:26 UTC, 4 h 39 min after the run's start. It printed, with the seconds
since its start::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  gatesim      20 of 20 items passed, 361 s
   PASS  mutants      2 of 2 items passed, 441 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  placement    4 of 4 items passed, 1200 s
   PASS  crossings    5 of 5 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  grid         7 of 7 items passed, 1365 s
   PASS  parasitics   3 of 3 items passed, 2698 s
   PASS  electrical   13 of 13 items passed, 2698 s
   PASS  slack        36 of 36 items passed, 2700 s
   PASS  corners      11 of 11 items passed, 2700 s
   PASS  power        3 of 3 items passed, 8564 s
   PASS  exceptions   3 of 3 items passed, 15089 s
   PASS  clocks       16 of 16 items passed, 15089 s
   PASS  constrained  19 of 19 items passed, 15089 s
   PASS  sdc          20 of 20 items passed, 15091 s
   PASS  macros       15 of 15 items passed, 15154 s
   PASS  ir           2 of 2 items passed, 15787 s
   PASS  routing      6 of 6 items passed, 16266 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that applies passed, with an empty pending list; no release bars
were applied.
Against release 1.0's record run (``signoff-record-1``: 29 passed, the same
checks), the levels check passed as before: it reads the partition's own
run of this build, under ``build/signoff``.

Of the top's 17 rows in ``runs/signoff.csv``, the run changed six against
release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``signoff-record-1``)
     - this run
   * - ``cell_area_um2``
     - 11,284.1
     - 9,786.66
   * - ``hold_slack_ns``
     - 0.016944
     - 0.006995
   * - ``power_mw``
     - 132.06
     - 130.016
   * - ``setup_slack_ns``
     - 0.00887
     - 0.030288
   * - ``synth_cells``
     - 48,654
     - 48,624
   * - ``wire_length_um``
     - 1.46304e6
     - 1.4088e6

The other eleven (the three bench figures, core and die area, die aspect
2.747, the period, 65,709 timed endpoints, 12 exceptions over 78 endpoints
and max-delay constraints 4.514 ns) are written unchanged. The setup and hold
slack and the cell area equal those of the sign-off's slack and power checks
run alone on run ``hold-fix-3``'s layout (+30.3 ps, +7.0 ps, 9,786.7 um2).
The hold slack of +7.0 ps is at FF in both modes, at the SRAM
``u_bank_g1w2.u_sram`` (from ``u_select.wdata[0]`` of bank 6; the reports
``timing/func/FF/hold.rpt`` and ``timing/shift/FF/hold.rpt`` of the top's
sign-off folder), a path that rests on the
SRAM's typical-only timing view (the sign-off notes it as an estimate).

The top's synthesis gives 30 fewer cells (48,624 as the sign-off counts them,
48,642 in the flow's synthesis log with the eight partitions and ten SRAMs).
The RTL, the top's constraints and the synthesis script are those of release
1.0; the one input that changed is the partition's slow timing view, which the
top's synthesis reads and which the partition's new layout rewrote.

Power
-----

The top's power is 130.02 mW, against 132.06 mW in release 1.0. Its parts
(``report.json``): internal 45.69, switching 14.27 and leakage 1.31 mW of
the top's own cells, and 98.01 mW for the macros (98.7 mW in release 1.0).
The power check notes::

   note: each rob_port counts with the 5.093 mW of its own run

so the eight partitions give 40.74 mW of the macro share. Run ``hold-fix-3``
read 89.27 mW at the top, with a macro share of 57.3 mW: 40.7 mW less, eight
times the partition's 5.09 mW. That run ran the top's power check with
``--only`` while the partition's sign-off run had been written to a folder of
its own (``--out``), and the sign-off counts a hardened block with its own
run's power, found under ``build/signoff`` or at the block's report
(``signoff help levels``, section "A hardened block"; ``signoff help
layout``, section "power"). That is the likely cause of the low figure in
``hold-fix-3``; its build is not on this machine any more, so it was not
looked at again. The figure of this run is the one that counts.

IR drop at the top is 0.53% (3.7 mV), as in run ``hold-fix-3``.

Times
-----

* The shift-mode timing audit at SS ran from 00:27:04 to 01:59:32 UTC (92
  minutes), the func-mode audit from 02:04:36 to 03:53:32 UTC (109
  minutes), one thread each, alone on the machine (the load stayed at 1.0);
  in release 1.0's record run they took 125 and 120 minutes. The exceptions,
  clocks, constrained and sdc lines followed at 15,089 to 15,091 s.
* The power session ran from 01:59:33 to 02:04:35 UTC, after the shift
  audit (the power line at 8,564 s); the drop analysis, the macros check and
  the routing check came after the func audit (15,154 to 16,266 s).

The rows
--------

``runs/signoff.csv`` of the clone after the run, with both levels' rows as
the run wrote them, is committed as it stands, in the commit that adds this
section. The commits between ``1d2c5f2`` and it change only this record, the
table of runs and the README, which no build rule and no check reads; the
files that the run built from are those of ``1d2c5f2``. The release run of
release 1.1 (``make -j2 release`` on a clean clone of that commit) is next.
