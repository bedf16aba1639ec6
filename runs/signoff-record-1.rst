Whole sign-off run that records the figures, first
==================================================

Run ``signoff-record-1`` is a whole sign-off of both levels with ``--record``,
made on commit ``61fb2cb``:

* a clean clone of the commit, with ``build/`` a link to an empty folder under
  ``/var/cache`` and ``signoff/pending`` empty, so the run is judged with the
  list that the release has;
* the command ``make -j2 signoff SIGNOFF_FLAGS=--record``: both levels from
  RTL to GDS, our own checks (``signoff-checks``), and
  ``signoff run -j 10 --record`` on each level, without the release bars;
  nothing else ran on the machine but a one-minute log of the top's sign-off
  folder, its tool sessions and free memory;
* started 2026-12-24 23:12:15 UTC, in the first minute of the session.

Why a whole run
---------------

The record check (``signoff help project``, section "record") holds the main
figures of a level within 2% of ``runs/signoff.csv`` and, in a whole run,
wants every recorded figure of the level listed. For the top that takes in
the figures of the constrained and exceptions checks (timed endpoints,
exceptions, excepted endpoints, max-delay constraints), which come only after
both timing audits, and the formula goal ``die_aspect``. A run with ``--only``
would leave them out. Run ``signoff-clean-3`` stopped with an error in this
check, since the file had no row for the top.

What the commit changed
-----------------------

Against run ``signoff-clean-3`` (commit ``374ba3e``), the build reads two
changes, both in the sign-off's configuration:

* the top's configuration lists the three divider registers under
  ``[[timing.offset]]`` (commit ``4d480b6``). In the routed top netlist of
  ``signoff-clean-3`` the two patterns ``u_clock.u_div_half.count*`` and
  ``u_clock.u_div_quarter.count*`` match exactly three instances,
  ``u_clock.u_div_half.count$_DFF_P_``,
  ``u_clock.u_div_quarter.count[0]$_DFFE_PP_`` and
  ``u_clock.u_div_quarter.count[1]$_DFFE_PP_``, all ``SDFHx1_ASAP7_75t_L``
  on ``clk_core_dividers``; no other instance name holds
  ``u_clock.u_div``;
* the pending list is empty (commit ``61fb2cb``).

Partition
---------

The partition's sign-off (``signoff run -j 10 --record signoff/rob_port.toml``)
printed::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

With ``--record`` the record check only writes, so it is not applicable in
this run; the other 27 checks passed, as in run ``signoff-clean-3``. The 16
rows it wrote for ``rob_port`` equal the committed ones (``git diff`` of
``runs/signoff.csv`` in the clone was empty after the partition's run):
setup +11.678 ps, hold +12.716 ps, 20,413 timed endpoints, 7 exceptions over
16 endpoints, 5.174 mW, 14,919 cells after synthesis.

Same layout as run signoff-clean-3
----------------------------------

By sha256, these files of this run's build equal those of run
``signoff-clean-3``: the partition's ``final.def`` and ``final.v`` and its
slow, fast and typical views, and the top's ``final.def`` and ``final.v``.
The two GDS files have the same size and the same number of records
(29,895,933 for the top, 3,167,310 for the partition); the records that
differ are the library's and each structure's header (BGNLIB, BGNSTR), which
hold the time of writing, and no other.

Own checks
----------

All passed (``signoff-checks: all passed``, about 23:22 UTC), with the lines
of run ``signoff-clean-3``: flat timing of both levels in both modes at SS
and FF (top func slow: setup WNS 6.9 ps from ``rst_quarter_n`` to
``ahb_hresp``, hold WNS 46.4 ps), clock insertion and spread, the offset at
all 31,516 crossing register pairs at SS and FF, scan shift (2 chains in
the partition, 8 at the top), floorplan and outline, SLVT share (0 of 66,933
cells), four-state control outputs (553 samples) and divider alignment on
the RTL and the routed netlist.

Top
---

The top's sign-off (``signoff run -j 10 --record signoff/rob_top.toml``)
started at about 23:18:40 UTC.

Verdict
-------

The top's sign-off ended at about 04:43:11 UTC (19,471 s, 5 h 24 min after
its start) and ``make`` exited 0 at 04:43:53 UTC. It printed::

   PASS  exceptions   3 of 3 items passed, 18490 s
   PASS  clocks       16 of 16 items passed, 18497 s
   PASS  constrained  19 of 19 items passed, 18498 s
   PASS  sdc          20 of 20 items passed, 18502 s
   PASS  ir           2 of 2 items passed, 18803 s
   PASS  macros       15 of 15 items passed, 18954 s
   PASS  routing      6 of 6 items passed, 19471 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole run of the top with an empty pending list in which
every check passed. The clocks check, which failed in run
``signoff-clean-3`` on the port skew of the three divider registers, passed
16 of 16 with their listing under ``[[timing.offset]]``. No release bars
were applied.

The 17 rows written for ``rob_top`` (and only those were added to
``runs/signoff.csv``; the partition's 16 are unchanged): setup +8.87 ps,
hold +16.944 ps, 65,709 timed endpoints, 12 exceptions over 78 endpoints,
max-delay constraints 4.514 ns, 132.06 mW, 48,654 cells after synthesis,
cell area 11,284.1 um2, core 114,922 um2, die 116,585 um2, die aspect
2.747, wire length 1.463e6 um, period 1 ns, and the three bench figures.
Every figure of the top's ``report.json`` equals that of run
``signoff-clean-3`` but two: ``port_skew_ns``, 0.0619 ns against 0.3776
(the divider registers are now listed apart), and the RTL simulation's
time (1.49 s against 2.48 s).

Times
-----

* The func-mode timing audit at SS ran from 00:18:35 to 02:18:15 UTC (120
  minutes), the shift-mode audit from 02:21:54 to 04:27:16 UTC (125 minutes; 93 in
  ``signoff-clean-3``), one thread each, alone on the
  machine; the exceptions, clocks, constrained and sdc lines followed at
  18,490 to 18,502 s.
* The drop analysis of VSS, the macros check and the last routing tiles
  came after the audits (18,803 to 19,471 s).

Progress as it was written
--------------------------


This record is written while the run goes; this section says how far it had
got when it was last written.

* 00:18 UTC: the check lines so far, with the seconds since the top's
  sign-off started::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  design       14 of 14 items passed, 1 s
     PASS  bench        13 of 13 items passed, 28 s
     PASS  coverage     3 of 3 items passed, 32 s
     PASS  size         2 of 2 items passed, 50 s
     PASS  structure    7 of 7 items passed, 65 s
     PASS  equiv        6 of 6 items passed, 164 s
     PASS  rtl          6 of 6 items passed, 166 s
     PASS  gatesim      20 of 20 items passed, 293 s
     PASS  mutants      2 of 2 items passed, 432 s
     PASS  grid         7 of 7 items passed, 479 s
     PASS  crossings    5 of 5 items passed, 542 s
     PASS  lvs          7 of 7 items passed, 1606 s
     PASS  placement    4 of 4 items passed, 1621 s
     PASS  drc          3 of 3 items passed, 1736 s
     PASS  power        3 of 3 items passed, 2761 s
     PASS  parasitics   3 of 3 items passed, 3504 s
     PASS  electrical   13 of 13 items passed, 3504 s
     PASS  slack        36 of 36 items passed, 3506 s
     PASS  corners      11 of 11 items passed, 3507 s

  The timing audits, and with them clocks, sdc, constrained and
  exceptions, are still to come.
* 02:26 UTC: the timing audit of func mode at SS ran from 00:18:35 to
  02:18:15 UTC (120 minutes, from its log's start to its last write), alone
  on the machine, one thread; this time it came before the shift audit. The
  drop analysis of VDD followed, and the shift audit started at 02:21:54 UTC
  (93 minutes in run ``signoff-clean-3``).
