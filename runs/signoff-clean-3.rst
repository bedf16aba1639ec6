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
   PASS  exceptions   3 of 3 items passed, 17360 s
   FAIL  clocks       13 of 16 items passed, 17361 s
         fail port_skew/func/SS/clk_core: 0.3776 ns (at most 0.05), u_clock.u_div_quarter.count[0]$_DFFE_PP_/CLK at 0.2361, mean 0.6137; 3 of 11454 port registers over
         fail port_skew/func/TT/clk_core: 0.27503 ns (at most 0.05), u_clock.u_div_quarter.count[0]$_DFFE_PP_/CLK at 0.1833, mean 0.4583; 3 of 11454 port registers over
         fail port_skew/func/FF/clk_core: 0.21694 ns (at most 0.05), u_clock.u_div_quarter.count[0]$_DFFE_PP_/CLK at 0.1535, mean 0.3704; 3 of 11454 port registers over
   PASS  constrained  19 of 19 items passed, 17361 s
   PASS  sdc          20 of 20 items passed, 17364 s
   PASS  routing      6 of 6 items passed, 17629 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rob_top: run once with --record, and commit it
   SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

``make -j2 release`` ended at 22:43:35 UTC with exit 2. The top's sign-off
took 4 h 54 min. Its figures (``report.json``): setup +8.9 ps (func, SS),
hold +16.9 ps (FF), IR drop 0.47% (3.26 mV), power 132.06 mW, port skew
0.378 ns, 48,654 cells after synthesis and 88,171 placed.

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
   20:35 - 22:38  timing audit, func, SS: 20:35:12 to 22:38:47 UTC
                  (124 minutes), alone, one thread; the clocks, sdc,
                  constrained and exceptions lines followed at 17,360 s
                  (22:38:55 UTC)
   22:38 - 22:43  routing, the last four tiles (its line at 17,629 s)

The sessions of the func timing at TT and FF ran before 18:13 UTC, when the
log began, and the routing check ran its tiles in the gaps (18:20, 18:32,
18:36, 18:43, 20:30, 20:34 UTC and after the audit). So the two audits took
93 and 124 minutes, one after the other, and set the length of the
run; every other check but routing had reported by 20:34 UTC (ir at 9,884 s).

Diagnosis
---------

clocks: three registers are over, the worst
``u_clock.u_div_quarter.count[0]``. The report names only the worst; the
three are taken to be the three divider registers
(``u_clock.u_div_half.count``, ``u_clock.u_div_quarter.count[1:0]``) from
the count and from the own clock check, which finds three divider clock
pins at 225.5 to 225.9 ps at SS, far below every other register. The
dividers are registers which the design
review (DR-7) puts on an early branch of ``clk_core``, exempt from its
insertion target, to generate the divided clocks. The check holds every
register on a port path within 50 ps of the clock's mean arrival. The
dividers are scan flops (``SDFHx1``) in the chains; the SE pins of
``u_div_quarter.count[0]`` and ``[1]`` are on ``net17034``, which was traced
in ``final.v`` back through slew buffers and an inverter chain to the port
buffer of ``scan_en`` (the half divider's SE was not traced), so in func mode ``scan_en`` reaches
them and makes them port registers; DR-7 had already moved ``div_sync``
onto a balanced capture register for this reason. Their paths from
``scan_en`` are timed with their real clock arrival by the slack check,
which passed. The fix is in the sign-off configuration: the three registers
are listed under ``[[timing.offset]]`` with that reason (commit
``4d480b6``). No run has read that entry yet; the layout is unchanged.

record: ``runs/signoff.csv`` has no row for the top, so the check stops.
The top's ``--record`` run (``--only bench,design,size,placement,routing,
slack,power --record``) was not started: the verdict came 5 h 4 min into
the session, and such a run is expected to take about an hour (slack
reported 59 minutes into this run; not measured alone). The check does not
treat a missing row as not applicable: it stops with the error above.

Both misses stand in ``signoff/pending`` with their figures. The top is not
signed off.
