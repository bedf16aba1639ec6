Whole sign-off run of the layout with the two RTL changes
=========================================================

Run ``signoff-record-4`` is the whole sign-off with ``--record`` of commit
``0564854``, whose layout is that of run ``route-m2-1`` (the layout of
``relayout-1`` with the top routed again from M2, the fix for the DRC marker
of run ``signoff-record-3``):

* a clean clone of the commit, with ``build/`` a link to an empty folder
  under ``/var/cache`` and ``signoff/pending`` empty, and the lock beside the
  clone, so the lock check runs;
* the command ``make -j2 signoff SIGNOFF_FLAGS=--record``: both levels from
  RTL to GDS, our own checks (``signoff-checks``) and ``signoff run -j 10
  --record`` on each level, without the release bars;
* started 2026-12-26 14:51:07 UTC. A CI run in another clean clone ran
  beside it for its first eleven minutes, and a DRC check with another seed
  on a separate build for about 18 minutes while the top's power check ran;
  nothing else ran on the machine but a one-minute log of the load.

Layout
------

Both levels' layout files equal those of runs ``relayout-1`` (partition) and
``route-m2-1`` (top) by sha256:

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
     - ``5ffe67d289280113098de7a4c3538a116fb1cb0183d74e0d9d4463d5bb2f13e5``
   * - ``rob_top/final.v``
     - ``956bf1c11c341e2d1951a12943f0e7ec747b16c615c458e772d28104e3038524``
   * - ``rob_top/final.spef``
     - ``36a26ec633f42b2a6d5ef46ceb15766efc1ae77e00eb4421a3e85be9d4cd425d``

Every own check passed (``signoff-checks: all passed``), with the figures of
run ``route-m2-1``.

Partition
---------

The partition's sign-off (``signoff run -j 10 --record
signoff/rob_port.toml``) printed::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  crossings    3 of 3 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  slack        30 of 30 items passed, 161 s
   PASS  rtl          6 of 6 items passed, 188 s
   PASS  bench        15 of 15 items passed, 203 s
   PASS  equiv        5 of 5 items passed, 256 s
   PASS  routing      6 of 6 items passed, 353 s
   PASS  constrained  19 of 19 items passed, 442 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  clocks       13 of 13 items passed, 442 s
   PASS  sdc          21 of 21 items passed, 442 s
   PASS  drc          3 of 3 items passed, 454 s
   PASS  gatesim      22 of 22 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  power        4 of 4 items passed, 529 s
   PASS  ir           2 of 2 items passed, 558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its rows equal those of run ``signoff-record-3``, since the partition's
layout is the same. Against release 1.1's previous rows (``signoff-record-2``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-record-2``
     - this run
   * - ``cell_area_um2``
     - 2,735.78
     - 2,725.75
   * - ``hold_slack_ns``
     - 0.009406
     - 0.009019
   * - ``power_mw``
     - 5.09301
     - 4.94629
   * - ``setup_slack_ns``
     - 0.014508
     - 0.018127
   * - ``synth_cells``
     - 14,919
     - 14,904
   * - ``timed_endpoints``
     - 20,413
     - 20,418
   * - ``wire_length_um``
     - 143,283
     - 142,411

Top
---

The top's sign-off (``signoff run -j 10 --record signoff/rob_top.toml``)
started at about 15:02 UTC. It printed, with the seconds since its start::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  rtl          6 of 6 items passed, 311 s
   PASS  gatesim      22 of 22 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  grid         7 of 7 items passed, 530 s
   PASS  crossings    5 of 5 items passed, 937 s
   PASS  placement    4 of 4 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  lvs          7 of 7 items passed, 1695 s
   PASS  power        3 of 3 items passed, 2313 s
   PASS  parasitics   3 of 3 items passed, 3640 s
   PASS  electrical   13 of 13 items passed, 3641 s
   PASS  slack        36 of 36 items passed, 3643 s
   PASS  corners      11 of 11 items passed, 3643 s
   PASS  ir           2 of 2 items passed, 3864 s
   PASS  exceptions   3 of 3 items passed, 16095 s
   PASS  clocks       16 of 16 items passed, 16096 s
   PASS  constrained  19 of 19 items passed, 16097 s
   PASS  sdc          20 of 20 items passed, 16100 s
   PASS  macros       15 of 15 items passed, 16193 s
   PASS  routing      6 of 6 items passed, 16747 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that applies passed, DRC among them (3 of 3 items, on the
default sample of 240 windows), with an empty pending list. The two timing
audits ran one after the other from about 16:06 to 19:29 UTC, one thread
each; the routing check ended at 19:41 UTC, and ``make`` exited 0 at
19:41:17 UTC, 4 h 50 min after the run's start.

Of the top's 17 rows in ``runs/signoff.csv``, the run changed seven against
``signoff-record-2``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-record-2``
     - this run
   * - ``cell_area_um2``
     - 9,786.66
     - 9,919.81
   * - ``hold_slack_ns``
     - 0.006995
     - 0.006303
   * - ``power_mw``
     - 130.016
     - 129.215
   * - ``setup_slack_ns``
     - 0.030288
     - 0.031628
   * - ``synth_cells``
     - 48,624
     - 48,688
   * - ``timed_endpoints``
     - 65,709
     - 65,714
   * - ``wire_length_um``
     - 1.4088e6
     - 1.43014e6

The top's IR drop is 0.41% (2.84 mV) and the partition's 0.35%. The macro
share of the top's power is 96.85 mW, with each partition counted at the
4.95 mW of its own run. The top's cell area rose by 133 um2 with the 901 more
hold cells of the new layout, and stays under release 1.0's 11,284 um2.

The rows of both levels in ``runs/signoff.csv`` are those that this run
wrote, copied from the clone after the run.
