Release run from a clean checkout, first attempt
================================================

Run ``signoff-clean-1`` is ``make -j2 release`` in a clean clone of commit
``0099b6e``, with ``build/`` a link to an empty cache folder, started
2026-12-24 13:53:42 UTC. It was stopped by hand at 14:25 UTC, in the top's
sign-off, because CI failed on that commit: its early check of the top's
netlist now needed the partition's typical view, which CI does not build.
Commit ``86ad7c2`` moved that CI check to the partition's stand-in, without
changing what ``make release`` builds, and the release run was started again
on it (run ``signoff-clean-2``).

What it had shown by then, all from the one make call:

::

   SIGNOFF PASS rob_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FLAT PASS rob_port func slow / shift slow / func fast / shift fast
   FLAT PASS rob_top func slow / shift slow / func fast / shift fast
   CLOCKS PASS rob_port and rob_top, func and shift, slow and fast
   SCAN SHIFT PASS: 2 chains   (partition)
   SCAN SHIFT PASS: 8 chains   (top)
   FLOORPLAN PASS rob_top      (start and placed layout)
   PASS slvt         0 of 66933 standard cells in build/rob_top/place.def are SLVT (0.0%), at most 25%
   CONTROL X PASS: 553 samples of every control output, none unknown
   DIVIDER SIM PASS            (RTL and routed netlist)
   OFFSETS PASS
   signoff-checks: all passed

The top's sign-off (``--release``) had passed lock, design, bench, coverage,
size, structure, equiv, rtl, gatesim, mutants and lvs when it was stopped;
the rest had not reported. No verdict was printed for the top.

Same layout as the runs before
------------------------------

The partition's sign-off figures equal those of ``port-signoff-65`` item for
item (setup +11.7 ps, IR drop 0.48%, 4,816 um2, 18,301 placed cells). The
flow's final report of the top gives setup +3.95 ps and hold +17.16 ps, as in
``top-route-10``, and the crossing offsets are those of ``top-checks-3``
(worst -20.4 ps at SS, -17.6 ps at FF). The files are the same bytes: the
partition's ``final.def`` and fast view, and the top's ``final.def`` and
``final.v``, have the same sha256 as those of ``port-signoff-65`` and
``top-route-10`` (9f2491938e34..., 89b8b67c99b8..., 4f91a225fba8...,
113ca9ba2e95...). So ``top-route-10``, though it was rebuilt from content
stamps copied from another folder, is the layout that the committed files
build.
