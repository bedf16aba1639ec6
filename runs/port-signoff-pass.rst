Partition sign-off pass
=======================

Run ``port-signoff-1``: a whole sign-off of ``rob_port`` on the routed database
of run ``port-route-d14``, after the testbench was sharpened against mutants
and the top datapath was pipelined (commit ``48cdcad``). The partition's RTL
and layout are those of ``d7d6fa8``.

The previous whole run was open on mutants only (22 of 30, with the workload
alone). With all nine runs of the top testbench applied to ``u_port0`` the
mutant bars pass, so the pending row was removed and the run was recorded.

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.13338 hold_slack_ns=0.013548 power_mw=5.1406
   SIGNOFF PASS rob_port: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The figures are in ``runs/signoff.csv``. The latency figure there is 12 cycles
because the partition is tested through the top testbench, whose datapath now
has bank input registers. Flat timing across the hierarchy is not part of this
run and is reported with the top.
