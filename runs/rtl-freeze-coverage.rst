Coverage and mutants at RTL freeze
==================================

Run ``rtl-freeze-coverage``: ``signoff run signoff/rob_top.toml --only
coverage,mutants`` on the frozen RTL (commit ``6297e9c``, with the testbench
of ``36dfc9f``), after the top datapath was pipelined.

::

   PASS  coverage     3 of 3 items passed
   lines     99.708 % (at least 90), 682 of 684 covered
   branches  98.885 % (at least 90), 266 of 269 covered
   PASS  mutants      2 of 2 items passed
   mutants_percent 90.0, control_mutants_percent 100.0

The lines and branches not reached are in the partition's credit unit: two
lines and two branches that run only when the ``clk_half`` register sees the
old value of ``core_run`` at an aligned edge, which happens in the layout but
never in zero-delay simulation, and one clamp of the owed-credit count that no
input can reach. No exclusion is listed for them.

The surviving mutants change only the order in which the bank arbiters serve
ports (an order that the interface leaves free) or are equivalent (the
filter's ``>= 2048`` reads only bit 11), as in *Top testbench against mutants
and coverage*.
