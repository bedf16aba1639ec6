Runs
====

One row per run that decided something. Slacks are at the slow corner in ps,
with scan flops, 5% OCV and the locked uncertainties. Each run has a record
beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - port-synth-d12
     - rob_port
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,012.8
     - port-trial-depth.rst
   * - port-place-d14
     - rob_port
     - detailed placement
     - 0
     - 0
     - -81.7
     - not routed
     - not routed
     - 2,715 (58%)
     - port-trial-depth.rst
   * - port-cts-d14
     - rob_port
     - clock tree and repair
     - 0
     - 0
     - 20.0
     - not routed
     - not routed
     - 2,823 (61%)
     - port-route.rst
   * - port-route-d14
     - rob_port
     - routed, filled, signed off
     - 0
     - 0
     - 13.5
     - 0
     - 0
     - 2,797.8 (61%)
     - port-route.rst, port-crossings.rst
   * - top-place-r1
     - rob_top
     - detailed placement
     - -1372
     - -2,246,000
     - 12
     - not routed
     - not routed
     - 53% (signoff count)
     - core-pipeline.rst
   * - core-pipeline
     - rob_top
     - RTL and synthesis estimate
     - met by estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - 48,870 cells
     - core-pipeline.rst
   * - port-signoff-1
     - rob_port
     - sign-off, SIGNOFF PASS
     - +133.4
     - 0
     - +13.5
     - 0
     - 0
     - 2,797.8 (61%)
     - port-signoff-pass.rst
   * - top-cts-1
     - rob_top
     - clock tree and repair
     - -222.6
     - -194,600
     - 1.2
     - not routed
     - not routed
     - 61,490 (54%)
     - top-cts.rst
   * - top-cts-2
     - rob_top
     - clock tree and repair
     - -206.3
     - -188,700
     - 13.1
     - not routed
     - not routed
     - 61,456 (54%)
     - top-cts.rst
   * - top-groute-1
     - rob_top
     - global route, failed
     - -206.3
     - -188,700
     - 13.1
     - 163,460
     - not routed
     - 61,456 (54%)
     - top-groute.rst
   * - top-groute-2
     - rob_top
     - global route, failed
     - -193.8
     - -94,625
     - 6.8
     - 78,668
     - not routed
     - 61,643 (54%)
     - top-groute.rst
   * - top-groute-3
     - rob_top
     - global route, failed
     - 3.6
     - 0
     - 2.1
     - 35,045
     - not routed
     - 61,785 (54%)
     - top-groute.rst
   * - top-groute-4
     - rob_top
     - global route, failed
     - 2.8
     - 0
     - 16.8
     - 24,002
     - not routed
     - 61,733 (54%)
     - top-groute.rst
   * - top-groute-5
     - rob_top
     - global route, failed
     - -63.9
     - -569
     - 15.7
     - 20,479
     - not routed
     - 61,656 (54%)
     - top-groute.rst
   * - top-route-6
     - rob_top
     - routed, filled, extracted, GDS
     - 32.9
     - 0
     - 11.0
     - 566
     - 0
     - 62,397 (55%)
     - top-route.rst
   * - top-checks-1
     - flat
     - own checks on the routed levels
     - +35.6
     - 0
     - -67.3 (shift)
     - n/a
     - n/a
     - n/a
     - top-checks.rst
   * - rtl-freeze-coverage
     - rob_top
     - coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - rtl-freeze-coverage.rst
   * - top-route-7
     - rob_top
     - detailed route, failed
     - -3.8
     - -7
     - 18.5
     - 531
     - 4
     - 62,341 (55%)
     - top-fix.rst
   * - divider-sim-1
     - rob_top
     - divider simulation, RTL and routed netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - divider-sim-1.rst
   * - bench-overflow-1
     - rob_top
     - testbench run ``overrun``, RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-overflow-1.rst
   * - offsets-1
     - flat
     - crossing offsets on the routed levels, pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - offsets-1.rst
   * - handoff-1
     - both
     - hand-off views of top-route-6 and port-route-d14
     - +31.5 (top), -69.9 (partition)
     - n/a
     - +49.4 (top), -67.3 (top shift)
     - n/a
     - n/a
     - n/a
     - handoff-1.rst
   * - top-fp-a1
     - rob_top
     - global route, every unit fenced
     - -53.2 (tree)
     - n/a
     - +14.0 (tree)
     - 76,670
     - not routed
     - 61,955 (54%)
     - top-floorplan-3to1.rst
   * - top-fp-a2
     - rob_top
     - global route, crossbar units free
     - -220.7
     - -30.2 ns
     - +18.1
     - 12,681
     - not routed
     - 61,797 (54%)
     - top-floorplan-3to1.rst
   * - top-fp-a3
     - rob_top
     - global route, queues free
     - -331.0 (unrepaired)
     - n/a
     - n/a
     - 42,032
     - not routed
     - n/a
     - top-floorplan-3to1.rst
   * - top-fp-a4
     - rob_top
     - global route, clock unit fenced, 2.95:1
     - -17.1
     - -0.1 ns
     - +18.6
     - 2,281
     - not routed
     - n/a
     - top-floorplan-3to1.rst
   * - top-fp-a5
     - rob_top
     - global route, 2.75:1
     - -31.5
     - -0.6 ns
     - +13.9
     - 1,048
     - not routed
     - 62,310 (54%)
     - top-floorplan-3to1.rst
   * - port-signoff-65
     - rob_port
     - sign-off, SIGNOFF PASS
     - +11.7
     - 0
     - +12.7
     - 0
     - 0
     - 2,819.5 (61%)
     - port-signoff-65.rst
   * - top-route-8
     - rob_top
     - routed, ECO, final report
     - -13.75
     - -68.5 ps
     - +13.96
     - 1,048 (global)
     - 0
     - n/a
     - top-route-8.rst
   * - top-route-9
     - rob_top
     - routed, ECO, final report
     - +0.53
     - 0
     - +13.70
     - 1,186 (global)
     - 0
     - n/a
     - top-route-9.rst
   * - top-signoff-1
     - rob_top
     - whole sign-off, stopped in the shift audit
     - n/a
     - n/a
     - -63.5 (shift)
     - n/a
     - 1 (sampled)
     - n/a
     - top-signoff-1.rst
   * - top-route-10
     - rob_top
     - routed, ECO with shift clock delay
     - +3.95
     - 0
     - +17.16
     - 197 (global)
     - 0
     - n/a
     - top-route-10.rst
   * - top-checks-2
     - flat
     - own checks on top-route-9
     - +9.0
     - 0
     - -9.2 (shift FF)
     - n/a
     - n/a
     - n/a
     - top-checks-3.rst
   * - top-checks-3
     - flat
     - own checks on top-route-10, all pass
     - +6.9
     - 0
     - +17.2
     - n/a
     - n/a
     - n/a
     - top-checks-3.rst
   * - handoff-2
     - both
     - hand-off views of top-route-10 and port-signoff-65
     - +5.9 (top), +9.0 (partition)
     - n/a
     - +46.4 (top), +49.8 (partition)
     - n/a
     - n/a
     - n/a
     - handoff-2.rst
   * - top-signoff-3
     - rob_top
     - whole sign-off of top-route-9, stopped
     - -7.9
     - -7.9 ps
     - +13.5
     - n/a
     - 0
     - n/a
     - top-signoff-3.rst
   * - top-signoff-4
     - rob_top
     - whole sign-off of top-route-10, audit not ended
     - +8.9
     - 0
     - +16.9
     - n/a
     - 0
     - n/a
     - top-signoff-4.rst
   * - top-signoff-4b
     - rob_top
     - sign-off --only slack,electrical
     - +8.9
     - 0
     - +16.9
     - n/a
     - n/a
     - n/a
     - top-signoff-4.rst
   * - make-graph-1
     - both
     - make -n release on an empty build (stops on d8487de's rules, passes on the commit that adds it)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - make-graph-1.rst
   * - signoff-clean-1
     - both
     - make -j2 release on a clean clone of 0099b6e; rob_port SIGNOFF PASS, own checks pass; stopped in the top's sign-off
     - +3.95 (top flow)
     - 0
     - +17.16 (top flow)
     - n/a
     - 0
     - n/a
     - signoff-clean-1.rst
   * - handoff-3
     - both
     - hand-off views of the release build (86ad7c2)
     - +5.85 (top func)
     - n/a
     - +46.40
     - n/a
     - n/a
     - n/a
     - handoff-3.rst
   * - signoff-clean-2
     - both
     - make -j2 release on a clean clone of 86ad7c2; rob_port SIGNOFF PASS (release), own checks pass; top: 19 checks passed, no verdict by the session's end
     - +3.95 (top flow); +6.9 flat
     - 0
     - +17.16 (top flow); +17.2 flat
     - n/a
     - 0
     - n/a
     - signoff-clean-2.rst
   * - top-record-1
     - rob_top
     - --only bench,design,size,placement,routing,slack,power,sdc,constrained,exceptions --record on the release build; slack passed, audit not finished, nothing recorded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - signoff-clean-2.rst
   * - signoff-clean-3
     - both
     - make -j2 release on a clean clone of 374ba3e; rob_port SIGNOFF PASS (release), own checks pass; SIGNOFF FAIL rob_top: clocks (divider port skew 0.378 ns) and record (no rows); 28 passed
     - +8.9 (top sign-off); +6.9 flat
     - 0
     - +16.9 (top sign-off); +17.2 flat
     - n/a
     - 0
     - n/a
     - signoff-clean-3.rst
   * - handoff-4
     - both
     - hand-off views of the release build (374ba3e); 22 of 24 files equal handoff-3's, GDS differ only in header dates
     - +5.85 (top func)
     - n/a
     - +46.40
     - n/a
     - n/a
     - n/a
     - handoff-4.rst
   * - signoff-record-1
     - both
     - make -j2 signoff SIGNOFF_FLAGS=--record on a clean clone of 61fb2cb (empty pending list), no release bars; SIGNOFF PASS rob_port and SIGNOFF PASS rob_top (29 passed, clocks 16 of 16), top rows written to signoff.csv
     - +8.87 (top sign-off)
     - 0
     - +16.94 (top sign-off)
     - n/a
     - 0
     - n/a
     - signoff-record-1.rst
   * - handoff-5
     - both
     - hand-off views of the release build of da7ce67 (run signoff-clean-4); 22 of 24 files equal handoff-4's, GDS differ only in header dates
     - +5.85 (top func)
     - n/a
     - +46.40
     - n/a
     - n/a
     - n/a
     - handoff-5.rst
   * - signoff-clean-4
     - both
     - make -j2 release on a clean clone of da7ce67 (empty pending list); SIGNOFF PASS rob_port (28 passed) and SIGNOFF PASS rob_top (30 passed, record 19 of 19) with the release bars; own checks pass; release 1.0
     - +8.87 (top sign-off); +6.9 flat
     - 0
     - +16.94 (top sign-off); +17.2 flat
     - n/a
     - 0
     - n/a
     - signoff-clean-4.rst
   * - hold-budget-1
     - both
     - no new layout; every hold buffer of release 1.0 (35,009) classed by stage, mode, clocks, path kind and cause, and the wire estimates of each stage measured against extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hold-budget-1.rst
   * - hold-fix-1
     - both
     - route, with 4 violations left; a mode per corner in the partition flow, hold cells freed for hold repair, shift delay measured at cts (none built, on a measure that later proved wrong); 895 hold cells in the partition, 13,655 in the top after groute
     - +13.2 (top, groute)
     - 0
     - +16.5 (top, groute); +12.4 (partition, extracted)
     - 251
     - 4
     - 10,153 (top movable, groute)
     - hold-fix-1.rst
   * - hold-fix-2
     - both
     - final; margins from hold-budget-1, hold repair only below the margin, cts estimate settings read again, LVT balance buffers, cells spread around router violations; 9,668 hold cells (top 7,580, partition 261), ECO none; flat shift hold fails inside the partitions (-29.6 ps at FF), the shift delay having been measured on late arrivals
     - +15.7 (top, final report)
     - 0
     - +11.9 (top, final report); -29.6 flat shift FF
     - 226
     - 0
     - 2,735.8 (partition, sign-off)
     - hold-fix-2.rst
   * - hold-fix-3
     - both
     - final, from an empty build folder in a clean clone; SRAMs clocked from the leaf's input, shift delay on early arrivals (3 and 4 buffers at cts), a port buffer at every top port; 6,553 hold cells (top 4,465, partition 261), ECO none; own checks pass; sign-off in parts
     - +29.2 (top, final report and flat)
     - 0
     - +11.8 (top, final report); +10.1 flat
     - 721
     - 0
     - 9,786.7 (top), 2,735.8 (partition), sign-off
     - hold-fix-3.rst
   * - signoff-record-2
     - both
     - make -j2 signoff SIGNOFF_FLAGS=--record on a clean clone of 1d2c5f2 (the layout of hold-fix-3, empty pending list), no release bars; SIGNOFF PASS rob_port (27 passed, lock among them) and SIGNOFF PASS rob_top (29 passed); both levels' rows renewed in signoff.csv, top power 130.02 mW
     - +30.3 (top sign-off)
     - 0
     - +7.0 (top sign-off)
     - n/a
     - 0
     - 9,786.7 (top), 2,735.8 (partition), sign-off
     - signoff-record-2.rst
   * - handoff-5-rebuilt
     - both
     - make -j2 handoff on a clean clone of da7ce67 (release 1.0) from an empty build folder: the 24 hand-off files and their sha256, as the reference for release 1.1's hand-off; GDS sizes and session slacks equal handoff-5's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff-5-rebuilt.rst
   * - link-faults-1
     - both
     - testbench on the new write control (link credits by the sender's beat positions): link_faults fails on the previous write control and passes; bench, coverage and mutants of both levels pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - link-faults-1.rst
   * - divider-sim-2
     - rob_top
     - divider simulation with every phase held to nominal and the 128-case sweep: 64 of 128 cases with a 1 ns clk_quarter phase on the previous clock unit, 0 on the new one (RTL and routed top of relayout-1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - divider-sim-2.rst
   * - relayout-1
     - both
     - both levels from synthesis to GDS with the two RTL changes, own checks all passed; hold cells 5,366 + 8 x 276 = 7,574, final ECO 0 cells and 0 nets
     - +31.3 (top final report)
     - 0
     - +12.4 (top), +11.9 (partition)
     - 612 tracks after global route, 0 after detailed route
     - 0
     - n/a (sign-off in signoff-record-3)
     - relayout-1.rst
   * - signoff-record-3
     - both
     - make -j2 signoff SIGNOFF_FLAGS=--record on a clean clone of 735bec8 (layout of relayout-1): SIGNOFF PASS rob_port (27 passed); the top failed drc (one V0.M1.AUX.3 marker, an M1 wire of the router beside a cell V0) and the run was stopped 56 minutes in, before the top's timing audits reported; no rows kept
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 (sign-off deck, top)
     - 2,725.8 (partition, sign-off)
     - signoff-record-3.rst
   * - route-m2-1
     - rob_top
     - route, ECO, report and GDS of the top again with detailed routing from M2 (the fix of signoff-record-3): no M1 wire left, sign-off drc PASS (240 windows), own checks all passed
     - +32.1 (top final report)
     - 0
     - +11.6 (top final report)
     - 612 tracks after global route, 0 after detailed route
     - 0
     - n/a
     - route-m2-1.rst
   * - signoff-record-4
     - both
     - make -j2 signoff SIGNOFF_FLAGS=--record on a clean clone of 0564854 (layout of route-m2-1, empty pending list), no release bars; SIGNOFF PASS rob_port (27 passed) and SIGNOFF PASS rob_top (29 passed, drc among them); both levels' rows renewed in signoff.csv, top power 129.21 mW
     - +31.6 (top sign-off)
     - 0
     - +6.3 (top sign-off)
     - n/a
     - 0
     - 9,919.8 (top), 2,725.7 (partition), sign-off
     - signoff-record-4.rst
