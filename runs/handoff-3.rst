Hand-off views of the released build
====================================

Run ``handoff-3`` is ``make handoff HANDOFF_RUN=handoff-3`` in the clean clone
of commit ``86ad7c2`` that run ``signoff-clean-2`` built, on that same build
folder, started 2026-12-24 14:49 UTC while the top's sign-off of that run was
still going, and ended 14:51:28 UTC (exit 0). Both layouts were in place, so
only the views were written: 24 files in eight router sessions of 4 threads,
one at a time. The manifest names the commit and the run, and the checkout
was clean::

   # commit 86ad7c2b687c
   # run handoff-3

``sha256sum -c manifest.sha256`` passed on all 24 files.

Against run handoff-2
---------------------

22 of the 24 files have the same sha256 as in run ``handoff-2``: LEF,
Liberty at SS, TT and FF, netlists, power-aware netlists, SPEF and SDC of
both levels. The two GDS files have the same size and differ only in dates:
read record by record, the differing records are the library header
(``BGNLIB``) and the header of every structure (``BGNSTR``, 106 in the
partition's file and 289 in the top's), which hold the time of writing. So
the figures of run ``handoff-2`` stand for this build, and the sessions
logged the same worst slacks:

::

   rob_port func   worst slack max 9.00     worst slack min 50.56
   rob_port shift  worst slack max 931.14   worst slack min 49.79
   rob_top func    worst slack max 5.85     worst slack min 46.40
   rob_top shift   worst slack max 322.09   worst slack min 46.39
   rob_top views   SS 15.60 / 46.40, TT 131.48 / 27.32, FF 190.84 / 12.44

What was not checked
--------------------

* The shipped SDC files were not read back on their own, and the views were
  not read by OpenROAD alone.
* No view was placed in another design, and neither power-aware netlist was
  compared with the GDS.
