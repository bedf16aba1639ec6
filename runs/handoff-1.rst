Hand-off views, first run
=========================

Run ``handoff-1``: the first ``make handoff``, on the layouts then in
``build/``, the routed top of run ``top-route-6`` and the routed partition of
run ``port-route-d14``. The manifest names commit ``df222a3``. The partition's
settings and constraints had changed at commit ``7a89d42`` (68.04 um wide, a
per-corner ``clk_half`` offset, a 600 ps ``scan_en`` budget), which would have
rebuilt both levels, so the layouts and the partition's views were held as
they were::

   make handoff HANDOFF_RUN=handoff-1 -o build/rob_port/final.gds \
       -o build/rob_port/abstract/rob_port.lef -o build/rob_port/abstract/rob_port_slow.lib \
       -o build/rob_port/abstract/rob_port_typical.lib -o build/rob_port/abstract/rob_port_fast.lib \
       -o build/rob_port/final.def -o build/rob_port/final.spef \
       -o build/rob_top/final.gds -o build/rob_top/final.odb

It took 1 min 37 s, in eight router sessions of 4 threads, one at a time, and
wrote 24 files. ``sha256sum -c manifest.sha256`` passed on all of them.

.. list-table::
   :header-rows: 1

   * - View
     - ``rob_port`` (bytes)
     - ``rob_top`` (bytes)
   * - GDS
     - 28,089,712
     - 286,089,990
   * - LEF
     - 79,453
     - 417,866
   * - Liberty SS, TT, FF
     - 1,415,574, 1,472,306, 1,463,952
     - 7,260,354, 7,337,249, 7,340,682
   * - routed netlist
     - 2,229,928
     - 10,236,607
   * - power-aware netlist
     - 2,770,780
     - 12,737,659
   * - SPEF, each corner
     - 24,615,172
     - 208,276,708 to 208,276,752
   * - SDC func, shift
     - 6,011, 2,302
     - 6,864, 3,113

What was found
--------------

The top's GDS already holds the partitions. Read back in KLayout, it has eight
instances of ``rob_port`` (54 x 89.1 um, 196,914 shapes and 104 cells below
it). ``fakeram_256x128`` (8 instances) and ``fakeram_256x64`` (2) are empty
cells, because the PDK has no layout for them, so no merge step was added.

The extraction rules hold one model, so the three SPEF files of the top carry
the same parasitics. A diff of the slow and fast files touches two nets of
88,511. One is split into other nodes with the same total capacitance
(0.00368541 pF), and the other differs in the sixth digit of a few values. The
Liberty views do follow their corner, as the
clock-to-output of ``dlv_valid`` at the smallest load shows: 845.8 ps at SS,
602.0 ps at TT and 464.3 ps at FF.

Each shipped SDC was read without the sign-off helper, in a session otherwise
like the one that wrote it, and gave the same worst slacks as the committed
file:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup (ps)
     - Hold (ps)
   * - ``rob_port`` func
     - -69.87
     - +28.37
   * - ``rob_port`` shift
     - +902.45
     - +53.97
   * - ``rob_top`` func
     - +31.54
     - +49.35
   * - ``rob_top`` shift
     - +3,312.96
     - -67.26

Both the partition's setup miss and the top's shift hold are properties of the
layouts, not of the views. The partition's miss is on the scan enable of its
``clk_core`` registers, which were placed for the old 400 ps ``scan_en``
budget, against the 600 ps of the constraints now committed::

   u_reset.u_core_half_reset_sync.chain[1]$_DFF_P_/SE  934.04 1003.90  -69.87 (VIOLATED)
   u_read_control.read_pointer[4]$_DFFE_PP_/SE         933.79 1003.64  -69.84 (VIOLATED)

The partition's views of this run therefore predate its own shipped
constraints, and the rebuilt partition replaces both. The top's shift hold is
the open item of run ``top-checks-1``.

The view sessions, which read the SDC without driving cells, gave the top
+37.02 ps setup at SS and -0.66 ps hold at FF. The hold miss is
``egr4_in[67]`` into ``u_port4`` with an ideal input driver. Sign-off drives the
port with a BUFx4 and has hold positive there. The router warned that the
timing models leave out the exceptions that end on a pin, which at the top is
the bound on ``rst_quarter_n`` into the full-reset synchronizer.

The views were then read by OpenROAD alone, without the router or the
sign-off command. Both LEF abstracts and all six Liberty views load (2,696 and
524 pins). The top's power-aware netlist links against the cell, SRAM and
partition views, with a warning for the ``VDD`` and ``VSS`` pins of each of the
ten SRAMs, whose Liberty view has no supply pins. With ``rob_top_slow.spef``
and the shipped ``func`` SDC it times at +34.47 ps setup and +49.30 ps hold at
SS, against +31.54 ps and +49.35 ps in the router.

What was not checked
--------------------

* ``make handoff`` was not run from a clean checkout, since that rebuilds
  both levels from synthesis.
* No view was placed in another design. The abstracts and Liberty views were
  not checked against the layouts, the partition's power-aware netlist was not
  linked, and neither power-aware netlist was compared with the GDS.
* The partition's Liberty views carry the fixed 119 ps ``clk_half`` offset
  they were written with, not the per-corner offset now committed.
