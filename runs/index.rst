Runs
====

One row for each flow run that decided something. WNS and TNS are setup
at the slow corner with ideal clocks, 5% OCV and 35 ps uncertainty; hold is
at the fast corner. Area is the standard-cell area at synthesis. Each run
has its own record below the table, but R03, an intermediate state of the
RTL timing changes that decided nothing on its own.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `R01 <r01_first_synthesis.html>`__
     - 2aeac22, ``TAG_SLOTS`` 8
     - synthesis
     -
     -
     -
     -
     -
     - 7,309
   * - `R02 <r02_first_placement.html>`__
     - 9816f6e, ``TAG_SLOTS`` 6
     - placement
     - -535.1
     - -402.0
     - +8.4
     -
     -
     - 6,603
   * - R03
     - working tree, ``TAG_SLOTS`` 6
     - placement
     - -243
     - -27.3
     - -8.2
     -
     -
     -
   * - `R04 <r04_retimed_placement.html>`__
     - working tree, ``TAG_SLOTS`` 6
     - global route
     - -41.7 (placed), -95.5 (routed)
     - -0.72, -14.5
     - +1.1, +2.4
     - 0
     -
     - 6,942
   * - `R05 <r05_landed_rtl.html>`__
     - 35612d0, ``TAG_SLOTS`` 6
     - global route
     - -8.5 (placed), -44.6 (routed)
     - -0.01, -5.8
     - -8.4, -6.7
     - 0
     -
     - 6,991
   * - `R06 <r06_die_at_48.html>`__
     - 35612d0 with the die of e840879
     - global route
     - -24.7 (placed), -44.9 (routed)
     - -0.03, -9.3
     - -7.3, -6.2
     - 0
     -
     - 6,991

   * - `R07 <r07_clock_tree.html>`__
     - 35612d0 with the die of e840879
     - clock tree
     - -16.7
     - -0.02
     - +0.3
     -
     -
     - 6,991
   * - `R08 <r08_first_route_attempt.html>`__
     - 35612d0, flow of d4ab919
     - global route, detailed route stopped
     - -24.5 (placed), +1.5 (tree), +0.3 (routed)
     - -0.07, 0, 0
     - +3.2, +3.1
     - 0
     -
     - 6,991
   * - `R09 <r09_first_gds.html>`__
     - 4d7eaee, flow of f6d442a
     - GDS and whole sign-off
     - -28.0 (placed), +1.9 (tree), -17.3 (routed), -105.8 (extracted)
     - -0.34, 0, -0.12, -4.97
     - -2.7, +4.5, -7.6
     - 0
     - 0
     - 6,991
   * - `R10 <r10_eco_trial.html>`__
     - 4d7eaee, flow of 65819f7
     - detailed route and two ECO trials
     - -28.0 (placed), +1.9 (tree), -36.2 (routed), -109.1 (extracted), -82.6 (second ECO)
     - -0.34, 0, -0.49, -7.58, -3.22
     - -2.7, +4.3, -11.5, +2.9
     - 0
     - 0
     - 6,991
   * - `R11 <r11_mesh_grid_eco.html>`__
     - a846e38, flow of aee53aa
     - GDS and whole sign-off
     - +3.8 (placed), -6.5 (tree), -73.5 (routed), -68.9 (extracted), -70.9 (after ECO)
     - 0, -0.01, -1.88, -1.59, -0.84
     - +0.5, +3.8, -0.9, +4.1
     - 0
     - 0
     - 6,989
   * - `R12 <r12_centred_cuts.html>`__
     - a846e38, flow of 2485b62
     - GDS and whole sign-off
     - +4.7 (placed), +38.3 (tree), -79.8 (routed), -79.6 (extracted), -108.7 (after ECO)
     - 0, 0, -1.10, -1.17, -4.40
     - -2.4, -0.3, -1.2, -36.1
     - 0
     - 0
     - 6,989
   * - `R13 <r13_balanced_gates.html>`__
     - working tree to f0f3c11
     - final database (by hand after global route)
     - -18.6 (placed), -3.1 (tree), -31.7 (routed), -16.8 (extracted), -19.6 (after ECO)
     - -0.16, -0.01, -0.19, -0.15, -0.37
     - -6.3, +1.9, -5.0, -4.6, +7.3
     - 0
     - 0
     - 6,998
   * - `R14 <r14_release.html>`__
     - 355816d (release 1.0), clean ``make signoff``
     - GDS and whole sign-off
     - -14.7 (placed), -23.2 (tree), -45.8 (routed), -41.4 (extracted), -47.9 (after ECO), -47.3 (sign-off)
     - -0.18, -0.05, -0.90, -0.70, -1.32, -1.30
     - -7.3, -0.5, +8.0, -1.0, -5.9, -5.9
     - 0
     - 0
     - 7,032
   * - `R15 <r15_enable_placement.html>`__
     - 355816d, flow of b5d8c9f from R14's placement
     - GDS and whole sign-off
     - +34.1 (tree), +29.9 (routed), +11.5 (extracted), -8.1 (after ECO)
     - 0, 0, 0, -0.08
     - -0.3, +10.0, -5.8, -1.4
     - 0
     - 0
     - 7,032
   * - `R16 <r16_gate_tapping.html>`__
     - 694bbb8 (crossing fix), flow of 8e1e9de, clean build folder
     - global route (stopped)
     - -55.1 (placed), -47.8 (tree), -96.7 (routed)
     - -0.92, -0.61, -1.80
     - -7.3, +2.9, -1.8
     - 0
     -
     - 7,018
   * - `R17 <r17_timing_driven_placement.html>`__
     - 694bbb8, clean ``make signoff`` of cc79e3f
     - global route (failed, DPL-0036)
     - +27.3 (placed), -4.8 (tree), +9.4 (routed, before repair)
     - 0, -0.005, -
     - -3.9, -0.8, -
     - -
     -
     - 7,018
   * - `R18 <r18_chain_order.html>`__
     - 694bbb8, flow of 9003068 from R17's placement
     - GDS and whole sign-off
     - -4.8 (tree), -13.4 (routed), -14.3 (extracted), -17.3 (after ECO), -18.6 (sign-off)
     - -0.005, -0.03, -0.03, -0.05, -0.06
     - -0.6, +14.2, -6.5, +10.1, +10.1
     - 0
     - 0 (router); sign-off routing check failed after the ECO stage
     - 7,018
   * - `R19 <r20_useful_skew.html>`__
     - 694bbb8, clean ``make signoff`` of d792a12
     - GDS; sign-off command stopped
     - +31.1 (placed), +16.4 (tree), +17.5 (global route), +0.7 (after ECO)
     - -, -, -, 0.0
     - -, -, -, +10.0
     - 0
     - 0 (router)
     - 7,018
   * - `R20 <r20_useful_skew.html>`__
     - 694bbb8, clean ``make signoff`` of 564fd4b
     - GDS and whole sign-off
     - +31.1 (placed), +29.0 (tree), +29.8 (global route), +5.7 (after ECO), +5.7 (sign-off)
     - -, -, -, 0.0, 0.0
     - -, -, -, +10.2, +9.7
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 7,018
   * - `R21 <r20_useful_skew.html>`__
     - 694bbb8, clean ``make signoff`` of f421015
     - clock tree (stopped in global route)
     - not recorded; judged on the tree check
     - -
     - -
     - -
     -
     - 7,018
   * - `R22 <r22_vt_closure.html>`__
     - 694bbb8, clean ``make signoff`` of 53c1cb2 to the ECO stage, then b59ee26 in the same build
     - GDS and whole sign-off (clocks failed on 2 port registers)
     - +31.1 (placed), +27.7 (tree), +32.2 (global route), -4.8 (routed), +5.2 (after ECO), +13.0 (after closure), +13.0 (sign-off)
     - 0, 0, 0, -0.009, 0, 0, 0
     - -4.7, +1.5, +12.5, -3.6, +10.0, +10.0, +9.3
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 7,018
   * - `R23 <r24_bridge_resets.html>`__
     - 694bbb8, clean ``make signoff`` of 677c966
     - global route (stopped on 3 overflows after its repair)
     - +34.4 (placed), +5.0 (tree), -32.2 (global route, before repair)
     - 0, 0, -
     - -4.6, +3.0, -
     - 3
     -
     - 7,018
   * - `R24 <r24_bridge_resets.html>`__
     - b28dbc1, clean ``make signoff``, placement restarted at 4032951
     - GDS and whole sign-off (SIGNOFF PASS)
     - +51.2 (placed), +63.6 (tree), +38.4 (global route), -7.4 (routed), +29.3 (after ECO), +29.3 (sign-off)
     - 0, 0, 0, -0.007, 0, 0
     - -4.0, +0.1, +11.6, -3.8, +10.2, +10.2
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 6,987
   * - `R25 <r24_bridge_resets.html>`__
     - b28dbc1, clean ``make signoff`` of bc43781 (tables remade from R24)
     - GDS and whole sign-off (clocks failed on 10 port registers)
     - +20.8 (after ECO and at sign-off)
     - 0
     - +10.0
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 6,987
   * - `R26 <r26_bridge_capture.html>`__
     - 241bd40, clean ``make signoff``
     - global route (stopped in its repair)
     - +39.6 (placed), +42.5 (tree), -6.5 (global route, before repair)
     - -
     - -, +1.9, -
     - 134 (first pass)
     -
     -
   * - `R27 <r26_bridge_capture.html>`__
     - 241bd40, R26's placement with the tree stage of 712d9a6
     - global route (stopped in its repair)
     - +43.6 (tree), -82.0 (global route, before repair)
     - -
     - +1.9, -
     - 140 (first pass)
     -
     -
   * - `R29 <r26_bridge_capture.html>`__
     - 241bd40, trial branch with the dispatch pins west of the macro row
     - clock tree (stopped on the tree check)
     - +53.0 (placed), +59.3 (tree)
     - -
     - -, -0.2
     - -
     -
     -
   * - `R28 <r26_bridge_capture.html>`__
     - 241bd40, ``make signoff`` of c723e2c on R26's synthesis
     - GDS and whole sign-off (verdict counted as PASS, its figures not read)
     - +37.9 (placed), +61.8 (tree), +38.3 (global route), +5.8 (routed), +23.4 (after ECO)
     - -
     - -4.1, -6.0, +10.2, -0.1, +10.1
     - 0
     - 0 (router)
     -
   * - `R30 <r26_bridge_capture.html>`__
     - 241bd40 (comment reworded), clean ``make signoff`` of 2693db0
     - GDS and whole sign-off (SIGNOFF PASS)
     - +37.9 (placed), +61.8 (tree), +38.3 (global route), +5.8 (routed), +23.4 (after ECO), +23.4 (sign-off)
     - 0, 0, 0, 0, 0, 0
     - -4.1, -6.0, +10.2, -0.1, +10.1, +10.1
     - 0
     - 0 (router); sign-off routing and DRC pass
     - 6,988

Hold before the clock tree is reported with ideal clocks and no hold repair,
which the clock tree stage makes.

DRC is counted as the router's violations after detailed routing. Flow
tables made from a run are in ``runs/tables/``, and the whole sign-off runs
are in `Sign-off <signoff.html>`__.
