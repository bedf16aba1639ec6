Whole sign-off of the 2.4:1 top
===============================

Run ``top-signoff-1`` is the first whole ``signoff run signoff/rob_top.toml``
(both modes, every check) on the routed top of run ``top-route-6`` and the
partition of run ``port-route-d14``, with the locked limits that gained the
outline goals. It was stopped after 2 h 13 min, during the timing audit of
shift mode at SS, to free memory for the sign-off of the 3:1 top: three top
sign-off runs and their checks had filled the machine's 47 GB. It therefore
gave no verdict line. These checks had reported:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  rtl          6 of 6 items passed, 232 s
   PASS  gatesim      18 of 18 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  power        3 of 3 items passed, 1301 s
   PASS  grid         7 of 7 items passed, 1402 s
   PASS  parasitics   3 of 3 items passed, 3174 s
   PASS  corners      11 of 11 items passed, 3176 s
   FAIL  drc          3 of 4 items passed, 5363 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (234.55, 114.61) in rob_top; stock blocks have none
           note: the deck ran on 244 of the die's 1219 windows; --seed draws others

The timing sessions had written their reports before the audit. The worst
paths in them show the open items that the review had listed: shift-mode hold
-63.5 ps at SS, -51.2 ps at TT and -46.4 ps at FF, on the path from
``u_ahb.counter_clear_toggle`` to ``u_core.u_status.toggle_sampled``, and
functional hold of +17.2 ps at FF. The static IR drop of the top's grid was
0.49% on VDD (3.42 mV), against 2%.

The die of this layout fails the new aspect goal (2.37 against 2.7 to 3.3),
which the floorplan of runs ``top-fp-a1`` to ``top-fp-a5`` replaced. Not
reported: slack, clocks, electrical, sdc, constrained, exceptions, macros,
routing, ir, levels and goals. The one DRC marker, in a sample of a fifth of
the die, lies in the channel between the partitions and the SRAM band of that
floorplan.
