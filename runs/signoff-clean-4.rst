Release run from a clean checkout, fourth
=========================================

Run ``signoff-clean-4`` is the release run of commit ``da7ce67``, the commit
that added the top's rows to ``runs/signoff.csv`` from run
``signoff-record-1``:

* a clean clone of the commit, with ``build/`` a link to an empty folder under
  ``/var/cache``, and ``signoff/pending`` empty;
* the command ``make -j2 release``: both levels from RTL to GDS, our own
  checks (``signoff-checks``), and ``signoff run -j 10 --release`` on each
  level; nothing else ran on the machine but the hand-off (``handoff-5``,
  after the own checks), a one-minute log of the top's sign-off folder,
  its tool sessions and free memory, and two one-thread reads of the GDS
  files for the compare below;
* started 2026-12-25 05:06:07 UTC, in the first minute of the session.

Against run ``signoff-record-1`` (commit ``61fb2cb``) the build reads one
change: the 17 rows of the top in ``runs/signoff.csv``, which the record
check compares with this run's figures. The README changed too; the build
does not read it.

Partition
---------

The partition's sign-off (``signoff run -j 10 --release
signoff/rob_port.toml``) printed its verdict at about 05:17 UTC::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check passed with the release bars, and record held all 18 figures
within the record's bounds. The check lines, with the seconds since the
partition's sign-off started (it ran beside the top's flow, so most lines
came later than in run ``signoff-record-1``)::

   PASS  lock 0 s, design 2 s, size 25 s, structure 26 s, placement 51 s,
         grid 72 s, lvs 83 s, crossings 88 s, equiv 97 s, routing 217 s,
         electrical 219 s, parasitics 220 s, corners 220 s, slack 221 s
         (30 of 30), bench 221 s, rtl 227 s, coverage 249 s, power 466 s,
         exceptions 472 s, constrained 472 s, clocks 472 s, gatesim 473 s,
         sdc 473 s, ir 506 s, drc 514 s, mutants 539 s, goals, record

Every figure of the partition's ``report.json`` equals that of run
``signoff-record-1`` but the RTL simulation's time (2.05 s against 1.36 s)
and the check times; the report is marked as a release run. Setup +11.7 ps
(SS, func), hold +12.7 ps, 14,919 cells after synthesis, 5.17 mW.

Own checks
----------

All passed (``signoff-checks: all passed``, about 05:28 UTC), with the
lines of runs ``signoff-clean-3`` and ``signoff-record-1``: flat timing of
both levels in both modes at SS and FF (top func slow: setup WNS 6.9 ps from
``rst_quarter_n`` to ``ahb_hresp``, hold WNS 46.4 ps), clock insertion and
spread, the offset at every crossing register pair at SS and FF, scan shift
(2 chains in the partition, 8 at the top), floorplan and outline, SLVT share
(0 of 66,933 cells), four-state control outputs (553 samples) and divider
alignment on the RTL and the routed netlist.

Same layout as runs signoff-clean-3 and signoff-record-1
--------------------------------------------------------

By sha256, these files of this run's build equal those of runs
``signoff-clean-3`` and ``signoff-record-1``: the partition's ``final.def``
and ``final.v``, its slow, fast and typical Liberty views and its LEF, and
the top's ``final.def`` and ``final.v``. The two GDS files have the same
size and the same number of records as those of ``signoff-record-1``
(3,167,310 for the partition, 29,895,933 for the top); read record by
record, the records that differ are the library's and each structure's
header (BGNLIB, BGNSTR), which hold the time of writing, and no other.
The compare was first made with a script outside the project. It is now
``checks/gds_compare.py`` (``make gds-compare GDS_A=... GDS_B=...``), which
``make check-faults-gds`` shows failing on a moved corner, an extra shape, a
cut stream and an odd record length. Run again on this build against that of
``signoff-record-1``, it printed::

   PASS gds_compare 3,167,310 records, only BGNLIB and BGNSTR differ (1 and 106)
   PASS gds_compare 29,895,933 records, only BGNLIB and BGNSTR differ (1 and 289)

Top
---

The top's sign-off (``signoff run -j 10 --release signoff/rob_top.toml``)
started at 05:17:30 UTC. The hand-off ``handoff-5`` was made on this
build from 05:28:43 to 05:30:25 UTC (its own record).

The run ended with ``SIGNOFF PASS`` at both levels, with the release bars;
see "Verdict". The section "Progress" was written while the run went.

Verdict
-------

The top's sign-off ended at about 10:01 UTC (17,010 s, 4 h 44 min after its
start at 05:17:30 UTC), and ``make -j2 release`` exited 0 at 10:01:18 UTC.
The check lines after those under "Progress", with the seconds since the
top's sign-off started::

   PASS  exceptions   3 of 3 items passed, 16184 s
   PASS  constrained  19 of 19 items passed, 16184 s
   PASS  clocks       16 of 16 items passed, 16184 s
   PASS  sdc          20 of 20 items passed, 16188 s
   PASS  macros       15 of 15 items passed, 16258 s
   PASS  ir           2 of 2 items passed, 16860 s
   PASS  routing      6 of 6 items passed, 17010 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the partition's line::

   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

both levels are signed off with the release bars, with ``signoff/pending``
empty, from one ``make -j2 release`` in a clean clone of commit ``da7ce67``
with an empty build folder. The record check held every one of the top's 17
recorded figures within its bound against the rows from run
``signoff-record-1``, found no figure missing from ``runs/signoff.csv`` and
none not measured. The clone's checkout stayed clean (``git status`` empty
after the run).

Every figure of the top's ``report.json`` equals that of run
``signoff-record-1`` but the RTL simulation's time (1.98 s against 1.49 s);
the inputs it lists differ only in the two GDS files (header dates, above),
and the report is marked as a release run. The figures: setup +8.87 ps
(func, SS), hold +16.9 ps (FF), IR drop 0.47%, power 132.06 mW, port skew
0.062 ns, 48,654 cells after
synthesis in the sign-off and 88,171 placed, wire length 1.463e6 um, 65,709
timed endpoints, 12 exceptions over 78 endpoints.

The port skew figure (``port_skew_ns``, 0.0619 ns) is the largest over the
clocks check's items, read in this run's ``report.json``: ``scan_clk`` in
shift mode at SS (at most 0.5 ns; 0.046 ns at TT, 0.038 ns at FF), at
``u_ahb.reg_addr[0]``, 0 of 418 port registers over. At ``clk_core``, with
the three divider registers listed apart, the item reads 0.0118 ns at SS (at
most 0.05 ns; 11,451 port registers, none over), ``clk_half`` 0.0001 ns and
``clk_quarter`` 0.0014 ns. In run ``signoff-clean-3`` the figure was the
dividers' 0.378 ns at ``clk_core``.

Times
-----

* The func-mode timing audit at SS ran from 06:13:10 to 08:00:21 UTC (107
  minutes), the shift-mode audit from 08:05:43 to 09:47:13 UTC (101
  minutes), one thread each, alone on the machine (120 and 125 minutes in
  run ``signoff-record-1``, 124 and 93 in ``signoff-clean-3``). The power
  session ran between them (its line at 10,056 s); the exceptions, clocks,
  constrained and sdc lines followed the shift audit at 16,184 to 16,188 s,
  and the macros, ir and routing lines came after it (16,258 to 17,010 s).
* The whole run took 4 h 55 min, from 05:06:07 to 10:01:18 UTC.

Progress
--------

* 06:26 UTC: the top's check lines so far, with the seconds since its
  sign-off started::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  design       14 of 14 items passed, 1 s
     PASS  coverage     3 of 3 items passed, 36 s
     PASS  bench        13 of 13 items passed, 37 s
     PASS  size         2 of 2 items passed, 68 s
     PASS  structure    7 of 7 items passed, 85 s
     PASS  equiv        6 of 6 items passed, 282 s
     PASS  gatesim      20 of 20 items passed, 442 s
     PASS  rtl          6 of 6 items passed, 458 s
     PASS  mutants      2 of 2 items passed, 543 s
     PASS  lvs          7 of 7 items passed, 786 s
     PASS  crossings    5 of 5 items passed, 882 s
     PASS  grid         7 of 7 items passed, 1120 s
     PASS  placement    4 of 4 items passed, 1150 s
     PASS  drc          3 of 3 items passed, 1685 s
     PASS  electrical   13 of 13 items passed, 3095 s
     PASS  parasitics   3 of 3 items passed, 3095 s
     PASS  slack        36 of 36 items passed, 3098 s
     PASS  corners      11 of 11 items passed, 3098 s

  The timing audit of func mode at SS started at 06:13:10 UTC (its log's
  start), one thread, alone on the machine; the shift audit, and with them
  clocks, sdc, constrained and exceptions, are still to come, and so are
  ir, macros, power and routing.
* 08:18 UTC: the func-mode timing audit at SS ran from 06:13:10 to 08:00:21
  UTC (107 minutes, from its log's start to its last write; 120 in run
  ``signoff-record-1``), alone on the machine, one thread. The power
  session followed (08:01 to 08:05 UTC) and printed::

     PASS  power        3 of 3 items passed, 10056 s

  The shift-mode audit started at 08:05:43 UTC (93 minutes in run
  ``signoff-clean-3``, 125 in ``signoff-record-1``).
