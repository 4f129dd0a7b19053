Runs
====

Every run of the flow that decided something, failed ones included. Timing is
at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty, the 10% derate on
the typical-only SRAM views and scan flops and clock gates in, so every figure
through an SRAM is an estimate. Placement runs use ideal clocks and placement
parasitics, routing runs the built clock tree and global-route parasitics,
and routed runs the sign-off command's extracted figures. Hold, overflow and
DRC are given only where a run reached them. Area is standard-cell area
without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - ``imsic_cluster``
     - detailed placement
     - −7.0
     - −0.1
     - not run
     - not run
     - not run
     - 4,030
     - ``p1_cluster_first_place.rst``
   * - P2
     - ``imsic_cluster``
     - detailed placement
     - +16.4
     - 0
     - not run
     - not run
     - not run
     - 4,030
     - ``p1_cluster_first_place.rst``
   * - P3
     - ``imsic_top``
     - detailed placement
     - +25.0
     - 0
     - not run
     - not run
     - not run
     - 1,278
     - ``p3_top_first_place.rst``
   * - P4
     - ``imsic_top``
     - detailed placement
     - +108.8
     - 0
     - not run
     - not run
     - not run
     - 1,278
     - ``p3_top_first_place.rst``
   * - P5
     - ``imsic_top``
     - detailed placement
     - +103.3
     - 0
     - not run
     - not run
     - not run
     - 1,854
     - ``p3_top_first_place.rst``
   * - P6
     - ``imsic_cluster``
     - global route (detailed route unfinished)
     - −54.0
     - −3.72
     - +10.5 (FF)
     - 0
     - not run
     - 4,063
     - ``p6_cluster_first_route.rst``
   * - P7
     - ``imsic_cluster``
     - GDS, full sign-off run
     - +14.2
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router and deck)
     - 4,656
     - ``p7_cluster_route.rst``
   * - P8
     - ``imsic_top``
     - GDS, full sign-off run
     - −49.8
     - −0.05
     - −15.3 (FF)
     - 0
     - 0 (router and deck)
     - 1,773
     - ``p8_top_route.rst``
   * - P9
     - ``imsic_cluster``
     - GDS, full sign-off run (RTL freeze)
     - +6.7
     - 0
     - +10.6 (FF)
     - 0
     - 0 (router and deck)
     - 4,674
     - ``p9_cluster_freeze.rst``
   * - P10
     - ``imsic_top``
     - GDS, full sign-off run (RTL freeze)
     - +3.6
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router and deck)
     - 1,949
     - ``p10_top_freeze.rst``
   * - P11
     - ``imsic_cluster``
     - GDS, full sign-off run
     - +6.6
     - 0
     - −14.0 (FF)
     - 0
     - 0 (router and deck)
     - 4,605
     - ``p11_cluster_closure.rst``
   * - P12
     - ``imsic_top``
     - GDS, full sign-off run
     - +20.1
     - 0
     - −4.3 (FF)
     - 0
     - 0 (router and deck)
     - 1,960
     - ``p12_top_closure.rst``
   * - P13
     - ``imsic_cluster``
     - GDS, full sign-off run, SIGNOFF PASS
     - +10.1
     - 0
     - +10.5 (FF)
     - 0
     - 0 (router and deck)
     - 4,614
     - ``p13_cluster_signoff.rst``
   * - P14
     - ``imsic_top``
     - GDS, full sign-off run
     - +9.0
     - 0
     - +13.7 (FF)
     - 0
     - 0 (router and deck)
     - 1,987
     - ``p14_top_balance.rst``
   * - P15
     - ``imsic_cluster`` (final revision)
     - GDS, full sign-off run
     - +5.5
     - 0
     - +13.8 (FF)
     - 0
     - 0 (router and deck)
     - 5,034
     - ``p15_cluster_final.rst``
   * - P16
     - ``imsic_cluster``
     - GDS, full sign-off run
     - +14.6
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router and deck)
     - 4,623
     - ``p16_cluster_views.rst``
   * - P17
     - ``imsic_cluster`` (final revision)
     - GDS, full sign-off run
     - +11.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 (router and deck)
     - 5,045
     - ``p17_cluster_final.rst``
   * - P18
     - ``imsic_top``
     - GDS, full sign-off run, flat timing
     - +12.9
     - 0
     - +14.7 (FF)
     - 0
     - 0 (router and deck)
     - 1,980
     - ``p18_top_signoff.rst``
   * - P19
     - ``imsic_top`` (final revision)
     - detailed route; first ECO round killed for memory
     - +28.3 before the ECO rounds (flow, SS)
     - 0
     - not judged
     - 0
     - 0 (router)
     - not recorded
     - ``p19_top_final.rst``
   * - P20
     - ``imsic_cluster`` (base)
     - GDS, full sign-off run, from one ``make signoff`` in a clean clone
     - +14.6
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router and deck)
     - 4,623
     - ``p20_make_signoff.rst``
   * - P20
     - ``imsic_cluster`` (final revision)
     - GDS, full sign-off run, from one ``make signoff`` in a clean clone
     - +11.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 (router and deck)
     - 5,045
     - ``p20_make_signoff.rst``
   * - P20
     - ``imsic_top`` (base)
     - detailed route; stopped at 60% of its first optimization pass
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not recorded
     - ``p20_make_signoff.rst``
   * - P20
     - ``imsic_top`` (final revision)
     - detailed route (0 markers), ECO rounds 1 and 2 routed (0 markers); cut off in round 3
     - +8.3 after the Vt swaps (flow, SS)
     - 0
     - −6.9 before hold repair (flow, FF)
     - 0
     - 0 (router)
     - not recorded
     - ``p20_make_signoff.rst``
   * - P21
     - ``imsic_cluster`` (base)
     - GDS, full sign-off run and release run, from ``make signoff`` in P20's clone (stages up to date)
     - +14.6
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router and deck)
     - 4,623
     - ``p21_make_signoff.rst``
   * - P21
     - ``imsic_cluster`` (final revision)
     - GDS, full sign-off run and release run, from ``make signoff`` in P20's clone (stages up to date)
     - +11.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 (router and deck)
     - 5,045
     - ``p21_make_signoff.rst``
   * - P21
     - ``imsic_top`` (base)
     - detailed route (0 markers, 102 min); stopped in its first ECO round
     - +27.4 before the ECO rounds (flow, SS)
     - 0
     - −37.3 before hold repair (flow, FF)
     - 0
     - 0 (router)
     - not recorded
     - ``p21_make_signoff.rst``
   * - P21
     - ``imsic_top`` (final revision)
     - GDS; sign-off run of every check but ``frozen``: FAIL ``electrical`` (slew at SS)
     - +11.4
     - 0
     - +7.2 (FF)
     - 0
     - 0 (router and deck)
     - 1,966
     - ``p21_make_signoff.rst``
   * - P22
     - ``imsic_cluster`` (base)
     - GDS and full sign-off run, from ``make signoff`` in P21's clone (stages up to date)
     - +14.6
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router and deck)
     - 4,623
     - ``p22_make_signoff.rst``
   * - P22
     - ``imsic_cluster`` (final revision)
     - GDS and full sign-off run, from ``make signoff`` in P21's clone (stages up to date)
     - +11.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 (router and deck)
     - 5,045
     - ``p22_make_signoff.rst``
   * - P22
     - ``imsic_top`` (base)
     - GDS and full sign-off run; ECO stage with one detailed routing
     - +32.8
     - 0
     - +7.5 (FF)
     - 0
     - 0 (router and deck)
     - 1,982
     - ``p22_make_signoff.rst``
   * - P22
     - ``imsic_top`` (final revision)
     - GDS and full sign-off run, ``[frozen]`` among its checks
     - +17.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router and deck)
     - 1,968
     - ``p22_make_signoff.rst``
   * - P23
     - ``imsic_cluster`` (base)
     - GDS and full sign-off run from ``make signoff`` in a fresh clone with an empty build folder; release run passed
     - +14.6
     - 0
     - +11.4 (FF)
     - 0
     - 0 (router and deck)
     - 4,623
     - ``p23_make_signoff.rst``
   * - P23
     - ``imsic_cluster`` (final revision)
     - GDS and full sign-off run from ``make signoff`` in a fresh clone with an empty build folder; release run passed
     - +11.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 (router and deck)
     - 5,045
     - ``p23_make_signoff.rst``
   * - P23
     - ``imsic_top`` (base)
     - GDS and full sign-off run from ``make signoff`` in a fresh clone with an empty build folder; release run passed
     - +32.8
     - 0
     - +7.5 (FF)
     - 0
     - 0 (router and deck)
     - 1,982
     - ``p23_make_signoff.rst``
   * - P23
     - ``imsic_top`` (final revision)
     - GDS and full sign-off run from ``make signoff`` in a fresh clone with an empty build folder; release run passed
     - +17.2
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router and deck)
     - 1,968
     - ``p23_make_signoff.rst``
   * - P24
     - ``imsic_top`` (base)
     - ECO and final stages again on P23's routed database, clock balance with the edited nets' wires; signoff's timing group and flat timing only
     - +22.9
     - 0
     - +9.8 (FF)
     - 0
     - not run
     - not measured
     - ``p24_top_balance_wires.rst``
   * - P24
     - ``imsic_top`` (final revision)
     - ECO and final stages again on P23's routed database, clock balance with the edited nets' wires; signoff's timing group and flat timing only
     - +16.1
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - not measured
     - ``p24_top_balance_wires.rst``
   * - P25
     - ``imsic_cluster`` (base)
     - from synthesis with the spare cells' stage, GDS and views, full sign-off run passed
     - +5.3
     - 0
     - +11.8 (FF)
     - 0
     - 0 (router and deck)
     - 4,664
     - ``p25_partition_spares.rst``
   * - P26
     - ``imsic_cluster`` (base)
     - from ``make signoff`` in a fresh clone with spare cells, full sign-off run passed; run stopped at the tops' ECO stage
     - +5.3
     - 0
     - +11.8 (FF)
     - 0
     - 0 (router and deck)
     - 4,664
     - ``p26_make_signoff_partial.rst``
   * - P26
     - ``imsic_cluster`` (final revision)
     - from ``make signoff`` in a fresh clone with spare cells, full sign-off run passed; run stopped at the tops' ECO stage
     - +9.6
     - 0
     - +14.3 (FF)
     - 0
     - 0 (router and deck)
     - 5,092
     - ``p26_make_signoff_partial.rst``
   * - P26
     - ``imsic_top`` (base)
     - detailed route, 0 router markers; run stopped before the ECO stage
     - not measured
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
     - ``p26_make_signoff_partial.rst``
   * - P27
     - ``imsic_cluster`` (base)
     - ``make signoff`` from an empty folder (release 1.1), sign-off passed, release run passed
     - +5.3
     - 0
     - +11.8 (FF)
     - 0
     - 0 (router and deck)
     - 4,664
     - ``p27_release_1_1.rst``
   * - P27
     - ``imsic_cluster`` (final revision)
     - ``make signoff`` from an empty folder (release 1.1), sign-off passed, release run passed
     - +9.6
     - 0
     - +14.3 (FF)
     - 0
     - 0 (router and deck)
     - 5,092
     - ``p27_release_1_1.rst``
   * - P27
     - ``imsic_top`` (base)
     - ``make signoff`` from an empty folder (release 1.1), sign-off passed, release run passed; own flat check failed on a fault of the check, passed once corrected
     - +15.5
     - 0
     - +4.2 (FF)
     - 0
     - 0 (router and deck)
     - 2,015
     - ``p27_release_1_1.rst``
   * - P27
     - ``imsic_top`` (final revision)
     - ``make signoff`` from an empty folder (release 1.1); recorded run lost its routing-rules check to the kernel (out of memory); release run passed (31 checks)
     - +18.4
     - 0
     - +7.5 (FF)
     - 0
     - 0 (router and deck)
     - 1,999
     - ``p27_release_1_1.rst``
   * - P28
     - both levels, both revisions
     - ``make signoff`` at ``4ba950d`` over P27's flow results: partitions and final top passed, own checks passed; base top failed ``levels`` and ``record`` (started before its partition's run ended)
     - as P27
     - as P27
     - as P27
     - as P27
     - as P27
     - as P27
     - ``p27_release_1_1.rst``
   * - P29
     - ``imsic_cluster`` (base)
     - ``make signoff`` from an empty folder with the control-port mend (partition RTL unchanged), sign-off passed, figures equal to P27's
     - +5.3
     - 0
     - +11.8 (FF)
     - 0
     - 0 (router and deck)
     - 4,664
     - ``p29_control_reset.rst``
   * - P29
     - ``imsic_cluster`` (final revision)
     - as the base partition, sign-off passed (29 checks), figures equal to P27's
     - +9.6
     - 0
     - +14.3 (FF)
     - 0
     - 0 (router and deck)
     - 5,092
     - ``p29_control_reset.rst``
   * - P29
     - ``imsic_top`` (base)
     - ``make signoff`` with ``TOP_SCHEDULE=serial``, the control-port mend: sign-off passed (29 checks), flat timing passed
     - +6.8
     - 0
     - +14.7 (FF)
     - 0
     - 0 (router and deck)
     - 2,014
     - ``p29_control_reset.rst``
   * - P29
     - ``imsic_top`` (final revision)
     - third invocation at ``0cc8738`` (clock-tree stage mended after the builder left a clock gate unclocked): sign-off passed (30 checks, ``[frozen]`` among them), flat timing and own checks passed
     - +19.0
     - 0
     - +14.8 (FF)
     - 0
     - 0 (router and deck)
     - 2,010
     - ``p29_control_reset.rst``
