Runs
====

Each row is one run of the flow at the SS corner, with ideal clocks up to placement and propagated clocks from the clock
tree on (both corners loaded for repair, figures the worst of the two). Overflow counts come from global routing and DRC
counts from detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - `rse_bank placement 1 <rse_bank_place_1.rst>`_
     - 612de89
     - legalized placement, scan stitched
     - +165.4
     - 0
     - +9.6
     - not run
     - not run
     - 110.4 x 189 um, 48.8% utilization
   * - `kitimat_rse placement 1, run 1 <kitimat_rse_place_1.rst>`_
     - dc775b8
     - legalized placement, scan stitched
     - -1041.9
     - -535,924
     - -1446.0
     - not run
     - not run
     - 485 x 335 um
   * - `kitimat_rse placement 1, run 2 <kitimat_rse_place_1.rst>`_
     - 2e63198
     - legalized placement, scan stitched
     - -151.9
     - -26,795
     - +12.3
     - not run
     - not run
     - 485 x 335 um, 59.7% utilization
   * - `kitimat_rse placement 1, run 3 <kitimat_rse_place_1.rst>`_
     - dee7207
     - legalized placement, scan stitched
     - -225.2
     - -117,150
     - +12.3
     - not run
     - not run
     - 485 x 335 um
   * - `kitimat_rse placement 2, run 4 <kitimat_rse_place_2.rst>`_
     - 8ebed51
     - legalized placement, scan stitched
     - +15.4
     - 0
     - +11.4
     - not run
     - not run
     - 485 x 335 um
   * - `rse_bank routing 1, CTS 6 and route 6 <rse_bank_route_1.rst>`_
     - 0704bba
     - global route, repaired
     - +92.4
     - 0
     - +7.5
     - 0 after 4 iterations
     - not run
     - 110.4 x 189 um
   * - `rse_bank routing 1, route 7 <rse_bank_route_1.rst>`_
     - 176b87c
     - detailed route, 2 iterations (not finished)
     - +52.7
     - 0
     - +4.2
     - 0 after 3 iterations
     - 7,329 after iteration 1
     - 110.4 x 189 um
   * - `rse_bank routing 1, route 8 <rse_bank_route_1.rst>`_
     - 0a297af
     - detailed route (see the record)
     - +47.4
     - 0
     - +6.9
     - 0 after 5 iterations (derating 0.35)
     - 11,915, 1,430, 924, 48, 15, 15, 13 after iterations 0 to 6
     - 110.4 x 189 um
   * - `rse_bank routing 1, route 9 <rse_bank_route_1.rst>`_
     - 8f4ae74 (finished at 86fb1e7 and 24d5184)
     - GDS, extracted
     - +58.9
     - 0
     - +4.5
     - 0 after 5 iterations (derating 0.35)
     - 13 after 7 iterations; sign-off routing 13, drc pass once finished at 24d5184
     - 110.4 x 189 um
   * - `rse_bank routing 2, route 11 <rse_bank_route_2.rst>`_
     - 6ac0bae (ECO stage at cbe49b3)
     - GDS, extracted, SIGNOFF PASS
     - +60.2 (sign-off +45.9)
     - 0
     - +4.1
     - 0 after 3 iterations (derating 0.35)
     - 0 after 5 iterations; sign-off routing and drc pass
     - 110.4 x 189 um
   * - `kitimat_rse clock tree 1, run 10 <kitimat_rse_cts_1.rst>`_
     - 86fb1e7
     - global route (scratch folder), repair
     - -92.8 after the tree
     - -360 after the tree
     - +7.4 after the tree
     - 0 after 19 iterations (derating 0.25)
     - not run
     - 485 x 335 um, strip rows 26.8% after the tree
   * - `kitimat_rse routing 1, run 11 <kitimat_rse_route_1.rst>`_
     - 8b81691
     - global route, repair; detailed routing stopped in iteration 1
     - -285.9
     - -21,358
     - -201.1
     - 0 after 23 iterations (derating 0.25)
     - 43,768 after iteration 0
     - 485 x 335 um
   * - `kitimat_rse routing 1, run 12 <kitimat_rse_route_1.rst>`_
     - 935db93
     - global route, repair; detailed routing started
     - +10.1
     - 0
     - -27.2
     - 0 after 7 iterations (derating 0.10)
     - 25,087 open at 40% of iteration 0; not finished
     - 485 x 335 um
   * - `kitimat_rse routing 3, run 14 <kitimat_rse_route_3.rst>`_
     - 3bcaa9a
     - detailed route, 2 iterations
     - -54.3 (global route)
     - not read
     - -13.3 (global route)
     - 0 after 25 iterations (derating 0.40, 0.30, 0.25 on M2 to M4, 0.10 above)
     - 32,736 after iteration 0, 5,872 after iteration 1
     - 485 x 335 um
   * - `kitimat_rse routing 4, run 14 <kitimat_rse_route_4.rst>`_
     - 5b79a18
     - ECO (three router iterations), finishing stage, GDS, whole sign-off
     - -16.4 (sign-off, extracted)
     - -53.5 (finishing stage)
     - -9.2 (sign-off, FF)
     - as run 14 above
     - 8,249, 7,119 and 7,065 after the ECO's three iterations (610 shorts in sign-off)
     - 485 x 335 um
   * - `kitimat_rse routing 4, run 15 <kitimat_rse_route_4.rst>`_
     - b7a376e
     - global route, repair (clock nets split after the tree)
     - -40.5 (global route)
     - -441.7 (global route)
     - -0.4 (global route)
     - 0 after 20 iterations
     - not run
     - 485 x 335 um
   * - `rse_bank routing 3, route 12 <rse_bank_route_3.rst>`_
     - 80811f7
     - GDS from an empty build folder, SIGNOFF PASS
     - +59.0 (sign-off +44.2)
     - 0
     - +3.7
     - 0
     - 0 after 7 iterations; sign-off routing and drc pass
     - 110.4 x 189 um
   * - `kitimat_rse routing 5, trials A, A2, B <kitimat_rse_route_5.rst>`_
     - 565a683, ea671f6 (scratch)
     - tree stage on a placement with density screens
     - -255.3 (tree stage, A and A2)
     - not read
     - +6.5 after 6,337 hold buffers (A2)
     - not run
     - not run
     - 485 x 335 um
   * - `kitimat_rse routing 5, run 16 <kitimat_rse_route_5.rst>`_
     - d9b0891 (placement), 2afc473 (routing)
     - global route, repair; detailed routing started
     - -17.9 (global route)
     - -17.9 (global route)
     - -0.9 (global route)
     - 0 after 26 iterations
     - not finished
     - 485 x 335 um
   * - `kitimat_rse routing 7, run 18, first ECO <kitimat_rse_route_7.rst>`_
     - cfb25f3 (to detailed routing), 502baf5 (ECO)
     - routed, ECO, GDS
     - -67.6 (extracted)
     - -301.9
     - -7.7
     - 0
     - 0 after detailed routing and after the ECO
     - 485 x 335 um
   * - `kitimat_rse routing 8, run 18, third ECO and marker repair <kitimat_rse_route_8.rst>`_
     - cfb25f3 (to detailed routing), 67bb5af (ECO), 9bff474 (marker repair)
     - routed, ECO, marker repair, GDS, whole sign-off
     - -6.05 (extracted, finishing stage)
     - -8.35
     - +0.55
     - 0
     - 251 after the ECO, 0 after the marker repair
     - 485 x 335 um
   * - `kitimat_rse routing 9, run 18, threshold-voltage swaps and make signoff <kitimat_rse_route_9.rst>`_
     - 7175ae1 (swap stage), 14eb774 (sign-off)
     - swaps, GDS, make signoff on the built data, top sign-off: SIGNOFF PASS
     - +0.62 (extracted, swap stage; sign-off +0.62)
     - 0 at sign-off; -1.21 in the finishing stage's report (one output budget, ``scan_out[44]``)
     - +3.57 (swap stage; sign-off +3.6 at FF)
     - 0
     - 0 (no wire changed after the marker repair)
     - 485 x 335 um
   * - `kitimat_rse routing 10, route 13 of the partition <kitimat_rse_route_10.rst>`_
     - 1a51367 (to global route), 01bb2ea (detailed routing on 14 threads)
     - routed, ECO, GDS, whole sign-off: SIGNOFF PASS
     - +48.8 (extracted, ECO stage; sign-off +34.6)
     - 0
     - +2.8
     - 0 (global route)
     - 0 after 7 detailed iterations
     - 110.4 x 189 um
   * - `kitimat_rse routing 10, run 19 <kitimat_rse_route_10.rst>`_
     - 8f7a39c (repaired RTL; flow scripts unchanged since 1a51367), stages after detailed routing at 03701c0
     - routed, ECO, marker repair, threshold-voltage swaps, GDS, own checks, whole sign-off: SIGNOFF PASS
     - +11.6 (sign-off; finishing stage +0.75)
     - 0
     - +4.66 (sign-off; finishing stage +4.66)
     - 0 (global route)
     - 0 after the marker repair (230 after the ECO)
     - 485 x 335 um

Other records
-------------

.. list-table::
   :header-rows: 1

   * - record
     - what it holds
   * - `rse_bank sizing <rse_bank_sizing.rst>`_
     - cell counts at LANES = 2 and 4
   * - `function checks 1 <function_checks_1.rst>`_, `2 <function_checks_2.rst>`_, `3 <function_checks_3.rst>`_
     - bench, coverage and mutant runs, and the reasons for each survivor
   * - `function checks 4 <function_checks_4.rst>`_
     - the core reset port repair's three runs, failing on the RTL before it and passing after, and the measured
       interface figures
   * - `function checks 5 <function_checks_5.rst>`_
     - the power-off acknowledge for a request raised in the restore after a core reset, checked by ``power_restore``
   * - `kitimat_rse clock tree 1 <kitimat_rse_cts_1.rst>`_
     - trial trees of the top and the partition clock trunk; scratch runs 7 to 9 (chains by clock group, spread
       placement) with their global-route probes, and run 10 on the routed partition's views with its global route
   * - `kitimat_rse routing 2 <kitimat_rse_route_2.rst>`_
     - run 12's detailed routing (23,642 markers after two iterations), the marker patches and their cells, the ECO's
       clock repeater, pads and hold buffers, and the finished top's extracted slack
   * - `kitimat_rse routing 3 <kitimat_rse_route_3.rst>`_
     - the top's first whole sign-off run (run 12, drc left out), its causes, and run 14's fixes and routing
   * - `kitimat_rse routing 4 <kitimat_rse_route_4.rst>`_
     - run 14's ECO, GDS and whole sign-off, the marker map, the project's own checks on its final data, and run 15's
       clock-net split up to global route
   * - `kitimat_rse routing 5 <kitimat_rse_route_5.rst>`_
     - run 16 from an empty build folder: the density screens and the relief, tree trials, the gated trees that crowd
       the patches, global route, and the power-grid and clock-gate changes for the next run
   * - `kitimat_rse routing 6 <kitimat_rse_route_6.rst>`_
     - run 17: clock gate clones (trials on run 16's placement), chains stitched after cloning, the partition trunk
       balanced at both corners, its tree stage, global route and detailed routing
   * - `kitimat_rse routing 7 <kitimat_rse_route_7.rst>`_
     - run 18 routed with no marker, the router's incremental passes on a routed database, the ECO on global-route
       estimates and on the extraction, the typical-corner clock slew repeater, and the top's sign-off on run 18
   * - `kitimat_rse routing 9 <kitimat_rse_route_9.rst>`_
     - run 18's threshold-voltage swaps at the egress gate clones and a slew-miss register, ``make signoff`` on the
       built data, the top's first SIGNOFF PASS, and a clean-checkout ``make signoff`` stopped in the partition's
       detailed routing
   * - `kitimat_rse routing 10 <kitimat_rse_route_10.rst>`_
     - route 13 of the partition and run 19 of the top on the repaired RTL, built from an empty build folder, both
       levels' whole sign-off runs (SIGNOFF PASS) and the project's own checks on that final data
   * - `kitimat_rse routing 8 <kitimat_rse_route_8.rst>`_
     - run 18's third ECO with slew repeaters, the marker repair in a new router session, the partition's and the
       top's whole sign-off runs, the project's own checks on that final data, and the threshold-voltage swap stage's
       probe
   * - `rse_bank routing 3 <rse_bank_route_3.rst>`_
     - route 12 of the partition from an empty build folder and its whole sign-off
   * - `own checks on final data 1 <own_checks_final_1.rst>`_
     - clamp, layout and UPF checks, flat timing, clock report and the gate-level simulations on run 12's final data
   * - `layout checks 1 <layout_checks_1.rst>`_
     - clamp, layout and UPF checks on the placed databases, and their bad inputs
   * - `flat timing 1 <flat_timing_1.rst>`_
     - flat timing and clock report across both levels on the placed netlists, and their bad inputs
   * - `rse_bank sign-off preview 1 <signoff_partition_1.rst>`_
     - netlist checks of sign-off (size, equiv, rtl, structure, crossings, gate simulation) on the partition's global-route
       database, the assertions armed before reset, and the gate simulation's 16 passes after the fix
   * - `rse_bank sign-off 1 <signoff_partition_2.rst>`_
     - the first whole sign-off of the partition on route 9, and the routing, drc, lvs, ir and electrical checks after the
       finishing stage's fix
   * - `gate-level simulations 1 <gate_simulations_1.rst>`_
     - scan flush, four-state power-off and reset simulations on the placed netlists, and their bad inputs
