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

The hand-off views were made on the same build (run ``handoff-3``), and the
top's figures were recorded into ``runs/signoff.csv`` by a separate
``--only ... --record`` run on the same build (see below).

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

The top's sign-off of this run was still running when this record was
written (16:30 UTC): every check that had reported passed, with the release
bars::

   PASS  lock, design, bench, coverage, size, structure, equiv, rtl, gatesim,
         mutants, grid, crossings, placement, electrical, parasitics, slack
         (36 of 36 items), corners, macros, power
   N/A   frozen, rebuilt, antenna

LVS, DRC, IR drop, clocks, sdc, constrained, exceptions, routing, levels,
goals, faults and record had not reported, and the run had printed no
verdict for the top. Its timing audit runs one mode at a time on one
thread; the functional audit at SS had started at 15:43 UTC.
