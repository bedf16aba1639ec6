Whole sign-off of the 3:1 top
=============================

Run ``top-signoff-4`` is ``signoff run signoff/rob_top.toml`` (both modes,
every check) on the routed top of run ``top-route-10`` (commit ``c7465c8``)
and the partition of run ``port-signoff-65``, from the project's root in a
checkout of that commit, with its own ``--out``.

::

   PASS  structure    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  rtl          6 of 6 items passed, 290 s
   PASS  gatesim      20 of 20 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  lvs          7 of 7 items passed, 1675 s
   PASS  grid         7 of 7 items passed, 2418 s
   PASS  drc          3 of 3 items passed, 2492 s
   PASS  power        3 of 3 items passed, 2760 s
   PASS  crossings    5 of 5 items passed, 3801 s
   PASS  macros       15 of 15 items passed, 3803 s
   PASS  parasitics   3 of 3 items passed, 4206 s
   FAIL  electrical   13 of 14 items passed, 4206 s
           fail pending/port_buffers: nothing fails under the pending row rob_top:electrical:port_buffers: remove the row
   FAIL  slack        36 of 37 items passed, 4208 s
           fail pending/hold/shift/*: nothing fails under the pending row rob_top:slack:hold/shift/*: remove the row
   PASS  corners      11 of 11 items passed, 4208 s
   PASS  placement    4 of 4 items passed, 4275 s
   PASS  ir           2 of 2 items passed, 4475 s

Lock, design, bench and coverage passed too. The two failing items are the
two rows of ``signoff/pending`` that the run read when it started: nothing
fails under either. Every port that switches has its buffer, and hold is met
in shift mode at every corner, so both rows were removed from
``signoff/pending``, which is now empty. The run itself reads its pending list
once, at its start, so its verdict cannot show that.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +8.9 ps
     - +128.5 ps
     - +188.3 ps
   * - hold, func
     - +46.0 ps
     - +27.0 ps
     - +16.9 ps
   * - setup, shift
     - +359.9 ps
     - +572.2 ps
     - +678.1 ps
   * - hold, shift
     - +46.0 ps
     - +27.0 ps
     - +16.9 ps

The static IR drop was 0.44% on VDD and 0.47% on VSS, against 2%.

The same layout was then run with ``--only slack,electrical`` and the empty
pending list (run ``top-signoff-4b``, its own ``--out``)::

   PASS  electrical   13 of 13 items passed, 2148 s
   PASS  slack        36 of 36 items passed, 2150 s
   SIGNOFF PARTIAL rob_top (not signed off): 2 passed; not run: lock, design, bench, ...

When the release was made, ``top-signoff-4`` was still in its timing audit.
Clocks, sdc, constrained, exceptions, routing, levels, goals and record had not
reported, so the run has no verdict line here, and the top is not signed off.
