Top routed from M2
=================

Run ``route-m2-1`` routes the top again from M2, the fix for the DRC marker
of run ``signoff-record-3``. The top's detailed route and its final ECO now
take ``-bottom_routing_layer`` from the bottom of the signal layers (M2), as
global routing and the partition's flow already did. The cells' M1 pins are
reached through V1 only, so the router draws no M1 wire beside a cell's V0.

Everything before the route stage is that of run ``relayout-1`` (the stage
stamps matched), so only the route, final, report and GDS stages of the top
ran again, in about four minutes. The partition is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``relayout-1`` (bottom layer M1)
     - ``route-m2-1`` (bottom layer M2)
   * - M1 wire segments in the top's routed DEF
     - 20,577
     - 0
   * - router violations after detailed route and after the ECO
     - 0 and 0
     - 0 and 0
   * - top final report, setup / hold (ps)
     - +31.25 / +12.44
     - +32.10 / +11.64
   * - final ECO, hold cells / rerouted nets
     - 0 / 0
     - 0 / 0
   * - sign-off DRC of the top (240 of 1,197 windows)
     - FAIL, one V0.M1.AUX.3 marker
     - PASS, 3 of 3 items

The sign-off command's DRC check on this layout (``signoff run
signoff/rob_top.toml --only drc``, 920 s)::

   PASS  drc          3 of 3 items passed, 920 s
           note: the deck ran on 240 of the die's 1197 windows; --seed draws others
           note: 153977 markers lie in 12 rules that stock blocks break too, and are not judged

The markers of rules that stock blocks also break fell from 15 rules to 12:
V1.S.4 (369 markers), M1.S.4-5 (144) and M1.S.6 (40) are gone with the M1
wires.

Own checks on this layout (``make signoff-checks``): all passed. Flat timing
gives worst setup +36.0 ps (func, SS, ``u_core.g_port[3].u_port.open`` to
the claim unit) and worst hold +3.6 ps (shift, FF, ``u_port3`` egress output
register to the port ``egr3_out[0]``; +12.0 ps in func at FF, inside
``u_port5``). Clock insertion at SS is 598.1, 698.2 and 717.1 ps with spreads
of 38.7, 16.1 and 1.9 ps, and the worst offset deviation over the 31,516
crossing pairs is -18.3 ps at SS and -15.9 ps at FF. The divider simulation
passes on the routed top, and the hold cells stay at 5,366 + 8 x 276 = 7,574.

The same check with ``--seed 2``, which draws another 240 windows (154,796
markers in the stock-broken rules against 153,977, so other windows), also
passed (``PASS  drc          3 of 3 items passed, 1050 s``). The two samples
together still leave part of the die unchecked.
