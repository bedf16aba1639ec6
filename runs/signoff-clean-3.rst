Release run from a clean checkout, third
========================================

Run ``signoff-clean-3`` is the release run of commit ``374ba3e``:

* a clean clone of the commit, with ``build/`` a link to an empty folder under
  ``/var/cache``, and ``signoff/pending`` empty;
* the command ``make -j2 release``: both levels from RTL to GDS, our own
  checks (``signoff-checks``), and ``signoff run -j 10 --release`` on each
  level; nothing else ran on the machine but the hand-off (``handoff-4``) and
  a one-minute log of the sign-off's files and free memory;
* started 2026-12-24 17:40:18 UTC, in the second minute of the session. The
  partition's flow, views and sign-off and the top's flow to GDS and
  extraction took about nine minutes: the partition's sign-off printed its
  verdict at about 17:47 UTC, the top's sign-off started at 17:49:35 UTC, and
  the own checks ended at about 18:00 UTC.

A run of commit ``a6f061f`` had been started at 17:38:59 UTC and was stopped
after 80 seconds, before any sign-off, so that the release run would be made
on the commit that puts the release dry run into CI; its build folder was
set aside.

Partition
---------

::

   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check passed, with the release bars, at these times after the
partition's sign-off started::

   PASS  lock 0 s, design 1 s, size 19 s, structure 20 s, equiv 37 s,
         placement 38 s, grid 46 s, crossings 60 s, lvs 90 s, coverage 101 s,
         routing 115 s, bench 116 s, parasitics 159 s, electrical 159 s,
         corners 160 s, slack 160 s (30 of 30), rtl 201 s, exceptions 363 s,
         constrained 364 s, clocks 364 s, sdc 364 s, gatesim 365 s,
         power 373 s, drc 381 s, ir 402 s, mutants 422 s, goals, record
         (18 of 18 figures within the record's bounds)

The figures equal those of runs ``port-signoff-65`` and ``signoff-clean-2``:
setup +11.7 ps (SS, func), hold +12.7 ps, IR drop 0.48%, 65.34 x 73.71 um
(4,816 um2), 14,919 cells after synthesis.

Own checks
----------

All passed (``signoff-checks: all passed``), with the same lines as in run
``signoff-clean-2``::

   FLAT PASS rob_port func slow / shift slow / func fast / shift fast
   FLAT PASS rob_top  func slow / shift slow / func fast / shift fast
     rob_top func slow: setup WNS 6.9 ps (rst_quarter_n to ahb_hresp), hold WNS 46.4 ps
   CLOCKS PASS rob_port and rob_top, func and shift, slow and fast
     clk_core at slow: target 595 ps within 50 ps, mean 600.7 ps (spread 21.9 ps)
     clk_half at slow: target 714 ps within 50 ps, mean 705.8 ps (spread 39.8 ps)
     clk_quarter at slow: target 714 ps within 50 ps, mean 725.9 ps (spread 2.7 ps)
   SCAN SHIFT PASS: 2 chains   (partition)
   SCAN SHIFT PASS: 8 chains   (top)
   FLOORPLAN PASS rob_top
     utilization 51.8% of a 114922 um2 core, target 52% within 1.5 points
     outline: die 565.92 x 206.01 um, 116585 um2; 2.747:1
   PASS slvt         0 of 66933 standard cells in build/rob_top/place.def are SLVT (0.0%), at most 25%
   CONTROL X PASS: 553 samples of every control output, none unknown
   DIVIDER SIM PASS            (RTL and routed netlist)
   OFFSETS PASS

Same layout as the runs before
------------------------------

The partition's ``final.def`` and fast, slow and typical views, and the
top's ``final.def`` and ``final.v``, have the sha256 of those of run
``signoff-clean-2`` (and so of ``port-signoff-65`` and ``top-route-10``).

Top
---

The top's sign-off (``signoff run -j 10 --release signoff/rob_top.toml``)
started at 17:49:35 UTC. Check lines, with the seconds since its start, as
they were printed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 213 s
   PASS  gatesim      20 of 20 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 404 s
   PASS  grid         7 of 7 items passed, 499 s
   PASS  placement    4 of 4 items passed, 960 s
   PASS  drc          3 of 3 items passed, 2016 s
   PASS  lvs          7 of 7 items passed, 2061 s
   PASS  macros       15 of 15 items passed, 2817 s
   PASS  electrical   13 of 13 items passed, 3539 s
   PASS  parasitics   3 of 3 items passed, 3541 s
   PASS  slack        36 of 36 items passed, 3543 s
   PASS  corners      11 of 11 items passed, 3543 s
   PASS  power        3 of 3 items passed, 3804 s
   PASS  crossings    5 of 5 items passed, 3851 s
   PASS  ir           2 of 2 items passed, 9884 s

This record is written while the run goes; the section below says how far
it had got when it was last written.

Progress
--------

The sign-off's tool sessions, as the one-minute log saw them (first and last
minute in which each was running, UTC; a session shorter than a minute may
be missed)::

   18:13 - 18:22  drc deck on the top's GDS (240 windows, in parallel)
   18:14 - 18:19  timing, shift, FF
   18:25 - 18:31  timing, func, SS
   18:33 - 18:35  power, clocks
   18:37 - 18:42  timing, shift, SS
   18:44 - 18:47  timing, shift, TT
   18:48 - 18:52  power
   18:53 - 20:27  timing audit, shift, SS: 18:53:43 to 20:27:01 UTC
                  (93 minutes, from its log's start to its last write),
                  alone on the machine, one thread
   20:27 - 20:29  ir, VDD
   20:31 - 20:33  ir, VSS
   20:35 -        timing audit, func, SS (its log started 20:35:12 UTC)

The sessions of the func timing at TT and FF ran before 18:13 UTC, when the
log began, and the routing check ran its tiles in the gaps (18:20, 18:32,
18:36, 18:43, 20:30, 20:34 UTC). At 21:27 UTC the functional audit was still
running, and clocks, sdc, constrained, exceptions, routing, levels, goals,
faults and record had not reported.
