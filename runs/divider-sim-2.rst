Divider simulation without the full-reset exemption
===================================================

Run ``divider-sim-2`` is the divider simulation on the clock unit's new load
(fault F-2 of the design review), on the RTL and on the routed top of run
``relayout-1``.

Cause
-----

A ``div_sync`` pulse captured in a full reset loaded both divider counts at
the next core edge, whatever their count. From a known count out of phase, as
a scan shift leaves it or as a full reset with a new phase finds it, the load
ended a ``clk_quarter`` phase after one core cycle. The divider simulation
held a phase that overlapped a full reset to one core period only, so it
passed, and the specification called the short phase a known limitation.

Fix
---

The pulse is registered (``load_pending``) and loads the ``clk_quarter``
count one core edge after the phase counter takes it, unless a newer pulse
has come. By then the hold rule has brought any known count into the sync
phase, so the load takes the value the divider takes anyway and only ends an
unknown count in simulation. The one-bit ``clk_half`` divider follows its
target without a test, so it is known from E\ :sub:`s+1` as before
(*Lobster-ROB specification*, section "Divider load in a full reset").

A model of the unit in a few lines of Python, run outside the project before
the change, gave no short phase from 50,000 random start states with random
pulses and full resets, including a start with the load pending. It is not
part of the project.

Test
----

The testbench judges every high and low phase against its nominal length,
full resets included, from the first edge between known levels. A sweep
deposits each of the 32 start states of the phase counter and both divider
counts, pulls all three resets low, and samples the pulse at the 3rd, 4th,
5th or 6th core edge after the pins fall: 128 full resets.

.. list-table::
   :header-rows: 1

   * - Clock unit
     - Sweep cases with a short phase
     - Shortest ``clk_half`` / ``clk_quarter``
     - Result
   * - previous (load at the edge after the capture)
     - 64 of 128 (``clk_quarter``, 1000 ps)
     - 1000 / 1000 ps
     - fails
   * - new, RTL
     - 0 of 128
     - 1000 / 2000 ps
     - passes
   * - new, routed top of ``relayout-1``
     - 0 of 128
     - 1000 / 2000 ps (9 and 1 taps)
     - passes

On the RTL::

   shortest phase 1000 ps on clk_half (1 taps, 4761 phases), 2000 ps on clk_quarter (1 taps, 2150 phases)
   sweep of 128 full resets from 32 start states with the pulse at core edge 3 to 6: 0 with a short clk_half phase, 0 with a short clk_quarter phase, shortest 1000 ps on clk_half and 2000 ps on clk_quarter
   DIVIDER SIM PASS

The previous testbench passes the previous clock unit, which is how the cut
phase went unseen. ``make check-faults-divider`` runs four bad clock units
and passes when each fails: a divider that takes every target, one that never
advances by a single step, the previous load at the capture (64 short
phases), and a load outside full resets only, which leaves ``clk_quarter``
unknown after power-up. The last one is a mutant that the two-state
testbench cannot tell apart (survivor 20 of the top's mutant check, the
full-reset flag inverted), since in two states the load never changes a
count.

Not covered
-----------

* The sweep deposits only the phase counter and the divider counts. The pulse
  capture, ``load_pending`` and the synchronizers start as the case before
  left them, although a scan shift can leave them anything. From 32 of the
  512 two-state start states of the nine registers involved (``load_pending``
  set, no pulse captured, and a load that changes the ``clk_quarter`` level:
  phase counter 0 with count 0 or 1, or 2 with count 2 or 3), the phase after
  the running one lasts one core cycle, so the first two phases after such a
  start have no defined length, as the specification says. An exhaustive
  exploration of those registers in two states, with any reset pins and
  single-cycle pulses, run outside the project, found these 32 and no short
  phase from any other start state. The sweep cannot reach them, and the
  Python model named under Fix, which reported no short phase from a start
  with the load pending, did not show them; it was not run again.
* The sweep samples the pulse at core edges 3 to 6. A copy of the testbench
  with the pulse at edges 2 to 9 (256 cases) passed once on the new RTL; that
  copy is not in the project.
* Some full resets of the older stimulus hold the pins 8 core cycles after
  the pulse, against the 14 of the integration notes.
