Top with the shift clock offset at the partition pins
=====================================================

Run ``top-route-10`` is the floorplan of ``top-route-9`` built again from its
pins stage to the final ECO stage with the flow of commit ``c7465c8``, whose
ECO stage has one more step. The own checks of ``top-route-9`` (run
``top-checks-2``) had found shift-mode hold of -9.2 ps at FF inside
``u_port2``:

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
   * - overflow at global routing
     - 1,186
     - 197
   * - setup before the ECO's repair, func
     - -7.59 ps
     - -24.66 ps
   * - flow's final report, setup / hold, func
     - +0.53 / +13.70 ps
     - +3.95 / +17.16 ps
   * - port buffer given the LVT cell by the ECO
     - ``dlv_ready``
     - ``scan_en``
   * - hold buffers added by the ECO, nets rerouted
     - 4,402, 11,264
     - 4,537, 13,545
   * - mean insertion at registers, SS
     - 616.9 / 727.1 / 717.3 ps
     - 602.5 / 738.1 / 725.9 ps
   * - partition pins, ``clk_core`` / ``clk_half``, SS
     - 465.8 / 586.2 ps
     - 462.9 / 589.6 ps
   * - pin offsets, SS / FF
     - 108.0 to 133.9 / 58.4 to 71.9 ps
     - 122.3 to 130.2 / 59.9 to 67.4 ps
   * - router violations
     - 0
     - 0

The same stage on the filled layout of ``top-route-9``, tried first, gave
flat hold of +13.7 ps in shift at FF and passed every flat item. The figures of
the own checks on ``top-route-10`` are in run ``top-checks-3``.

The step is in the ECO stage because the finding came after routing. In a new
build it belongs with the clock trees, where the shift scenes are loaded; that
move is left for a later build. Sign-off of this layout is run
``top-signoff-4``.
