Release dry run
===============

Run ``make-graph-1`` is the release dry run, ``make check-release-dry-run``
(part of ``make ci``): ``make -n release`` on an empty build folder, as a
clean checkout would run it. It fails when make cannot resolve the release's
graph and prints make's stop line.

On the rules of the commit that adds it, it passes::

   PASS make -n release: 615 commands

On the rules of commit ``d8487de`` (the check's make fragment copied into a
checkout of that commit) it fails, as it should::

   FAIL make -n release: make[1]: *** No rule to make target 'release'.  Stop.

That commit had no release target. Its ``make -n signoff`` on an empty build
folder stops on the top's final DEF, a side output that no rule made, which
is what a new user saw from ``make signoff``::

   make: *** No rule to make target '/tmp/.../build/rob_top/final.def', needed by 'signoff-top'.  Stop.

An earlier form of this check, a script that also read the order of the
commands in the dry run (17 items), was removed: the requirements put tests
of the build scripts out of scope, and the dry run is the part that stops a
release that cannot build.
