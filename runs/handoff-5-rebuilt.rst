Release 1.0's hand-off views, rebuilt as the reference for release 1.1
======================================================================

Run ``handoff-5-rebuilt`` rebuilds the hand-off views of release 1.0, so that
the hand-off of release 1.1 can be compared with them by hash. The build
folder of run ``handoff-5`` is not on this machine any more, and its record
gives no sha256 of the shipped files.

What ran: in a clean clone of commit ``da7ce67`` (release 1.0), with
``build/`` a link to an empty folder under ``/var/cache``, the command::

   make -j2 handoff HANDOFF_RUN=handoff-5-rebuilt

built both levels from RTL to the routed layout and GDS, and wrote the 24
hand-off files with their manifest. It started 2026-12-26 04:25:22 UTC and
ended 04:36:44 UTC (exit 0). No sign-off and no own check ran in it.

Against run handoff-5
---------------------

* The two GDS files have the sizes that run ``handoff-5`` gives, 28,315,114
  bytes for the partition and 285,721,528 for the top.
* The hand-off sessions logged the worst slacks (ps) of run ``handoff-5``::

     worst slack max 9.00     worst slack min 50.56
     worst slack max 931.14   worst slack min 49.79
     worst slack max 190.84   worst slack min 12.44
     worst slack max 5.85     worst slack min 46.40
     worst slack max 322.09   worst slack min 46.39

  (partition func and shift, the top's FF view, top func and shift).
* No file was compared by hash with run ``handoff-5``'s, whose files are
  gone; the rebuild rests on the build being the same from the same commit,
  which runs ``signoff-clean-3``, ``signoff-record-1`` and
  ``signoff-clean-4`` showed for ``final.def`` and ``final.v`` by sha256.

Manifest
--------

The manifest that the hand-off rule (``make handoff``) wrote beside the
views, ``build/handoff/manifest.sha256``, copied here unchanged::

   # commit da7ce677d926
   # run handoff-5-rebuilt
   7773ba484ac2920f4a97086f46fadeacf3e24f03900b370a38a4ecd82ca8c39c  rob_port/rob_port.gds
   c7b882d32f8f8a88b77d2814fff55c55b595750020c0c7dac662f5bed6025a2d  rob_port/rob_port.lef
   d8429be4370bffee654807fac20e2d7922589970d0765a52f5e9c3e2b092bb17  rob_port/rob_port.v
   c11c7d5140b85236dec666b9299eeaad3584b9d1ec09e3cb6486438b415b71ed  rob_port/rob_port.pg.v
   ada9cf2983a78bb92f26e571af699a8d33914ba96df637c0f2ac108f1ad95b33  rob_port/rob_port_slow.lib
   bd454da5ec944ceeec14fbc86594d7073a5bcd8e20bd5d63f2ff0702c3720028  rob_port/rob_port_slow.spef
   8715633779b1c47fad1341fe4f7bb8c93cd681f6bfac5832b241e5802134818f  rob_port/rob_port_typical.lib
   bd454da5ec944ceeec14fbc86594d7073a5bcd8e20bd5d63f2ff0702c3720028  rob_port/rob_port_typical.spef
   89b8b67c99b84b77141d1beb821122b0479ce3b4fa8a80cecb8adafb60867286  rob_port/rob_port_fast.lib
   bd454da5ec944ceeec14fbc86594d7073a5bcd8e20bd5d63f2ff0702c3720028  rob_port/rob_port_fast.spef
   fee379ac8ca4dcee13f9caef04ea81c732730c8269f66f9fd0fb1c5ad2e7ffee  rob_port/rob_port.func.sdc
   ab640efc7c09163ad58d20ad60dc02257b17b1d2b78b6d02846a35e0edda8cf3  rob_port/rob_port.shift.sdc
   4c5aafcf7d756c3f2d92fdbe83c19cde2239177eadadbf43da6eab4b08358274  rob_top/rob_top.gds
   25e5c2d1cc8245a459094e7e335ba34d78492aae53b2003e1d29ff41cc8cf873  rob_top/rob_top.lef
   113ca9ba2e957251b21a142ed48e3267ce30328274ff6f0c3a4e989bc6e30a31  rob_top/rob_top.v
   b1dd5dfb917cafed5f7c292a2b2e60a247d08793de2e8399120204fca5bd70bc  rob_top/rob_top.pg.v
   4ea13fa01247cf0921a0a184eef5a8e83216d01432b5acaa0263ba8adf5ef94f  rob_top/rob_top_slow.lib
   205c83bc5c991e4de9b0be395b38002932cbb26ad7dbfb299eede7e431445b3c  rob_top/rob_top_slow.spef
   f0aed09833860f054fd331f5d43bf4616374b28a382df84b950979bc602ce102  rob_top/rob_top_typical.lib
   f79cda20c6375bd3e7c6dfa8a3c81248dfb5958979924a37f3327cb5315bb340  rob_top/rob_top_typical.spef
   ded828bb29c216ae0865727d1edd57a0287f57416326498fc50aaa37e201f71d  rob_top/rob_top_fast.lib
   5393cdd69936f6d27fa9f581290def17576709a12bdb765fab72c558a40a0607  rob_top/rob_top_fast.spef
   14b19c4a2f7ce8a25dd5c0963d67f32fecff681671e97c9c7aae180e0abd6d08  rob_top/rob_top.func.sdc
   868335f22b3a078e18fb75396e67366ac0ba8674b0fabab779549df599902105  rob_top/rob_top.shift.sdc

The sha256 of the routed layout that the views come from:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``rob_port/final.def``
     - ``9f2491938e34d9dfd62ff89170dd0477e99e848395e3b5cc21837b4ee201c79e``
   * - ``rob_port/final.v``
     - ``d8429be4370bffee654807fac20e2d7922589970d0765a52f5e9c3e2b092bb17``
   * - ``rob_top/final.def``
     - ``4f91a225fba8cc9df15b9957b23f6c369247a1f86f8026321cef92b7bc648331``
   * - ``rob_top/final.v``
     - ``113ca9ba2e957251b21a142ed48e3267ce30328274ff6f0c3a4e989bc6e30a31``

The partition's LEF (``c7b882d3...``) has the same sha256 as the partition
LEF of run ``signoff-record-2`` (the layout of release 1.1): its outline and
pins did not change.
