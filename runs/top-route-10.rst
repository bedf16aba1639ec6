Top with the shift clock offset at the partition pins
=====================================================

Run ``top-route-10`` is the filled layout of ``top-route-9`` through a final
ECO stage with one more step, from commit ``c7465c8``. The own checks of
``top-route-9`` (run ``top-checks-2``) found shift-mode hold of -9.2 ps at FF
inside ``u_port2``:

::

   FAIL hold         shift fast WNS -9.2 ps, TNS -41.9 ps, worst path -9.2 ps from u_port2/u_reset.half_run$_DFF_P_/QN to u_port2/u_read_control.flag_select[0]$_DFFE_PP_/D

In shift both clock muxes pass ``scan_clk``, and the divided branch skips the
divider, so the partition's ``clk_half`` pin was clocked about 76 ps before
its ``clk_core`` pin at FF (288.2 ps at the ``clk_half`` flop against 383.3 ps
at the ``clk_core`` flop). The partition's own shift constraints take both
pins as one clock, so its hold repair had not seen that offset. The ECO stage
now puts five BUFx2 cells on the scan clock's way into both of its inputs of
the ``clk_half`` mux. They carry no functional clock, so functional timing is
unchanged, and hold repair in both modes follows as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-9``
     - ``top-route-10``
   * - flow's final report, setup / hold, func
     - +0.53 / +13.70 ps
     - +0.47 / +13.70 ps
   * - flat hold, shift, FF (own check)
     - -9.2 ps inside ``u_port2``
     - +13.7 ps
   * - flat setup / hold, func, SS (own check)
     - +9.0 / +40.3 ps
     - +8.9 / +40.3 ps
   * - mean insertion at registers, SS
     - 616.9 / 727.1 / 717.3 ps
     - 616.9 / 726.8 / 717.2 ps
   * - pin offsets, SS / FF
     - 108.0 to 133.9 / 58.4 to 71.9 ps
     - 107.7 to 133.6 / 58.2 to 71.8 ps
   * - hold buffers added by the ECO, instances routed
     - 4,402, 84,833
     - 4,479, 88,171

The step is in the ECO stage because the finding came after routing. In a new
build it belongs with the clock trees, where the shift scenes are loaded; that
move is left for a later build. Sign-off of this layout is run
``top-signoff-4``.
