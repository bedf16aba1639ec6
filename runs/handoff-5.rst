Hand-off views of the release build of commit da7ce67
=====================================================

Run ``handoff-5`` is ``make handoff HANDOFF_RUN=handoff-5`` in the clean clone
of commit ``da7ce67`` that run ``signoff-clean-4`` built, on that same build
folder. It started 2026-12-25 05:28:43 UTC, after the own checks of that run
had passed and while the top's sign-off was going, and ended 05:30:25 UTC
(exit 0). Both layouts were in place, so only the views were written: 24
files in eight router sessions, one at a time. The manifest names the commit
and the run, and the checkout was clean::

   # commit da7ce677d926
   # run handoff-5

``sha256sum -c manifest.sha256`` passed on all 24 files. The sha256 of both
levels' ``final.def``, ``final.v`` and GDS and of the partition's LEF and
Liberty views were taken before the hand-off and were unchanged after it, so
the hand-off rebuilt nothing under the running sign-off.

Against run handoff-4
---------------------

22 of the 24 files have the same sha256 as in run ``handoff-4`` (commit
``374ba3e``): LEF, Liberty at SS, TT and FF, netlists, power-aware netlists,
SPEF and SDC of both levels. The two GDS files have the same size
(28,315,114 and 285,721,528 bytes) and are copies of each level's
``final.gds``. Read record by record against the GDS files of ``handoff-4``
(the same record counts, 3,167,310 and 29,895,933), the only records that
differ are the library header (``BGNLIB``) and the header of every structure
(``BGNSTR``, 106 in the partition's file and 289 in the top's), which hold
the time of writing. The
sessions logged the same worst slacks (ps) as in ``handoff-4``::

   rob_port func   worst slack max 9.00     worst slack min 50.56
   rob_port shift  worst slack max 931.14   worst slack min 49.79
   rob_top func    worst slack max 5.85     worst slack min 46.40
   rob_top shift   worst slack max 322.09   worst slack min 46.39
   rob_top FF view worst slack max 190.84   worst slack min 12.44

What was not checked
--------------------

* The shipped SDC files were not read back on their own, and the views were
  not read by OpenROAD alone.
* No view was placed in another design, and neither power-aware netlist was
  compared with the GDS.
