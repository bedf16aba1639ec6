Sign-off graph check
====================

Run ``make-graph-1`` is ``checks/make_graph.sh`` (``make check-make-graph``,
part of ``make ci``), which reads the commands of ``make -n`` on an empty
build folder, as a clean checkout would run them.

On the rules of commit ``d8487de`` (the script copied into a checkout of that
commit) it fails, as it should::

   FAIL resolve signoff: make -n signoff stops: make: *** No rule to make target '/tmp/.../build/rob_top/final.def', needed by 'signoff-top'.  Stop.
   PASS resolve synth-top: make -n synth-top gives 5 commands
   FAIL prerequisite synth-top: slow view: no command matches 'VIEW_CORNER=slow '
   PASS resolve floorplan-top: make -n floorplan-top gives 13 commands
   FAIL prerequisite floorplan-top: slow view: no command matches 'VIEW_CORNER=slow '
   FAIL resolve release: make -n release stops: make: *** No rule to make target 'release'.  Stop.
   MAKE GRAPH FAIL

The first line is what a new user saw from ``make signoff``: the top's final
DEF was a side output that no rule made. The next two show that the top's
synthesis and floorplan, asked for alone, did not make the partition's views
first: those were a wildcard that is empty in a clean checkout, so the top
fell back to the partition's stand-in.

On commit ``0099b6e``, which declares every stage's outputs and makes the
partition's LEF and Liberty views real prerequisites of the top, all 17 items
pass (``MAKE GRAPH PASS``): the slow view comes before the top's synthesis,
the fast view before its clock tree, the top's final stage and extraction
before the own checks, the top's stamps hash the views, the stand-in is not
in the signed-off flow, both levels are signed off, and both of
``make release``'s sign-off runs apply the release bars. CI on commit
``86ad7c2`` ran it in a clean clone with the same result.
