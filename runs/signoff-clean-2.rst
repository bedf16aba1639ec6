Release run from a clean checkout
=================================

Run ``signoff-clean-2`` is the release run of commit ``86ad7c2``:

* a clean clone of the commit, with ``build/`` a link to an empty folder under
  ``/var/cache``, and ``signoff/pending`` empty;
* the command ``make -j2 release``: both levels from RTL to GDS, our own
  checks (``signoff-checks``), and ``signoff run -j 10 --release`` on each
  level;
* started 2026-12-24 14:31:12 UTC. The partition's flow, views and
  sign-off and the top's flow to GDS and extraction took about ten minutes;
  the top's sign-off started at 14:41 UTC and the own checks ended at
  14:49 UTC.

The hand-off views were made on the same build (run ``handoff-3``). The
top's figures were to be recorded into ``runs/signoff.csv`` by a separate
``--only ... --record`` run on the same build (run ``top-record-1``, below),
which had not finished either.

Partition
---------

::

   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check passed: lock, design, placement, size, structure, equiv, grid,
bench, crossings, lvs, electrical, parasitics, corners, slack, routing,
coverage, rtl, exceptions, constrained, clocks, sdc, power, gatesim, ir, drc,
mutants, goals and record (18 of 18 figures within the record's bounds).
Its figures equal those of run ``port-signoff-65`` item for item (all but
the simulator's wall time): setup
+11.7 ps (SS, func), hold +12.7 ps, IR drop 0.48%, 65.34 x 73.71 um
(4,816 um2), 14,919 cells after synthesis and 18,301 placed, 0 router
violations.

Own checks
----------

All passed (``signoff-checks: all passed``). Their lines:

::

   FLAT PASS rob_port func slow / shift slow / func fast / shift fast
   FLAT PASS rob_top  func slow / shift slow / func fast / shift fast
     rob_top func slow: setup WNS 6.9 ps (rst_quarter_n to ahb_hresp), hold WNS 46.4 ps
     rob_top func fast: hold WNS 17.2 ps; shift slow setup 211.8 ps, shift fast hold 17.2 ps
   CLOCKS PASS rob_port and rob_top, func and shift, slow and fast
     clk_core at slow: target 595 ps within 50 ps, mean 600.7 ps (spread 21.9 ps)
     clk_half at slow: target 714 ps within 50 ps, mean 705.8 ps (spread 39.8 ps)
     clk_quarter at slow: target 714 ps within 50 ps, mean 725.9 ps (spread 2.7 ps)
   SCAN SHIFT PASS: 2 chains   (partition)
   SCAN SHIFT PASS: 8 chains   (top)
   FLOORPLAN PASS rob_top
     utilization 51.8% of a 114922 um2 core, target 52% within 1.5 points
     outline: die 565.92 x 206.01 um, 116585 um2 (goal at most 117000); 2.747:1 (goal 2.7 to 3.3)
   PASS slvt         0 of 66933 standard cells in build/rob_top/place.def are SLVT (0.0%), at most 25%
   CONTROL X PASS: 553 samples of every control output, none unknown
   DIVIDER SIM PASS            (RTL and routed netlist)
   OFFSETS PASS                (31,516 pairs; worst deviation -20.4 ps at SS, -17.6 ps at FF)

The flow's final report of the top gave setup +3.95 ps and hold +17.16 ps.
These are the figures of runs ``top-route-10`` and ``top-checks-3``.

Same layout as the runs before
------------------------------

As in run ``signoff-clean-1``, the files are the same bytes as those of the
runs that were built stage by stage: the partition's ``final.def`` and fast
view, and the top's ``final.def`` and ``final.v``, have the sha256 of those of
``port-signoff-65`` and ``top-route-10``. So the layout that the committed
files build is the layout of those runs, and ``top-route-10``, though it was
rebuilt from content stamps copied from another folder, did not differ from
it.

Top
---

The top's sign-off (``signoff run -j 10 --release signoff/rob_top.toml``)
started at 14:41 UTC. At 17:30 UTC, when this record was last written, it
was still running and had printed no verdict for the top. Every check that
had reported passed, with the release bars::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 241 s
   PASS  gatesim      20 of 20 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 451 s
   PASS  grid         7 of 7 items passed, 613 s
   PASS  crossings    5 of 5 items passed, 3058 s
   PASS  placement    4 of 4 items passed, 3060 s
   PASS  electrical   13 of 13 items passed, 3434 s
   PASS  parasitics   3 of 3 items passed, 3437 s
   PASS  slack        36 of 36 items passed, 3439 s
   PASS  corners      11 of 11 items passed, 3439 s
   PASS  macros       15 of 15 items passed, 3807 s
   PASS  power        3 of 3 items passed, 3807 s
   N/A   frozen, rebuilt, antenna

Not reported by then: lvs, drc, ir, clocks, sdc, constrained, exceptions,
routing, levels, goals, faults and record. The checks that were still open
wait on the timing audit, which runs one mode at a time on one thread: the
functional audit at SS had started at 15:43 UTC and was still running at
17:07 UTC, and the shift audit had not started. In run ``top-signoff-4`` on
the same layout, lvs, drc and ir passed (IR drop 0.44%), with setup +8.9 ps
and hold +16.9 ps over both modes and corners, but that run's verdict was not
a pass either (two stale pending rows), so no run has yet printed
``SIGNOFF PASS rob_top``.

The top's figures for ``runs/signoff.csv`` were to come from run
``top-record-1``,
``signoff run -j 4 signoff/rob_top.toml --only
bench,design,size,placement,routing,slack,power,sdc,constrained,exceptions
--record`` in a second clean clone of ``86ad7c2`` on the same build folder,
with its own ``--out``, started at 14:57 UTC beside the release run. It had
passed design, bench, size, placement (2,314 s) and slack (3,103 s), and was
in its own timing audit at 17:07 UTC; it had not written its figures, so
``runs/signoff.csv`` still holds rows for the partition only.

The release condition (``SIGNOFF PASS`` at both levels from this one run) is
therefore not shown. The next step is to start ``make -j2 release`` again in
a clean clone at the very beginning of a session, so that the top's timing
audit of both modes fits, and the ``--record`` run after it.
