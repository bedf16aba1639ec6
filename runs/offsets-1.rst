Crossing offsets on the flat routed top
=======================================

Run ``offsets-1``: ``make check-offsets`` (commit ``97f4b0c``) on the routed
top of run ``top-route-6`` with the routed partition of run ``port-route-d14``
linked into every ``u_port<n>``. Each instance reads the partition's own SPEF
and the top reads its own, as in the flat timing check. The report names the
files by content, because a new layout keeps the same file names:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 12 digits
   * - ``build/rob_top/final.v``
     - ``27553bbe4388``
   * - ``build/rob_top/final.spef``
     - ``45a0d4e46c28``
   * - ``build/rob_port/final.v``
     - ``65474cffca24``
   * - ``build/rob_port/final.spef``
     - ``ec5176c1f1ec``
   * - ``constraints/rob_top.func.sdc``
     - ``941a75ade7af``

The check lists every register pair between ``clk_core`` and a divided clock,
in both directions, at SS and FF: 31,516 pairs at 2,089 capture registers per
corner. The offset is the divided clock's arrival less ``clk_core``'s, each
taken midway between the late and the early arrival so that the 5% derates
cancel. SS is held to 119 ps and FF to 65 ps, each within 100 ps and inside
the core period, so the bands are 19 to 219 ps and 0 to 165 ps.

Results
-------

Every pair lies inside its band, and the check passes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Direction
     - Pairs
     - Capture registers
     - Offset (ps)
     - Worst deviation (ps)
   * - SS
     - core to half
     - 3,128
     - 152
     - 83.8 to 124.6
     - -35.2
   * - SS
     - half to core
     - 28,104
     - 1,848
     - 93.2 to 125.5
     - -25.8
   * - SS
     - core to quarter
     - 57
     - 54
     - 119.6 to 125.9
     - +6.9
   * - SS
     - quarter to core
     - 227
     - 35
     - 117.2 to 128.6
     - +9.6
   * - FF
     - core to half
     - 3,128
     - 152
     - 52.3 to 70.4
     - -12.7
   * - FF
     - half to core
     - 28,104
     - 1,848
     - 50.6 to 71.3
     - -14.4
   * - FF
     - core to quarter
     - 57
     - 54
     - 63.4 to 71.4
     - -1.6
   * - FF
     - quarter to core
     - 227
     - 35
     - 63.0 to 74.0
     - -2.0

The worst lines of the report (``build/checks/offsets/check.log``):

::

   PASS offset       slow core_to_half: 3128 pairs at 152 capture registers, offset 83.8 to 124.6 ps,
                     band 19 to 219 ps (planned 119), worst 83.8 ps (deviation -35.2 ps) from
                     scan_lockup_0_1 to u_port0/u_fifo.entry[13][17]$_DFFE_PP_ (SI)
   PASS offset       slow half_to_core: 28104 pairs at 1848 capture registers, offset 93.2 to 125.5 ps,
                     band 19 to 219 ps (planned 119), worst 93.2 ps (deviation -25.8 ps) from
                     u_port2/u_fifo.entry[3][74]$_DFFE_PP_ to u_port2/u_read_control.iw_data[7]$_DFFE_PP_ (D)
   PASS offset       fast half_to_core: 28104 pairs at 1848 capture registers, offset 50.6 to 71.3 ps,
                     band 0 to 165 ps (planned 65), worst 50.6 ps (deviation -14.4 ps) from
                     u_port2/u_fifo.entry[9][3]$_DFFE_PP_ to u_port2/u_read_control.iw_hdr[0]$_DFFE_PP_ (D)
   OFFSETS PASS

The worst pairs at SS in six of the eight partitions are scan paths: the
lockup latch in the top, on the ``clk_core`` tree, into the first scan flop of
the partition's ``clk_half`` chain. The chains are timed in func mode, so their
scan inputs count as crossings. The worst functional pair is the FIFO entry to
``iw_data`` read in ``u_port2``, 25.8 ps below plan. At FF both trees shrink to
about 60% of their SS delay, and the offsets fall to 50 to 74 ps, close to the
65 ps plan.

Before and after
----------------

The clock check of run ``top-checks-1`` reported each capture register with its
worst launch, at data pins only, and held both corners to 119 ps. The same
layouts give the same offsets, and the new bands change the FF reading.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-checks-1``
     - ``offsets-1``
   * - pairs listed at SS, core and divided clocks
     - 2,080 capture registers, worst launch each
     - 31,516 pairs at 2,089 capture registers
   * - worst at SS
     - -25.8 ps (``iw_data``, ``u_port2``)
     - -35.2 ps (scan input, ``u_port0``), -25.8 ps at data pins
   * - worst at FF
     - -68.4 ps against 119 ps
     - -14.4 ps against 65 ps

Bad inputs
----------

``make check-offsets-faults`` runs the check on two bad inputs, made by the
scripts in ``tests/cases/offsets/``. The first gives the partition's ``clk_core`` leaf
net of the ``iw_data`` registers 20 times its extracted resistance and
capacitance, in a copy of the SPEF. It fails the half-to-core direction at
both corners:

::

   FAIL offset       slow half_to_core: 28104 pairs at 1848 capture registers, offset -49.0 to 125.5 ps,
                     band 19 to 219 ps (planned 119), worst -49.0 ps (deviation -168.0 ps) ..., 1747 pairs
                     outside the band
   FAIL offset       fast half_to_core: 28104 pairs at 1848 capture registers, offset -86.0 to 71.3 ps,
                     band 0 to 165 ps (planned 65), worst -86.0 ps (deviation -151.0 ps) ...

The second cuts the last line of the slow corner's measurement, replaces one
arrival by a dash and leaves out the fast corner's file. It fails with
``FAIL parse``, ``FAIL section`` and ``FAIL input``.

Not checked
-----------

- The typical corner, because the flat load reads the slow and fast libraries
  only. Its planned offset (90 ps) stands in the check's table unused.
- Crossings between ``clk_half`` and ``clk_quarter`` (``st_sel``,
  ``st_data``), whose planned offset is 0 ps. The clock check still reports them.
- The offset between the two clock pins of each partition (119 ps within
  30 ps), which this check does not measure.
- OCV on the offset. The arrivals are nominal, and flat timing carries the
  derates.
- The new layouts of both levels, which replace these files later. The check
  must be run again on them.
