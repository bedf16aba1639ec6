Whole sign-off of the routed top of run top-route-9
===================================================

Run ``top-signoff-3`` is ``signoff run signoff/rob_top.toml`` on the layout of
run ``top-route-9`` (commit ``d0e452e``, constraints and configuration of
commit ``ae7616e``). It was stopped after 1 h 33 min, once ``top-route-10``
had replaced the layout and its own sign-off had started, to leave the
machine's memory to that run. Reported before it stopped:

::

   PASS  structure    7 of 7 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  macros       15 of 15 items passed, 2368 s
   PASS  drc          3 of 3 items passed, 2406 s
   PASS  parasitics   3 of 3 items passed, 5154 s
   FAIL  slack        35 of 37 items passed, 5157 s
           fail setup/func/SS: -0.007893 ns (at least 0), div_sync to u_clock.sync_capture$_DFF_P_/D; 1 of 37641 endpoints miss, by 0.007893 ns in all
           fail pending/hold/shift/*: nothing fails under the pending row rob_top:slack:hold/shift/*: remove the row
   PASS  ir           2 of 2 items passed, 5439 s

Lock, design, bench, coverage, size, rtl, crossings, gatesim, placement,
mutants, grid, power and corners passed too. Shift-mode hold was met at every
corner (+40.0, +21.8 and +13.5 ps at SS, TT and FF), so the pending row for it
was removed. The one setup miss, -7.9 ps from ``div_sync`` into the clock
unit's sync capture register, runs through three hold buffers that the ECO
stage had added in shift mode. The static IR drop was 0.58% on VDD and 0.51%
on VSS. Not reported: electrical, clocks, sdc, constrained, exceptions,
routing, levels and goals.
