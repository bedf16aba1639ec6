Whole sign-off run of the layout with the two RTL changes: DRC fails at the top
===============================================================================

Run ``signoff-record-3`` is the whole sign-off with ``--record`` of commit
``735bec8``, whose layout is that of run ``relayout-1``:

* a clean clone of the commit, with ``build/`` a link to an empty folder
  under ``/var/cache`` and ``signoff/pending`` empty, and the lock beside the
  clone, so the lock check runs;
* the command ``make -j2 signoff SIGNOFF_FLAGS=--record``, started
  2026-12-26 13:29:56 UTC. A CI run in another clean clone ran beside it for
  its first ten minutes.

It was stopped at 14:26 UTC, 56 minutes in, after the top's DRC check had
failed, while the top's timing audits ran. It gives no verdict for the top,
and none of its rows were kept.

Partition
---------

The partition's layout equals that of ``relayout-1`` (sha256 of
``final.def``, ``final.v`` and ``final.spef``), and its sign-off passed::

   SIGNOFF PASS rob_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with, among the rows it wrote, cell area 2,725.75 um2, hold slack 9.0 ps,
setup slack 18.1 ps, power 4.95 mW and 14,904 cells after synthesis.

Top
---

The top's layout equals that of ``relayout-1`` too. Its sign-off passed
lock, design, bench, size, structure, coverage, equiv, rtl, crossings,
gatesim, grid, placement, mutants, macros and LVS, and then printed::

   FAIL  drc          3 of 4 items passed, 2339 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (278.88, 135.68) in rob_top; stock blocks have none
           note: the deck ran on 240 of the die's 1197 windows; --seed draws others

Slack, power, IR drop, routing and the other timing checks had not reported
when the run was stopped. Of the own checks, flat timing, clocks, scan shift,
floorplan, SLVT, four-state control outputs and the divider simulation on
the RTL and the routed top had passed, and the offset check had measured both
corners but not yet printed its verdict.

Cause
-----

The marker lies inside cell ``_083300_`` (``OAI22x1_ASAP7_75t_R`` at
278.586, 135.54), on a V0 cut of its layout. The router drew an M1 segment
of net ``_008344_`` (the cell's A2 pin) at x 278.901 um, from y 135.657 to
135.738, which abuts the V0 at x 278.874 to 278.892 um and widens the M1
around it. The top's detailed route and its final ECO allowed M1
(``-bottom_routing_layer M1``), while global routing and the partition's
flow start at M2. The top's routed DEF held 20,577 M1 wire segments, the
partition's none. The same rule failed once before at the top, in run
``top-signoff-1``, on an earlier floorplan, and was not traced then. The
previous layout passed this check only because no such segment fell in a
sampled window; the other four fifths of the die were not checked.

Fix
---

The top's detailed route and ECO start at M2, the bottom of the signal
layers that global routing uses, as the partition's do. Pins on M1 are then
reached through V1 only, and the routed top holds no M1 wire. See run
``route-m2-1``.
